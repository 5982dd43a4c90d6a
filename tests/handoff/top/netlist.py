"""Routed test top netlist."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from run import port_clocks, port_list, read_lef  # noqa: E402

TOP = "panpipe_acq_top"
TOP_PORTS = ("clk_ref", "clk_dem", "core_rst_n", "test_mode", "scan_en", "scan_in", "scan_out")
PLL_PORTS = ("clk_pll", "clk_cfg")


def declaration(kind, name, width):
    return f"  {kind} {'[' + str(width - 1) + ':0] ' if width else ''}{name};"


def write_netlist(abstract, sdc, path):
    """Write the top: the block, the PLL stand-in, the clk_cfg divider and a register at each data port.

    Return the number of port registers."""
    _, pins, _ = read_lef(abstract)
    ports = port_list(pins)
    clocks = port_clocks(Path(sdc).read_text().splitlines(), ports)
    widths = {name: width for name, _, width in ports}
    missing = [name for name in TOP_PORTS + PLL_PORTS if name not in widths]
    if missing:
        raise ValueError(f"the abstract has no pin {', '.join(missing)}")

    names = list(TOP_PORTS) + ["core_select"]
    lines = [f"module {TOP} ({', '.join(names)});"]
    for name in TOP_PORTS:
        direction = "output" if name == "scan_out" else "input"
        lines.append(declaration(direction, name, widths[name]))
    lines.append(declaration("input", "core_select", 0))
    lines.append("  wire clk_pll, clk_cfg, clk_cfg_divided, clk_cfg_next, clk_core, low;")

    # PLL, divider and the clk_core stand-in
    lines += [
        "  pll_standin u_pll (.ref_in(clk_ref), .clk_out(clk_pll));",
        "  sky130_fd_sc_hd__dfxbp_1 u_cfg_divider (.CLK(clk_pll), .D(clk_cfg_next), .Q(clk_cfg_divided), "
        ".Q_N(clk_cfg_next));",
        "  sky130_fd_sc_hd__clkbuf_4 u_cfg_driver (.A(clk_cfg_divided), .X(clk_cfg));",
        "  sky130_fd_sc_hd__mux2_2 u_core_clock (.A0(clk_ref), .A1(clk_pll), .S(core_select), .X(clk_core));",
        "  sky130_fd_sc_hd__conb_1 u_tie (.LO(low));",
    ]

    # Register each data port on its clock
    registers = 0
    connections = []
    for name, direction, width in ports:
        connections.append(f".{name}({name})")
        if name in TOP_PORTS or name in PLL_PORTS:
            continue
        clock = clocks.get(name)
        if clock is None:
            raise ValueError(f"the constraints give port {name} no clock")
        lines.append(declaration("wire", name, width))
        side = "in" if direction == "INPUT" else "out"
        for bit in range(max(width, 1)):
            net = f"{name}[{bit}]" if width else name
            register = f"{clock}_{side}_{name}_{bit}"
            if side == "in":
                lines.append(f"  sky130_fd_sc_hd__dfxtp_1 {register} (.CLK({clock}), .D(low), .Q({net}));")
            else:
                lines.append(f"  sky130_fd_sc_hd__dfxtp_1 {register} (.CLK({clock}), .D({net}), .Q());")
            registers += 1
    lines.append(f"  panpipe_acq u_block ({', '.join(connections)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return registers
