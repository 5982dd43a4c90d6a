"""Routed test top constraints."""

import re

BLOCK = "u_block"


def clock_periods(sdc_lines):
    periods = {}
    for line in sdc_lines:
        found = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if found:
            periods[found.group(1)] = float(found.group(2))
    return periods


def block_object(match):
    """Prefix the block's instance to the objects of one get_ports, get_pins or get_cells."""
    kind, body = match.group(1), match.group(2).strip()
    names = body.strip("{}").split()
    if kind in ("get_ports", "get_pins"):
        names = [f"{BLOCK}/{name}" for name in names]
        kind = "get_pins"
    elif kind == "get_cells":
        names = [f"{BLOCK}/{name}" for name in names]
    return f"[{kind} {{{' '.join(names)}}}]"


def into_block(line):
    """Name the block's objects of one SDC line from the top."""
    line = re.sub(r"-(from|to) (\[get_ports [^\]]+\])", r"-through \2", line)
    return re.sub(r"\[(get_ports|get_pins|get_cells) ((?:\{[^}]*\}|[^\]])+)\]", block_object, line)


def top_constraints(sdc_lines, mode, side, bounds):
    """Write the top's constraints of one mode for the model side, the flat side or the layout.

    Every side has the top's clocks, the block's case analysis on its pins, the top's derates and
    the bounds. The flat side adds the block's own clk_core, exceptions and derates inside u_block."""
    periods = clock_periods(sdc_lines)
    if "clk_pll" not in periods:
        periods["clk_pll"] = periods["clk_cfg"] / 2
    lines = [f"# Test top, {mode} mode with clk_pll at {periods['clk_pll']:g} ns, {side} side", ""]

    # Clocks
    lines += [
        "# clk_pll from the PLL stand-in, and clk_cfg from its divider, generated at the divider's clock driver",
        f"create_clock -name clk_pll -period {periods['clk_pll']:g} [get_pins u_pll/clk_out]",
        "create_generated_clock -name clk_cfg -source [get_pins u_pll/clk_out] -divide_by 2 [get_pins u_cfg_driver/X]",
        f"create_clock -name clk_ref -period {periods['clk_ref']:g} [get_ports clk_ref]",
        f"create_clock -name clk_dem -period {periods['clk_dem']:g} [get_ports clk_dem]",
    ]
    generated = [line for line in sdc_lines if line.startswith("create_generated_clock")]
    if side == "flat":
        lines += [into_block(line) for line in generated]

    # Uncertainty, as the block's constraints give it for each clock
    lines += ["", "# Uncertainty"]
    if "clk_pll" not in " ".join(line for line in sdc_lines if line.startswith("set_clock_uncertainty")):
        lines.append(f"set_clock_uncertainty -setup {0.03 * periods['clk_pll']:.2f} [get_clocks clk_pll]")
    for line in sdc_lines:
        if line.startswith("set_clock_uncertainty") and (side == "flat" or "clk_core" not in line):
            lines.append(line)

    # Case analysis
    lines += ["", "# Operation: the block's case analysis on its pins, and the clk_core stand-in's select"]
    if side != "layout":
        lines.append(f"set_case_analysis {1 if mode == 'acquisition' else 0} [get_ports core_select]")
    lines += [into_block(line) for line in sdc_lines if line.startswith("set_case_analysis")]

    # Drivers, loads and limits
    lines += ["", "# Port drivers and loads",
              "set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_ref clk_dem}]",
              "set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {core_rst_n core_select test_mode "
              "scan_en scan_in*}]",
              "set_load 0.02 [all_outputs]",
              "set_max_transition 1 [current_design]"]

    # Derates
    lines += ["", "# On-chip variation on every cell and net, the block's instance included"]
    lines += [line for line in sdc_lines if line.startswith("set_timing_derate") and "[" not in line]
    if side == "flat":
        lines += ["", "# The block's own derates and exceptions inside u_block"]
        lines += [into_block(line) if "get_lib_cells" not in line else line for line in sdc_lines
                  if line.startswith("set_timing_derate") and "[" in line]
        lines += [into_block(line) for line in sdc_lines
                  if line.split()[:1] and line.split()[0] in ("set_false_path", "set_max_delay", "set_min_delay",
                                                               "set_multicycle_path", "set_disable_timing")]

    # Bounds of the ports that the models can't carry
    lines += ["", "# Bounds of dem_slow_ack and core_rst_n"]
    if side == "flat":
        lines += ["# The bounds end at the block's pins, which can't end a path in the flat netlist, so they pass",
                  "# through them here and hold the whole path to the top's share, stricter than the block's own",
                  "# exceptions."]
    for port in sorted(bounds):
        for line in bounds[port]:
            if side == "flat":
                line = re.sub(rf"-to (\[get_pins \{{?{BLOCK}/)", r"-through \1", line)
            lines.append(line)

    # The layout leaves the clk_core stand-in's select free, so that its registers get a tree that
    # serves both legs. The repairs then keep the asynchronous clocks apart.
    if side == "layout":
        lines += ["", "# Asynchronous clocks in the layout",
                  "set_clock_groups -asynchronous -group {clk_pll clk_cfg} -group clk_ref -group clk_dem"]

    lines += ["", "set_propagated_clock [all_clocks]"]
    return "\n".join(lines) + "\n"
