#!/usr/bin/env python3
"""Standby power by unit, class and corner."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT = "sky130_fd_sc_hd"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TYPICAL = "tt_025C_1v80"
OTHER_CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")

# The requirements' SRAM figure, 5 mW at 75 MHz
SRAM_SPEC_W = 5.0e-3
SRAM_SPEC_HZ = 75.0e6

# SRAM labels of the specification's memory table
SRAM_LABELS = ((r"u_history(\d)\.", "H{}"), (r"u_previous(\d)\.", "P{}"), (r"u_classes\.", "C"))
SRAM_ORDER = ("H0", "H1", "P0", "P1", "P2", "P3", "C")

# Search units and the clock gates in front of them
GATED_UNITS = (("u_guard_search", "u_guard_clock_gate.u_cell"),
               ("u_frequency_search", "u_frequency_clock_gate.u_cell"))

# Cells that the flow names: the tree builder's buffers, the trunks, the SRAM leaves, the delay cells
# and the test clock muxes' trees of flow/cts.tcl, and the clock cells that flow/eco.tcl splits
CLOCK_TREE = re.compile(r"^clkbuf_|^clkload|_split$|_leg_trunk_(driver|receiver)$|^clk_core_spare_|^clk_core_tree_delay"
                        r"|^cfg_tree_delay|_clk[01]_leaf$|_clock_mux\.u_cell_tree$")
SPARE_BRANCH = "clk_core_spare"
SPARE_CELL = re.compile(r"^spare_c\d+_")
# Scan port gates, buffers, hops and lockup latches of flow/scan_stitch.tcl, which stand at the top level
SCAN_CELL = re.compile(r"^scan_(in_buffer|out_gate|hop|lockup)_?\d")
# Clock path cells of the RTL's wrappers: the switch's merge and root, and the test clock muxes
CLOCK_PATH = re.compile(r"^u_clock_switch\.u_(merge|root)$|_clock_mux\.u_cell$")
PHYSICAL = re.compile(rf"^{KIT}__(fill|decap|tapvpwrvgnd|diode)_")
# Nets with more pins than this carry clocks, resets or enables, which say nothing of a cell's unit
MAX_NET_PINS = 16
MAX_ROUNDS = 60

# Row names
CLOCK_ROW = "clock tree"
SPARE_BRANCH_ROW = "spare cells' clock branch (clk_core_spare)"
SPARE_ROW = "spare cells"
PHYSICAL_ROW = "fill, tap, decap and diode cells"
TOP_ROW = "top level (own registers, logic and scan ports)"
UNKNOWN_ROW = "not attributed"
CLASS_ORDER = [CLOCK_ROW, SPARE_BRANCH_ROW, "clock switch, clock gates and test clock muxes", "registers", "logic",
               PHYSICAL_ROW]


class Unreadable(Exception):
    pass


def progress(text):
    print(f"standby power: {text}", file=sys.stderr, flush=True)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"missing or empty {path}")
    return path


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


# Inputs of the sign-off run

def read_instances(path):
    """Per-instance power in watts from the run's instance table."""
    text = need(path).read_text()
    if not text.endswith("\n"):
        raise Unreadable(f"{path} is cut short (no newline at its end)")
    lines = text.splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if lines[0].split("\t") != header:
        raise Unreadable(f"{path}:1: header is not {' '.join(header)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: {len(fields)} fields in '{line[:80]}'")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path}:{number}: unreadable power in '{line[:80]}'") from None
        if fields[0] in instances:
            raise Unreadable(f"{path}:{number}: {fields[0]} listed twice")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
            raise Unreadable(f"{path}:{number}: the parts of {fields[0]} don't add up to its total")
        instances[fields[0]] = (fields[1], *values)
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_CODE = ("foreach ", "set name ", "if {[info exists ::so::activity", "}")


def read_activity(path):
    """Transitions per second and duty of each annotated pin, with '.' between instance and pin."""
    activity = {}
    code = False
    for number, line in enumerate(need(path).read_text().splitlines(), start=1):
        match = ACTIVITY.match(line)
        if match and not code:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable activity in '{line[:80]}'") from None
        elif line.strip().startswith(ACTIVITY_CODE):
            code = True
        else:
            raise Unreadable(f"{path}:{number}: unexpected line '{line[:80]}'")
    if not activity or not code:
        raise Unreadable(f"{path} holds no activity or no code that applies it")
    return activity


def pin_activity(activity, name):
    if name not in activity:
        raise Unreadable(f"no activity for {name}")
    return activity[name]


def read_power_corner(path):
    """The corner of the run's power, from the standard-cell Liberty that its script reads."""
    corners = set(re.findall(rf"{KIT}__(\w+?)\.lib", need(path).read_text()))
    if len(corners) != 1:
        raise Unreadable(f"{path} names {len(corners)} standard-cell Liberty corners, not one")
    return corners.pop()


def read_workload(folder):
    """The bench arguments of the activity run and the window figures that it printed."""
    command = need(folder / "activity" / "run.log.cmd").read_text()
    tests = [word[len("+test="):] for word in shlex.split(command) if word.startswith("+test=")]
    figures = {}
    for line in need(folder / "activity" / "run.log").read_text().splitlines():
        match = re.search(r"FIGURE (\S+) (\S+)", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return tests, figures


def read_report(folder):
    """The run's own power and drop figures, where its report is there."""
    path = folder / "report.json"
    if not path.is_file():
        return None
    report = json.loads(path.read_text())
    figures = {}
    for name, value in report.get("figures", {}).items():
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, (int, float)) and (name.endswith("power_mw") or name.startswith(("ir_drop", "workload"))):
            figures[name] = value
    return {"verdict": report.get("verdict"), "figures": figures}


# Liberty and netlist

def read_liberty_cells(path):
    """Kind of each cell (register, clock gate or logic) and its output pins."""
    cells = {}
    cell = None
    pin = None
    for line in need(path).open():
        match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = {"kind": "logic", "outputs": set()}
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        elif re.match(r"\s*(ff|latch)\s*\(", line) and cells[cell]["kind"] == "logic":
            cells[cell]["kind"] = "register"
        elif "clock_gating_integrated_cell" in line:
            cells[cell]["kind"] = "clock gate"
        elif pin and re.match(r'\s*direction\s*:\s*"?output"?', line):
            cells[cell]["outputs"].add(pin)
    if not cells:
        raise Unreadable(f"{path} defines no cells")
    return cells


NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)\s*(?:,|$)")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)


def read_netlist(path):
    """Each instance's cell and the nets on its pins, from the run's flat Verilog."""
    text = need(path).read_text()
    instances = {}
    body = text.split(";", 1)
    if not body[0].lstrip().startswith("module "):
        raise Unreadable(f"{path} does not begin with a module")
    for statement in body[1].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input ", "output ", "inout ", "wire ")):
            continue
        if statement == "endmodule":
            break
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"{path}: unexpected statement '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = []
        position = 0
        connections = connections.strip()
        while position < len(connections):
            found = CONNECTION.match(connections, position)
            if not found:
                raise Unreadable(f"{path}: unreadable connection of {name} at '{connections[position:position + 60]}'")
            for net in NET.findall(found.group(2)):
                if "'" not in net:
                    pins.append((found.group(1), net.lstrip("\\")))
            position = found.end()
            while position < len(connections) and connections[position].isspace():
                position += 1
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise Unreadable(f"{path} holds no instances")
    return instances


# Rows of each table

def sram_label(name):
    for pattern, label in SRAM_LABELS:
        match = re.search(pattern, name)
        if match and label.format(*match.groups()) in SRAM_ORDER:
            return label.format(*match.groups())
    raise Unreadable(f"SRAM {name} is not in the specification's memory table")


def fixed_row(name, cell):
    """The row of a cell that its name or master places, else None."""
    if PHYSICAL.match(cell):
        return PHYSICAL_ROW
    if SPARE_BRANCH in name:
        return SPARE_BRANCH_ROW
    if CLOCK_TREE.search(name):
        return CLOCK_ROW
    if SPARE_CELL.match(name):
        return SPARE_ROW
    return None


def unit_of_name(name):
    """A unit from the RTL's hierarchy in an instance or net name, the top level for its own registers."""
    if re.match(r"^u_\w+\.", name):
        return name.split(".", 1)[0]
    if "$_" in name or SCAN_CELL.match(name):
        return TOP_ROW
    return None


def attribute(netlist, liberty):
    """Give each instance a row: by its name, by the RTL net that it drives, or by its neighbours."""
    rows = {}
    unknown = []
    for name, (cell, pins) in netlist.items():
        row = fixed_row(name, cell) or unit_of_name(name)
        if row is None:
            outputs = liberty.get(cell, {}).get("outputs", set())
            driven = [unit_of_name(net) for pin, net in pins if pin in outputs]
            driven = [unit for unit in driven if unit and unit != TOP_ROW]
            if len(set(driven)) == 1:
                row = driven[0]
        rows[name] = row
        if row is None:
            unknown.append(name)
    progress(f"{len(netlist) - len(unknown)} of {len(netlist)} instances placed by name or driven net, "
             f"{len(unknown)} left to their neighbours")

    # Join cells through the nets of few pins, leaving out the clock tree and the fill
    # The members keep the netlist's order, so that a tied vote falls the same way in every run.
    members = defaultdict(dict)
    for name, (cell, pins) in netlist.items():
        if rows[name] in (CLOCK_ROW, SPARE_BRANCH_ROW, PHYSICAL_ROW, SPARE_ROW):
            continue
        for _, net in pins:
            members[net][name] = None
    neighbours = defaultdict(list)
    for net, names in members.items():
        if len(names) < 2 or len(names) > MAX_NET_PINS:
            continue
        weight = 1.0 / (len(names) - 1)
        for name in names:
            if rows[name] is None:
                neighbours[name].extend((other, weight) for other in names if other != name)

    # Spread the units to the cells left, a ring of neighbours at a time
    rounds = 0
    for rounds in range(1, MAX_ROUNDS + 1):
        changes = {}
        for name in unknown:
            if rows[name] is not None:
                continue
            votes = Counter()
            for other, weight in neighbours.get(name, ()):
                if rows[other] is not None:
                    votes[rows[other]] += weight
            if votes:
                changes[name] = votes.most_common(1)[0][0]
        if not changes:
            break
        rows.update(changes)
    left = [name for name in unknown if rows[name] is None]
    for name in left:
        rows[name] = UNKNOWN_ROW
    progress(f"{len(unknown) - len(left)} joined to a unit by their nets in {rounds} rounds, "
             f"{len(left)} not attributed")
    return rows


def power_class(name, cell, liberty):
    """The class of a cell in the table by class."""
    row = fixed_row(name, cell)
    if row in (PHYSICAL_ROW, SPARE_BRANCH_ROW, CLOCK_ROW):
        return row
    if cell == SRAM:
        return f"SRAM {sram_label(name)} ({name})"
    kind = liberty.get(cell, {}).get("kind")
    if kind is None:
        raise Unreadable(f"{name}: no Liberty cell {cell}")
    if kind == "clock gate" or CLOCK_PATH.search(name):
        return "clock switch, clock gates and test clock muxes"
    return "registers" if kind == "register" else "logic"


# Leakage at the other corners

def corner_leakage(folder, corner, sram_liberty, work):
    """Run the leakage session of one corner and read its table."""
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    liberty = need(pdk / "sky130A" / "libs.ref" / KIT / "lib" / f"{KIT}__{corner}.lib")
    work.mkdir(parents=True, exist_ok=True)
    table = work / f"{corner}.tsv"
    log = work / f"{corner}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, LEAKAGE_LIBERTY=str(liberty), LEAKAGE_SRAM_LIBERTY=str(sram_liberty.resolve()),
                       LEAKAGE_DB=str(need(folder / "layout" / "final.odb").resolve()),
                       LEAKAGE_ACTIVITY=str(need(folder / "activity" / "activity.tcl").resolve()),
                       LEAKAGE_OUT=str(table.resolve()))
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / "standby_leakage.tcl")]
    progress(f"{corner}: leakage session, log in {log}")
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=work)
    text = log.read_text()
    counts = re.search(r"leakage: PINS (\d+) ANNOTATED (\d+)", text)
    if result.returncode != 0 or "leakage: DONE" not in text or not counts:
        raise Unreadable(f"{corner}: leakage session failed (exit {result.returncode}), see {log}")
    pins, annotated = int(counts.group(1)), int(counts.group(2))
    progress(f"{corner}: activity on {annotated} of {pins} pins")
    if annotated < 0.9 * pins:
        raise Unreadable(f"{corner}: the activity reached only {annotated} of {pins} pins")
    leakage = {}
    lines = table.read_text().splitlines()
    if not lines or lines[0] != "instance\tcell\tleakage_w":
        raise Unreadable(f"{table} has no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) == 3 and fields[2] == "-":
            if not PHYSICAL.match(fields[1]):
                raise Unreadable(f"{corner}: no Liberty view of {fields[1]} for {fields[0]}")
            leakage[fields[0]] = 0.0
            continue
        try:
            leakage[fields[0]] = float(fields[2])
        except (IndexError, ValueError):
            raise Unreadable(f"{table}:{number}: unreadable line '{line[:80]}'") from None
    return leakage


# SRAM accesses

def sram_rows(instances, activity):
    rows = []
    names = [name for name, values in instances.items() if values[0] == SRAM]
    for name in sorted(names, key=lambda name: SRAM_ORDER.index(sram_label(name))):
        rate = 0.0
        clock = 0.0
        enabled = 0.0
        for port in "01":
            density, _ = pin_activity(activity, f"{name}.clk{port}")
            _, select_high = pin_activity(activity, f"{name}.csb{port}")
            # An access is a rising clock edge with the active-low select asserted
            rate += density / 2.0 * (1.0 - select_high)
            clock = max(clock, density / 2.0)
            enabled = max(enabled, 1.0 - select_high)
        cell, internal, switching, leakage, total = instances[name]
        idle = internal * (1.0 - rate / clock) if clock else 0.0
        rows.append({"label": sram_label(name), "name": name, "clock": clock, "enabled": enabled, "rate": rate,
                     "spec": SRAM_SPEC_W * rate / SRAM_SPEC_HZ, "liberty": total, "idle": idle})
    if len(rows) != 7:
        raise Unreadable(f"{len(rows)} SRAMs in the instance table, not seven")
    return rows


# reStructuredText

def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines)


def sums(names, instances, keys):
    """Cell count and internal, switching, leakage and total power by key."""
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in names:
        entry = totals[keys[name]]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += instances[name][index + 1]
    return totals


def main():
    parser = argparse.ArgumentParser(description="Print standby power by unit, class and corner as reStructuredText.")
    parser.add_argument("--signoff", default="build/signoff/panpipe_acq_standby", help="sign-off run folder")
    parser.add_argument("--workload", default="standby", help="bench test whose activity the run must have used")
    parser.add_argument("--sram-lib", default=f"build/kit/{SRAM}.lib", help="the SRAM's Liberty, typical only")
    parser.add_argument("--work", default="build/standby_power", help="folder for the leakage sessions")
    parser.add_argument("--run", default="", help="run named in the table titles, such as 'run 08'")
    parser.add_argument("--out", default="build/standby_power/standby_power.rst", help="file for the tables")
    args = parser.parse_args()

    folder = Path(args.signoff)
    of_run = f", {args.run}" if args.run else ""
    try:
        # Check what the run measured
        corner = read_power_corner(folder / "power" / "power.tcl")
        if corner != TYPICAL:
            raise Unreadable(f"the run's power is at {corner}, not {TYPICAL}")
        tests, figures = read_workload(folder)
        if tests != [args.workload]:
            raise Unreadable(f"the run's activity comes from the bench test {' '.join(tests) or 'none'}, "
                             f"not {args.workload}")
        window = ", ".join(f"{name} {value}" for name, value in sorted(figures.items()) if "_ns" in name)
        progress(f"activity from the bench test {args.workload} ({window or 'no window figures printed'})")
        report = read_report(folder)

        # Read the run's power, activity, netlist and cells
        progress(f"reading {folder}")
        instances = read_instances(folder / "power" / "instances.tsv")
        activity = read_activity(folder / "activity" / "activity.tcl")
        netlist = read_netlist(folder / "layout" / "final.v")
        pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
        liberty = read_liberty_cells(pdk / "sky130A" / "libs.ref" / KIT / "lib" / f"{KIT}__{TYPICAL}.lib")
        progress(f"{len(instances)} instances with power, {len(activity)} pins with activity, "
                 f"{len(netlist)} instances in the netlist")

        # Hold the instance table to the netlist
        missing = [name for name in netlist if name not in instances]
        if missing:
            raise Unreadable(f"{len(missing)} instances of the netlist have no power, such as {missing[0]}")
        for name, values in instances.items():
            if name not in netlist and not PHYSICAL.match(values[0]):
                raise Unreadable(f"{name} ({values[0]}) has power but is not in the netlist")
            if name in netlist and netlist[name][0] != values[0]:
                raise Unreadable(f"{name} is {values[0]} in the power table and {netlist[name][0]} in the netlist")

        # Give every instance its unit and its class
        rows = attribute(netlist, liberty)
        for name, values in instances.items():
            rows.setdefault(name, PHYSICAL_ROW)
        classes = {name: power_class(name, values[0], liberty) for name, values in instances.items()}
        spare_cells = sum(1 for row in rows.values() if row == SPARE_ROW)
        spare_branch = sum(1 for row in rows.values() if row == SPARE_BRANCH_ROW)
        if spare_cells and not spare_branch:
            raise Unreadable(f"{spare_cells} spare cells but no cell of their clock branch {SPARE_BRANCH}")
        for unit, _ in GATED_UNITS:
            if unit not in rows.values():
                raise Unreadable(f"no instance of {unit}")

        # Leakage of the same activity at the other corners
        leakage = {}
        for other in OTHER_CORNERS:
            leakage[other] = corner_leakage(folder, other, need(Path(args.sram_lib)), Path(args.work))
            if set(leakage[other]) != set(instances):
                raise Unreadable(f"{other}: the leakage session saw other instances than the power table")
        srams = sram_rows(instances, activity)

        total = sum(values[4] for values in instances.values())
        text = []

        # Power by unit
        by_unit = sums(instances, instances, rows)
        table = []
        for unit, (count, internal, switching, leak, power) in sorted(by_unit.items(), key=lambda item: -item[1][4]):
            label = f"``{unit}``" if unit.startswith("u_") else unit
            table.append([label, f"{count:,}", mw(internal), mw(switching), uw(leak), mw(power),
                          f"{100.0 * power / total:.1f}"])
        table.append(["total", f"{len(instances):,}", mw(sum(v[1] for v in instances.values())),
                      mw(sum(v[2] for v in instances.values())), uw(sum(v[3] for v in instances.values())), mw(total),
                      "100.0"])
        text += [list_table(f"Standby power at {TYPICAL} by unit{of_run}",
                            ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)",
                             "Share (%)"],
                            table, [34, 9, 10, 10, 10, 10, 9]), ""]

        # Power by class
        by_class = sums(instances, instances, classes)
        srams_by_label = sorted((key for key in by_class if key.startswith("SRAM")),
                                key=lambda key: SRAM_ORDER.index(key.split()[1]))
        order = CLASS_ORDER + srams_by_label
        table = []
        for key in order:
            count, internal, switching, _, _ = by_class.get(key, [0, 0.0, 0.0, 0.0, 0.0])
            table.append([key, f"{count:,}", mw(internal), mw(switching), mw(internal + switching),
                          f"{100.0 * (internal + switching) / total:.1f}"])
        leak = sum(values[3] for values in instances.values())
        table.append(["leakage of every class", f"{len(instances):,}", "", "", mw(leak), f"{100.0 * leak / total:.1f}"])
        table.append(["total", "", "", "", mw(total), "100.0"])
        text += [list_table(f"Standby power at {TYPICAL} by class, leakage apart (mW){of_run}",
                            ["Class", "Cells", "Internal", "Switching", "Power", "Share (%)"],
                            table, [40, 9, 10, 10, 10, 9]), ""]

        # Clock cells by the rate at which they run in the window
        ports = {port: pin_activity(activity, port)[0] / 2.0 for port in ("clk_pll", "clk_cfg", "clk_ref", "clk_dem")}
        rates = defaultdict(lambda: [0, 0.0])
        for name, key in classes.items():
            if key not in CLASS_ORDER[:3]:
                continue
            cell = instances[name][0]
            outputs = sorted(liberty.get(cell, {}).get("outputs", ()))
            if len(outputs) != 1:
                raise Unreadable(f"clock cell {name} ({cell}) has {len(outputs)} outputs")
            rate = round(pin_activity(activity, f"{name}.{outputs[0]}")[0] / 2e6, 3)
            rates[rate][0] += 1
            rates[rate][1] += instances[name][4]
        table = []
        for rate, (count, power) in sorted(rates.items(), key=lambda item: -item[0]):
            same = [f"``{port}``" for port, hertz in ports.items() if hertz and abs(hertz / 1e6 - rate) < 0.005 * rate]
            table.append([f"{rate:.3f}", ", ".join(same) or ("stopped or gated off" if rate == 0 else "other"),
                          f"{count:,}", mw(power)])
        text += [list_table(f"Clock cells at {TYPICAL} by their rate in the window{of_run}",
                            ["Rate (MHz)", "Same rate as", "Cells", "Power (mW)"], table, [14, 40, 10, 12]), ""]

        # Leakage by corner
        table = []
        corner_sums = {other: defaultdict(float) for other in OTHER_CORNERS}
        for other in OTHER_CORNERS:
            for name, value in leakage[other].items():
                corner_sums[other][classes[name]] += value
        for key in CLASS_ORDER:
            row = [key, uw(by_class.get(key, [0, 0.0, 0.0, 0.0])[3])]
            row += [uw(corner_sums[other][key]) for other in OTHER_CORNERS]
            table.append(row)
        row = [f"the {len(srams_by_label)} SRAMs, typical at every corner",
               uw(sum(by_class[key][3] for key in srams_by_label))]
        row += [uw(sum(corner_sums[other][key] for key in srams_by_label)) for other in OTHER_CORNERS]
        table.append(row)
        table.append(["total", uw(leak)] + [uw(sum(leakage[other].values())) for other in OTHER_CORNERS])
        text += [list_table(f"Standby leakage by corner and class (uW){of_run}",
                            ["Class", TYPICAL] + list(OTHER_CORNERS), table, [40, 14, 14, 14]), ""]

        # SRAM accesses
        table = []
        for sram in srams:
            table.append([sram["label"], f"``{sram['name']}``", f"{sram['clock'] / 1e6:.3f}",
                          f"{100.0 * sram['enabled']:.2f}", f"{sram['rate'] / 1e6:.4f}", mw(sram["spec"]),
                          mw(sram["liberty"]), mw(sram["idle"])])
        table.append(["all", "", "", "", f"{sum(s['rate'] for s in srams) / 1e6:.4f}",
                      mw(sum(s["spec"] for s in srams)), mw(sum(s["liberty"] for s in srams)),
                      mw(sum(s["idle"] for s in srams))])
        text += [list_table(f"SRAM accesses in standby{of_run}",
                            ["SRAM", "Instance", "Clock (MHz)", "Select asserted (%)", "Accesses (M/s)",
                             "5 mW at 75 MHz, scaled (mW)", "Liberty (mW)", "Liberty, edges with no access (mW)"],
                            table, [6, 30, 9, 10, 10, 12, 10, 13]), ""]

        # Power of units that do no work in standby
        table = []
        for unit, gate in GATED_UNITS:
            count, _, _, _, power = by_unit[unit]
            gated = pin_activity(activity, f"{gate}.GCLK")[0] / 2.0
            clocked = [name for name, (cell, _) in netlist.items() if rows[name] == unit
                       and liberty.get(cell, {}).get("kind") == "register"
                       and activity.get(f"{name}.CLK", (0.0, 0.0))[0] > 0.0]
            registers = sum(1 for name, (cell, _) in netlist.items() if rows[name] == unit
                            and liberty.get(cell, {}).get("kind") == "register")
            table.append([f"``{unit}``, gated", mw(power),
                          f"gate output at {gated / 1e6:.3f} MHz, {len(clocked):,} of {registers:,} registers clocked"])
        for sram in srams:
            if sram["name"].startswith(tuple(unit + "." for unit, _ in GATED_UNITS)):
                table.append([f"SRAM {sram['label']} of a gated unit", mw(sram["liberty"]),
                              f"clock at {sram['clock'] / 1e6:.3f} MHz, select asserted {100.0 * sram['enabled']:.2f}% "
                              f"of the time, {sram['rate'] / 1e6:.4f} M accesses/s"])
        table.append(["SRAM clock edges with no access, all seven", mw(sum(s["idle"] for s in srams)),
                      "the Liberty charges every clock edge alike, selected or not"])
        clk_dem = pin_activity(activity, "clk_dem")[0] / 2.0
        for unit, valid in (("u_sample_fifo", "dem_sample_valid"), ("u_bin_fifo", "dem_bin_valid")):
            words = pin_activity(activity, valid)[1] * clk_dem
            guard = pin_activity(activity, f"{GATED_UNITS[0][1]}.GCLK")[0] / 2.0
            reader = "the bin store reads it for the TMCC decoder"
            if unit == "u_sample_fifo":
                reader = "its only reader, the guard search, is clocked at " \
                    f"{guard / 1e6:.3f} MHz" if guard else "its only reader, the guard search, is gated off"
            table.append([f"``{unit}``", mw(by_unit[unit][4]),
                          f"{words / 1e6:.3f} M words/s written on ``clk_dem`` at {clk_dem / 1e6:.3f} MHz; {reader}"])
        spare_flops = sum(1 for name in netlist if SPARE_CELL.match(name) and f"{name}.CLK" in activity)
        table.append([SPARE_BRANCH_ROW, mw(by_unit[SPARE_BRANCH_ROW][4]) if spare_branch else "0.000",
                      f"{spare_branch} cells clocking {spare_flops} spare flip-flops"])
        table.append([SPARE_ROW, mw(by_unit[SPARE_ROW][4]) if spare_cells else "0.000",
                      f"{spare_cells} cells, inputs tied, outputs open"])
        text += [list_table(f"Standby power of units and cells that do no work in standby{of_run}",
                            ["Part", "Power (mW)", "Activity in the window"], table, [36, 10, 54]), ""]

        # Notes
        clocks = ", ".join(f"``{port}`` {hertz / 1e6:.3f} MHz" for port, hertz in ports.items())
        notes = [
            f"The power is the sign-off run's own, at {TYPICAL}, from its instance table, with the activity of the "
            f"bench test ``{args.workload}`` over the run's window ({window or 'no window printed'}). The instance "
            "table is held to the run's netlist, and its sum is the total above. In the window the clock pins run "
            f"at these mean rates: {clocks}.",
            "Instances named by the RTL's hierarchy take their top-level unit. Cells that synthesis or the repairs "
            "named take the unit whose net they drive, or else the unit of most of their neighbours on nets of at "
            f"most {MAX_NET_PINS} pins. The clock tree is the flow's clock cells by name (``clkbuf_*``, the trunks, "
            "the SRAM clock leaves, the delay cells and the split cells), and the spare cells' branch is every cell "
            f"named after ``{SPARE_BRANCH}``. The clock switch's merge and root, the clock gates and the test clock "
            "muxes stay in their units in the table by unit.",
            "The leakage at ss and ff is that of the same activity, from the project's own session "
            "(``tests/records/standby_leakage.tcl``) with that corner's standard-cell Liberty. The SRAM has only a "
            f"typical Liberty, so its leakage is the typical figure ({uw(by_class[srams_by_label[0]][3])} uW each) "
            "at every corner. Leakage does not depend on the parasitics, which the session does not read.",
            "An SRAM access is a rising edge of a port's clock with that port's select (``csb0``, ``csb1``) low, "
            "counted from the clock's transitions and the select's duty in the activity annotation. The product "
            "of the two averages over the window is exact where the clock runs all through it. Where the clock "
            "stops for part of the window, it can be off either way, since the annotation does not say whether the "
            "select was low while the clock ran. The scaled "
            "figure is the requirements' 5 mW at 75 MHz times the access rate over 75 MHz. The Liberty figure is "
            "the SRAM's whole power in the instance table, whose internal power is the same at every clock edge.",
        ]
        if report and report["figures"]:
            shown = ", ".join(f"{name} {value:.4g}" for name, value in sorted(report["figures"].items()))
            notes.append(f"The run's report ({report['verdict']}) gives {shown}.")
        else:
            notes.append("The run's folder holds no report, so its own figures are not shown.")
        text += ["\n\n".join(notes), ""]
    except (Unreadable, OSError, ValueError, KeyError) as error:
        progress(f"FAIL: {error}")
        return 1

    output = "\n".join(text)
    sys.stdout.write(output)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(output)
    progress(f"{mw(total)} mW in all; tables written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
