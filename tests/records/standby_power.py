#!/usr/bin/env python3
"""Power by unit, class and corner against a baseline."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
KIT = "sky130_fd_sc_hd"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TYPICAL = "tt_025C_1v80"
OTHER_CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
CORNERS = (TYPICAL,) + OTHER_CORNERS
BASELINE = HERE / "run19_power.tsv"

# What each configuration's run must have measured: its bench test, its clk_pll period and the figures
# that bound its window, and the configuration whose baseline lines it is compared with
CONFIGURATIONS = {
    "standby": {"title": "Standby", "name": "panpipe_acq_standby", "workload": "standby", "period_ns": 13.333,
                "from": "standby_from_ns", "to": "standby_to_ns", "baseline": "standby"},
    "acquisition": {"title": "Acquisition", "name": "panpipe_acq", "workload": "workload", "period_ns": 13.333,
                    "from": None, "to": "acquisition_to_ns", "baseline": "acquisition"},
    "fast": {"title": "Faster grade acquisition", "name": "panpipe_acq_fast", "workload": "workload",
             "period_ns": 10.254, "from": None, "to": "acquisition_to_ns", "baseline": "acquisition"},
}

# The requirements' SRAM figure, 5 mW at 75 MHz
SRAM_SPEC_W = 5.0e-3
SRAM_SPEC_HZ = 75.0e6

# SRAM labels of the specification's memory table
SRAM_LABELS = ((r"u_history(\d)\.", "H{}"), (r"u_previous(\d)\.", "P{}"), (r"u_classes\.", "C"))
SRAM_ORDER = ("H0", "H1", "P0", "P1", "P2", "P3", "C")
SRAM_MACRO = ".u_macro"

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
# Clock gates of the SRAM wrappers and of the FIFO storage words
SRAM_GATE = re.compile(r"^(u_guard_search\.u_history\d|u_bin_store\.u_previous\d|u_class_table\.u_classes)"
                       r"\.u_clock_gate\.u_cell$")
FIFO_GATE = re.compile(r"^u_(sample|bin)_fifo\.g_word\[\d+\]\.u_clock_gate\.u_cell$")
PHYSICAL = re.compile(rf"^{KIT}__(fill|decap|tapvpwrvgnd|diode)_")
# Nets with more pins than this carry clocks, resets or enables, which say nothing of a cell's unit
MAX_NET_PINS = 16
MAX_ROUNDS = 60

# Row names
CLOCK_ROW = "clock tree"
SPARE_BRANCH_ROW = "spare cells' clock branch (clk_core_spare)"
SWITCH_ROW = "clock switch, search unit gates and test clock muxes"
SRAM_GATE_ROW = "SRAM clock gates"
FIFO_GATE_ROW = "FIFO storage gates"
SPARE_ROW = "spare cells"
PHYSICAL_ROW = "fill, tap, decap and diode cells"
TOP_ROW = "top level (own registers, logic and scan ports)"
ALLOWANCE_ROW = "SRAM allowance of the configuration"
UNKNOWN_ROW = "not attributed"
CLOCK_CLASSES = [CLOCK_ROW, SPARE_BRANCH_ROW, SWITCH_ROW, SRAM_GATE_ROW, FIFO_GATE_ROW]
CLASS_ORDER = CLOCK_CLASSES + ["registers", "logic", PHYSICAL_ROW]
FIXED_UNITS = [CLOCK_ROW, SPARE_BRANCH_ROW, SPARE_ROW, PHYSICAL_ROW, TOP_ROW, UNKNOWN_ROW, ALLOWANCE_ROW]
PORT_CLOCKS = ("clk_pll", "clk_ref", "clk_dem", "clk_cfg")
OTHER_RATE = "other"
STOPPED = "stopped"
TOTAL = "total"

# Figures that the baseline holds for each row of each table
FIGURES = {
    "unit": ("cells", "internal_mw", "switching_mw", "leakage_uw", "total_mw"),
    "class": ("cells", "internal_mw", "switching_mw", "power_mw"),
    "rate": ("cells", "power_mw"),
    "leakage": tuple(f"{corner}_uw" for corner in CORNERS),
    "sram": ("clock_mhz", "select_pct", "accesses_mps", "edges_mps", "scaled_mw", "liberty_mw", "idle_mw"),
    "idle": ("power_mw",),
}
BASELINE_HEADER = ["configuration", "table", "row", "figure", "value"]


class Unreadable(Exception):
    pass


PROGRESS = "power"


def progress(text):
    print(f"{PROGRESS}: {text}", file=sys.stderr, flush=True)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"missing or empty {path}")
    return path


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


def layout_command():
    """The router's command from the tools' make include."""
    text = need(ROOT / "tools" / "tools.mk").read_text()
    match = re.search(r"^LAYOUT\s*:?=\s*(.+)$", text, re.MULTILINE)
    if not match:
        raise Unreadable("no LAYOUT in tools/tools.mk")
    return shlex.split(match.group(1))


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
    command = shlex.split(need(folder / "activity" / "run.log.cmd").read_text())
    tests = [word[len("+test="):] for word in command if word.startswith("+test=")]
    periods = [word[len("+period_ns="):] for word in command if word.startswith("+period_ns=")]
    if len(periods) != 1:
        raise Unreadable(f"the activity run's command gives {len(periods)} clk_pll periods (+period_ns), not one")
    try:
        period = float(periods[0])
    except ValueError:
        raise Unreadable(f"unreadable clk_pll period '+period_ns={periods[0]}' in the activity run's command") from None
    window = {}
    for word in command:
        match = re.match(r"\+so_(from|to)_ns=(\S+)$", word)
        if match:
            try:
                window[match.group(1)] = float(match.group(2))
            except ValueError:
                raise Unreadable(f"unreadable window bound '{word}' in the activity run's command") from None
    figures = {}
    for line in need(folder / "activity" / "run.log").read_text().splitlines():
        match = re.search(r"FIGURE (\S+) (\S+)", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return tests, period, window, figures


def check_window(setting, window, figures):
    """Hold the activity's window to the figures that the configuration names."""
    for side in ("from", "to"):
        name = setting[side]
        counted = window.get(side, 0.0 if side == "from" else None)
        if name is None:
            expected = 0.0
        elif name in figures:
            try:
                expected = float(figures[name])
            except ValueError:
                raise Unreadable(f"unreadable figure {name} {figures[name]} in the bench log") from None
        else:
            raise Unreadable(f"the bench log prints no figure {name}")
        if counted is None or abs(counted - expected) > 1.0:
            raise Unreadable(f"the activity is counted {side} {counted} ns, not {side} "
                             f"{name or 'the start'} ({expected:.0f} ns)")
    return window.get("from", 0.0), window["to"]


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
    return {"name": report.get("name"), "verdict": report.get("verdict"), "figures": figures,
            "inputs": report.get("inputs", {})}


def project_root(folder):
    """The project's folder, in which the run's bench started."""
    command = need(folder / "activity" / "run.log.cmd").read_text()
    match = re.match(r"\s*cd (\S+) &&", command)
    if not match:
        raise Unreadable("the activity run's command does not start in the project's folder")
    return Path(match.group(1))


def read_allowance(root, path, seen=()):
    """Power that the configuration adds to each SRAM instance, in mW, through its includes."""
    if path in seen:
        raise Unreadable(f"{path} includes itself")
    try:
        settings = tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}") from None
    found = []
    value = settings.get("power", {}).get("macro_mw", {}).get(SRAM)
    if value is not None:
        found.append((path, float(value)))
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found += read_allowance(root, root / name, seen + (path,))
    return found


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
    for pattern, gate_row in ((SRAM_GATE, SRAM_GATE_ROW), (FIFO_GATE, FIFO_GATE_ROW)):
        if pattern.match(name):
            if kind != "clock gate":
                raise Unreadable(f"{name} is named as one of the {gate_row} but is {cell}, not a clock gate")
            return gate_row
    if kind == "clock gate" or CLOCK_PATH.search(name):
        return SWITCH_ROW
    return "registers" if kind == "register" else "logic"


# Leakage at the other corners

def corner_leakage(folder, corner, sram_liberty, sram_lef, work):
    """Run the leakage session of one corner and read its table."""
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    liberty = need(pdk / "sky130A" / "libs.ref" / KIT / "lib" / f"{KIT}__{corner}.lib")
    lefs = [need(pdk / "sky130A" / "libs.ref" / KIT / "techlef" / f"{KIT}__nom.tlef"),
            need(pdk / "sky130A" / "libs.ref" / KIT / "lef" / f"{KIT}.lef"), sram_lef]
    work.mkdir(parents=True, exist_ok=True)
    table = work / f"{corner}.tsv"
    log = work / f"{corner}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, LEAKAGE_LIBERTY=str(liberty), LEAKAGE_SRAM_LIBERTY=str(sram_liberty.resolve()),
                       LEAKAGE_LEFS=" ".join(str(lef.resolve()) for lef in lefs),
                       LEAKAGE_DEF=str(need(folder / "layout" / "final.def").resolve()),
                       LEAKAGE_ACTIVITY=str(need(folder / "activity" / "activity.tcl").resolve()),
                       LEAKAGE_OUT=str(table.resolve()))
    command = layout_command() + [str(HERE / "standby_leakage.tcl")]
    progress(f"{corner}: leakage session, log in {log}")
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=work)
    except OSError as error:
        raise Unreadable(f"{corner}: cannot start the router ({command[0]}): {error}") from None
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

def clock_drivers(netlist, liberty, srams):
    """The instance that drives each SRAM's clk0."""
    nets = {}
    for name in srams:
        found = [net for pin, net in netlist[name][1] if pin == "clk0"]
        if len(found) != 1:
            raise Unreadable(f"SRAM {name} has {len(found)} nets on clk0 in the netlist")
        nets[found[0]] = name
    drivers = {}
    for name, (cell, pins) in netlist.items():
        outputs = liberty.get(cell, {}).get("outputs", ())
        for pin, net in pins:
            if pin in outputs and net in nets:
                drivers[nets[net]] = (name, cell)
    for name in srams:
        if name not in drivers:
            raise Unreadable(f"no cell of the netlist drives clk0 of SRAM {name}")
    return drivers


def sram_rows(instances, activity, netlist, liberty):
    """Each SRAM's clock, accesses, clk0 edges and power."""
    rows = []
    names = [name for name, values in instances.items() if values[0] == SRAM]
    if len(names) != 7:
        raise Unreadable(f"{len(names)} SRAMs in the instance table, not seven")
    names.sort(key=lambda name: SRAM_ORDER.index(sram_label(name)))
    drivers = clock_drivers(netlist, liberty, names)
    for name in names:
        driver, driver_cell = drivers[name]
        wrapper = name[:-len(SRAM_MACRO)] if name.endswith(SRAM_MACRO) else name
        gated = driver == f"{wrapper}.u_clock_gate.u_cell"
        if gated and liberty.get(driver_cell, {}).get("kind") != "clock gate":
            raise Unreadable(f"{driver}, the gate of SRAM {name}, is {driver_cell}, not a clock gate")
        if not gated and f"{wrapper}.u_clock_gate.u_cell" in netlist:
            raise Unreadable(f"clk0 of SRAM {name} is driven by {driver}, not by its gate "
                             f"{wrapper}.u_clock_gate.u_cell")
        rate = 0.0
        clock = 0.0
        enabled = 0.0
        for port in "01":
            # Count accesses on the clock ahead of the gate, whose every edge the select is sampled on
            source = f"{driver}.CLK" if gated and port == "0" else f"{name}.clk{port}"
            density, _ = pin_activity(activity, source)
            _, select_high = pin_activity(activity, f"{name}.csb{port}")
            # An access is a rising clock edge with the active-low select asserted
            rate += density / 2.0 * (1.0 - select_high)
            clock = max(clock, density / 2.0)
            enabled = max(enabled, 1.0 - select_high)
        edges = pin_activity(activity, f"{name}.clk0")[0] / 2.0 + pin_activity(activity, f"{name}.clk1")[0] / 2.0
        cell, internal, switching, leakage, total = instances[name]
        idle = internal * max(0.0, 1.0 - rate / edges) if edges else 0.0
        rows.append({"label": sram_label(name), "name": name, "driver": driver, "gated": gated, "clock": clock,
                     "enabled": enabled, "rate": rate, "edges": edges, "spec": SRAM_SPEC_W * rate / SRAM_SPEC_HZ,
                     "liberty": total, "idle": idle})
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


# Baseline

def read_baseline(path):
    """Figures by configuration, table and row, and the header's lines by configuration."""
    lines = need(path).read_text().splitlines()
    notes = defaultdict(dict)
    figures = defaultdict(lambda: defaultdict(dict))
    header = None
    for number, line in enumerate(lines, start=1):
        if line.startswith("#"):
            match = re.match(r"^# (\w+) (\w+): (.+)$", line)
            if match and match.group(1) in CONFIGURATIONS:
                notes[match.group(1)][match.group(2)] = match.group(3)
            continue
        fields = line.split("\t")
        if header is None:
            if fields != BASELINE_HEADER:
                raise Unreadable(f"{path}:{number}: header is not {' '.join(BASELINE_HEADER)}")
            header = fields
            continue
        if len(fields) != 5:
            raise Unreadable(f"{path}:{number}: {len(fields)} fields in '{line[:80]}'")
        configuration, table, row, figure, value = fields
        if configuration not in CONFIGURATIONS or table not in FIGURES or figure not in FIGURES[table]:
            raise Unreadable(f"{path}:{number}: unknown configuration, table or figure in '{line[:80]}'")
        if figure in figures[(configuration, table)][row]:
            raise Unreadable(f"{path}:{number}: {figure} of {table} row '{row}' listed twice")
        try:
            figures[(configuration, table)][row][figure] = float(value)
        except ValueError:
            raise Unreadable(f"{path}:{number}: unreadable value in '{line[:80]}'") from None
    if header is None:
        raise Unreadable(f"{path} has no header line")
    return figures, notes


def baseline_lines(configuration, tables):
    """The data lines of one configuration's figures."""
    lines = []
    for table, rows in tables.items():
        for row in rows:
            for figure in FIGURES[table]:
                lines.append("\t".join([configuration, table, row["key"], figure, f"{row['figures'][figure]:.9g}"]))
    return lines


def write_baseline(path, configuration, tables, notes):
    """Put one configuration's figures and notes in the baseline, keeping the other's."""
    kept_notes = []
    kept_lines = []
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.startswith("#"):
                match = re.match(r"^# (\w+) \w+: ", line)
                if match and match.group(1) in CONFIGURATIONS and match.group(1) != configuration:
                    kept_notes.append(line)
            elif line.split("\t")[0] in CONFIGURATIONS and line.split("\t")[0] != configuration:
                kept_lines.append(line)
    own_notes = [f"# {configuration} {key}: {value}" for key, value in notes.items()]
    own_lines = baseline_lines(configuration, tables)
    order = list(CONFIGURATIONS)
    notes_by = sorted(kept_notes + own_notes, key=lambda line: order.index(line.split()[1]))
    lines_by = sorted(kept_lines + own_lines, key=lambda line: order.index(line.split("\t")[0]))
    labels = sorted({line.split(": ", 1)[1] for line in notes_by if re.match(r"^# \w+ label: ", line)})
    text = [f"# Power figures of the layout of {' and '.join(labels)}, by table and row of "
            "tests/records/standby_power.py",
            "# Written by tests/records/standby_power.py --write-baseline; each configuration's lines name the "
            "command, the sign-off run and the layout",
            *notes_by, "\t".join(BASELINE_HEADER), *lines_by]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text) + "\n")
    progress(f"wrote {len(own_lines)} figures of {configuration} to {path}")


def held_to_baseline(configuration, tables, figures):
    """Each row's baseline figures; every row must be on both sides."""
    matched = {}
    for table, rows in tables.items():
        if not figures.get((configuration, table)):
            raise Unreadable(f"the baseline has no {configuration} lines of the table '{table}'")
        baseline = figures.get((configuration, table), {})
        keys = {row["key"] for row in rows}
        for row in rows:
            if row["key"] not in baseline:
                raise Unreadable(f"the baseline has no {configuration} row '{row['key']}' in the table '{table}'")
            missing = [figure for figure in FIGURES[table] if figure not in baseline[row["key"]]]
            if missing:
                raise Unreadable(f"the baseline's {configuration} row '{row['key']}' in the table '{table}' "
                                 f"lacks {', '.join(missing)}")
        extra = sorted(set(baseline) - keys)
        if extra:
            raise Unreadable(f"the baseline's {configuration} row '{extra[0]}' in the table '{table}' is not in "
                             "this run's table")
        matched[table] = {row["key"]: baseline[row["key"]] for row in rows}
    return matched


def difference(value, before, digits=3):
    change = f"{value - before:+.{digits}f}"
    return f"{before:.{digits}f}", "0" if float(change) == 0.0 else change


# The tables

def measure(folder, setting, args):
    """Read the run and give every instance its unit, class and leakage at each corner."""
    corner = read_power_corner(folder / "power" / "power.tcl")
    if corner != TYPICAL:
        raise Unreadable(f"the run's power is at {corner}, not {TYPICAL}")
    tests, period, window, figures = read_workload(folder)
    if tests != [setting["workload"]]:
        raise Unreadable(f"the run's activity comes from the bench test {' '.join(tests) or 'none'}, "
                         f"not {setting['workload']}")
    if abs(period - setting["period_ns"]) > 1e-6:
        raise Unreadable(f"the run's bench ran clk_pll at {period} ns, not at the {setting['period_ns']} ns "
                         f"of {setting['name']}")
    start, end = check_window(setting, window, figures)
    progress(f"activity from the bench test {setting['workload']}, {start:.0f} to {end:.0f} ns")
    report = read_report(folder)
    if report and report.get("name") not in (None, setting["name"]):
        raise Unreadable(f"the run's report is of {report['name']}, not {setting['name']}")

    # Read the power that the configuration adds to each SRAM
    config = Path(args.config) if args.config else project_root(folder) / "signoff" / f"{setting['name']}.toml"
    allowances = read_allowance(project_root(folder), config)
    if len(allowances) > 1:
        raise Unreadable(f"{len(allowances)} files of {config} set the SRAM's macro_mw")
    macro_mw = allowances[0][1] if allowances else 0.0
    progress(f"{config} adds {macro_mw:.3f} mW to each SRAM")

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
    units = attribute(netlist, liberty)
    for name in instances:
        units.setdefault(name, PHYSICAL_ROW)
    classes = {name: power_class(name, values[0], liberty) for name, values in instances.items()}
    counts = Counter(classes.values())
    progress(f"{counts[SRAM_GATE_ROW]} SRAM clock gates, {counts[FIFO_GATE_ROW]} FIFO storage gates")
    spare_cells = sum(1 for unit in units.values() if unit == SPARE_ROW)
    spare_branch = sum(1 for unit in units.values() if unit == SPARE_BRANCH_ROW)
    if spare_cells and not spare_branch:
        raise Unreadable(f"{spare_cells} spare cells but no cell of their clock branch {SPARE_BRANCH}")
    for unit, _ in GATED_UNITS:
        if unit not in units.values():
            raise Unreadable(f"no instance of {unit}")

    # Leakage of the same activity at the other corners
    leakage = {TYPICAL: {name: values[3] for name, values in instances.items()}}
    for other in OTHER_CORNERS:
        leakage[other] = corner_leakage(folder, other, need(Path(args.sram_lib)), need(Path(args.sram_lef)),
                                        Path(args.work))
        if set(leakage[other]) != set(instances):
            raise Unreadable(f"{other}: the leakage session saw other instances than the power table")
    srams = sram_rows(instances, activity, netlist, liberty)

    # Hold the sum to the run's own figure
    allowance = macro_mw * 1e-3 * len(srams)
    total = sum(values[4] for values in instances.values()) + allowance
    if report and "power_mw" in report["figures"] and abs(total * 1e3 - report["figures"]["power_mw"]) > 5e-4:
        raise Unreadable(f"the instances and the SRAM allowance add up to {total * 1e3:.4f} mW, "
                         f"the run's report gives {report['figures']['power_mw']:.4f} mW")
    return {"config": config, "macro_mw": macro_mw, "allowance": allowance, "instances": instances,
            "activity": activity, "netlist": netlist, "liberty": liberty, "units": units, "classes": classes,
            "leakage": leakage, "srams": srams, "report": report, "window": (start, end), "period": period,
            "spare_cells": spare_cells, "spare_branch": spare_branch}


def row(key, **figures):
    return {"key": key, "figures": figures}


def power_row(key, entry):
    count, internal, switching, leak, power = entry
    return row(key, cells=count, internal_mw=internal * 1e3, switching_mw=switching * 1e3, leakage_uw=leak * 1e6,
               total_mw=power * 1e3)


def build_tables(run, configuration):
    """Every table's rows with the figures that the baseline holds."""
    instances = run["instances"]
    classes = run["classes"]
    activity = run["activity"]
    tables = {}

    # Power by unit
    by_unit = sums(instances, instances, run["units"])
    by_unit[ALLOWANCE_ROW] = [0, 0.0, 0.0, 0.0, run["allowance"]]
    keys = sorted(set(FIXED_UNITS) | set(by_unit), key=lambda key: -by_unit.get(key, [0, 0, 0, 0, 0.0])[4])
    tables["unit"] = [power_row(key, by_unit.get(key, [0, 0.0, 0.0, 0.0, 0.0])) for key in keys]
    totals = [sum(values[index] for values in instances.values()) for index in range(1, 5)]
    totals[3] += run["allowance"]
    tables["unit"].append(power_row(TOTAL, [len(instances)] + totals))

    # Power by class
    by_class = sums(instances, instances, classes)
    srams = sorted((key for key in by_class if key.startswith("SRAM ") and key.split()[1] in SRAM_ORDER),
                   key=lambda key: SRAM_ORDER.index(key.split()[1]))
    tables["class"] = []
    for key in CLASS_ORDER + srams:
        count, internal, switching, _, _ = by_class.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        tables["class"].append(row(key, cells=count, internal_mw=internal * 1e3, switching_mw=switching * 1e3,
                                   power_mw=(internal + switching) * 1e3))
    tables["class"].append(row(ALLOWANCE_ROW, cells=0, internal_mw=0.0, switching_mw=0.0,
                               power_mw=run["allowance"] * 1e3))
    leak = sum(values[3] for values in instances.values())
    total = sum(values[4] for values in instances.values()) + run["allowance"]
    tables["class"].append(row("leakage of every class", cells=len(instances), internal_mw=0.0, switching_mw=0.0,
                               power_mw=leak * 1e3))
    tables["class"].append(row(TOTAL, cells=len(instances), internal_mw=sum(v[1] for v in instances.values()) * 1e3,
                               switching_mw=sum(v[2] for v in instances.values()) * 1e3, power_mw=total * 1e3))

    # Clock cells by the rate at which they run in the window
    # Rates that round to 0.000 MHz are taken as stopped
    ports = {port: round(pin_activity(activity, port)[0] / 2e6, 3) * 1e6 for port in PORT_CLOCKS}
    groups = {key: [0, 0.0, []] for key in PORT_CLOCKS + (OTHER_RATE, STOPPED)}
    for name, key in classes.items():
        if key not in CLOCK_CLASSES:
            continue
        cell = instances[name][0]
        outputs = sorted(run["liberty"].get(cell, {}).get("outputs", ()))
        if len(outputs) != 1:
            raise Unreadable(f"clock cell {name} ({cell}) has {len(outputs)} outputs")
        hertz = round(pin_activity(activity, f"{name}.{outputs[0]}")[0] / 2e6, 3) * 1e6
        group = STOPPED if hertz == 0.0 else OTHER_RATE
        for port, rate in ports.items():
            if group == OTHER_RATE and rate and abs(hertz - rate) < 0.005 * rate:
                group = port
        groups[group][0] += 1
        groups[group][1] += instances[name][4]
        groups[group][2].append(hertz)
    tables["rate"] = [dict(row(key, cells=count, power_mw=power * 1e3), rates=rates, port=ports.get(key))
                      for key, (count, power, rates) in groups.items()]
    tables["rate"].append(row(TOTAL, cells=sum(group[0] for group in groups.values()),
                              power_mw=sum(group[1] for group in groups.values()) * 1e3))

    # Leakage by corner
    corner_sums = {corner: defaultdict(float) for corner in CORNERS}
    for corner in CORNERS:
        for name, value in run["leakage"][corner].items():
            corner_sums[corner][classes[name]] += value
    tables["leakage"] = []
    for key in CLASS_ORDER:
        tables["leakage"].append(row(key, **{f"{corner}_uw": corner_sums[corner][key] * 1e6 for corner in CORNERS}))
    tables["leakage"].append(row("SRAMs", **{f"{corner}_uw": sum(corner_sums[corner][key] for key in srams) * 1e6
                                             for corner in CORNERS}))
    tables["leakage"].append(row(TOTAL, **{f"{corner}_uw": sum(run["leakage"][corner].values()) * 1e6
                                           for corner in CORNERS}))

    # SRAM accesses
    tables["sram"] = []
    for sram in run["srams"]:
        tables["sram"].append(dict(row(sram["label"], clock_mhz=sram["clock"] / 1e6,
                                       select_pct=100.0 * sram["enabled"], accesses_mps=sram["rate"] / 1e6,
                                       edges_mps=sram["edges"] / 1e6, scaled_mw=sram["spec"] * 1e3,
                                       liberty_mw=sram["liberty"] * 1e3, idle_mw=sram["idle"] * 1e3), sram=sram))
    every = run["srams"]
    tables["sram"].append(row("all", clock_mhz=0.0, select_pct=0.0, accesses_mps=sum(s["rate"] for s in every) / 1e6,
                              edges_mps=sum(s["edges"] for s in every) / 1e6,
                              scaled_mw=sum(s["spec"] for s in every) * 1e3,
                              liberty_mw=sum(s["liberty"] for s in every) * 1e3,
                              idle_mw=sum(s["idle"] for s in every) * 1e3))

    # Power of units and cells that do no work in standby
    if configuration == "standby":
        tables["idle"] = idle_rows(run, by_unit)
    return tables


def idle_rows(run, by_unit):
    """Parts that do no work in standby, with what they do in the window."""
    activity = run["activity"]
    netlist = run["netlist"]
    liberty = run["liberty"]
    units = run["units"]
    rows = []
    for unit, gate in GATED_UNITS:
        gated = pin_activity(activity, f"{gate}.GCLK")[0] / 2.0
        registers = [name for name, (cell, _) in netlist.items() if units[name] == unit
                     and liberty.get(cell, {}).get("kind") == "register"]
        clocked = [name for name in registers if activity.get(f"{name}.CLK", (0.0, 0.0))[0] > 0.0]
        rows.append(dict(row(f"{unit}, gated", power_mw=by_unit[unit][4] * 1e3),
                         label=f"``{unit}``, gated",
                         activity=f"gate output at {gated / 1e6:.3f} MHz, {len(clocked):,} of {len(registers):,} "
                                  "registers clocked"))
    for sram in run["srams"]:
        if sram["name"].startswith(tuple(unit + "." for unit, _ in GATED_UNITS)):
            rows.append(dict(row(f"SRAM {sram['label']} of a gated unit", power_mw=sram["liberty"] * 1e3),
                             activity=f"clock at {sram['clock'] / 1e6:.3f} MHz, select asserted "
                                      f"{100.0 * sram['enabled']:.2f}% of the time, {sram['rate'] / 1e6:.4f} M "
                                      f"accesses/s, {sram['edges'] / 1e6:.4f} M edges/s at clk0"))
    rows.append(dict(row("SRAM clock edges with no access, all seven",
                         power_mw=sum(s["idle"] for s in run["srams"]) * 1e3),
                     activity="the Liberty charges every clock edge alike, selected or not"))
    clk_dem = pin_activity(activity, "clk_dem")[0] / 2.0
    guard = pin_activity(activity, f"{GATED_UNITS[0][1]}.GCLK")[0] / 2.0
    for unit, valid in (("u_sample_fifo", "dem_sample_valid"), ("u_bin_fifo", "dem_bin_valid")):
        words = pin_activity(activity, valid)[1] * clk_dem
        reader = "the bin store reads it for the TMCC decoder"
        if unit == "u_sample_fifo":
            reader = f"its only reader, the guard search, is clocked at {guard / 1e6:.3f} MHz" if guard \
                else "its only reader, the guard search, is gated off"
        rows.append(dict(row(unit, power_mw=by_unit[unit][4] * 1e3), label=f"``{unit}``",
                         activity=f"{words / 1e6:.3f} M words/s written on ``clk_dem`` at {clk_dem / 1e6:.3f} MHz; "
                                  f"{reader}"))
    spare_flops = sum(1 for name in netlist if SPARE_CELL.match(name) and f"{name}.CLK" in activity)
    rows.append(dict(row(SPARE_BRANCH_ROW, power_mw=by_unit[SPARE_BRANCH_ROW][4] * 1e3 if run["spare_branch"] else 0.0),
                     activity=f"{run['spare_branch']} cells clocking {spare_flops} spare flip-flops"))
    rows.append(dict(row(SPARE_ROW, power_mw=by_unit[SPARE_ROW][4] * 1e3 if run["spare_cells"] else 0.0),
                     activity=f"{run['spare_cells']} cells, inputs tied, outputs open"))
    return rows


def render(run, tables, matched, setting, of_run, label):
    """The tables and notes as reStructuredText."""
    title = setting["title"]
    figures_of = {table: {item["key"]: item["figures"] for item in rows} for table, rows in tables.items()}
    total = figures_of["unit"][TOTAL]["total_mw"]
    before = f"{label[:1].upper()}{label[1:]}"
    text = []

    # Power by unit
    table = []
    for item in tables["unit"]:
        key, figures = item["key"], item["figures"]
        table.append([f"``{key}``" if key.startswith("u_") else key,
                      f"{figures['cells']:,}" if key != ALLOWANCE_ROW else "",
                      f"{figures['internal_mw']:.3f}", f"{figures['switching_mw']:.3f}", f"{figures['leakage_uw']:.1f}",
                      f"{figures['total_mw']:.3f}", f"{100.0 * figures['total_mw'] / total:.1f}",
                      *difference(figures["total_mw"], matched["unit"][key]["total_mw"])])
    text += [list_table(f"{title} power at {TYPICAL} by unit{of_run}",
                        ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)",
                         "Share (%)", f"{before} (mW)", "Difference (mW)"],
                        table, [30, 8, 9, 9, 9, 9, 7, 9, 10]), ""]

    # Power by class
    table = []
    for item in tables["class"]:
        key, figures = item["key"], item["figures"]
        plain = key in ("leakage of every class", ALLOWANCE_ROW, TOTAL)
        table.append([key, f"{figures['cells']:,}" if key not in (ALLOWANCE_ROW, TOTAL) else "",
                      "" if plain else f"{figures['internal_mw']:.3f}",
                      "" if plain else f"{figures['switching_mw']:.3f}",
                      f"{figures['power_mw']:.3f}", f"{100.0 * figures['power_mw'] / total:.1f}",
                      *difference(figures["power_mw"], matched["class"][key]["power_mw"])])
    text += [list_table(f"{title} power at {TYPICAL} by class, leakage apart (mW){of_run}",
                        ["Class", "Cells", "Internal", "Switching", "Power", "Share (%)", before, "Difference"],
                        table, [40, 9, 9, 9, 9, 8, 9, 10]), ""]

    # Clock cells by rate
    table = []
    for item in tables["rate"]:
        key, figures = item["key"], item["figures"]
        if key in PORT_CLOCKS:
            rate = f"{item['port'] / 1e6:.3f}"
            same = f"``{key}``" + ("" if item["port"] else " (stopped)")
        elif key == OTHER_RATE:
            rates = item["rates"]
            rate = f"{min(rates) / 1e6:.3f} to {max(rates) / 1e6:.3f}" if rates else ""
            same = "no port clock (gated for part of the window)"
        elif key == STOPPED:
            rate, same = "0.000", "stopped or gated off"
        else:
            rate, same = "", TOTAL
        table.append([rate, same, f"{figures['cells']:,}", f"{figures['power_mw']:.3f}",
                      *difference(figures["power_mw"], matched["rate"][key]["power_mw"])])
    text += [list_table(f"Clock cells at {TYPICAL} by their rate in the {title.lower()} window{of_run}",
                        ["Rate (MHz)", "Same rate as", "Cells", "Power (mW)", f"{before} (mW)", "Difference (mW)"],
                        table, [16, 34, 9, 10, 10, 11]), ""]

    # Leakage by corner
    table = []
    for item in tables["leakage"]:
        key, figures = item["key"], item["figures"]
        label_text = f"the {len(run['srams'])} SRAMs, typical at every corner" if key == "SRAMs" else key
        cells = [label_text]
        for corner in CORNERS:
            value = figures[f"{corner}_uw"]
            cells += [f"{value:.1f}", *difference(value, matched["leakage"][key][f"{corner}_uw"], 1)]
        table.append(cells)
    header = ["Class"]
    for corner in CORNERS:
        header += [corner, before, "Difference"]
    text += [list_table(f"{title} leakage by corner and class (uW){of_run}", header, table,
                        [30] + [8, 8, 8] * len(CORNERS)), ""]

    # SRAM accesses
    table = []
    for item in tables["sram"]:
        key, figures = item["key"], item["figures"]
        first = [key, f"{figures['clock_mhz']:.3f}", f"{figures['select_pct']:.2f}"] if key != "all" else [key, "", ""]
        table.append(first + [f"{figures['accesses_mps']:.4f}", f"{figures['edges_mps']:.4f}",
                              f"{figures['liberty_mw']:.3f}",
                              *difference(figures["liberty_mw"], matched["sram"][key]["liberty_mw"]),
                              f"{figures['idle_mw']:.3f}", f"{figures['scaled_mw']:.3f}"])
    text += [list_table(f"SRAM accesses in the {title.lower()} window{of_run}",
                        ["SRAM", "Clock (MHz)", "Select asserted (%)", "Accesses (M/s)", "Edges at clk0 (M/s)",
                         "Liberty (mW)", f"{before} (mW)", "Difference (mW)", "Liberty, edges with no access (mW)",
                         "5 mW at 75 MHz, scaled (mW)"],
                        table, [6, 9, 9, 10, 10, 9, 9, 10, 12, 11]), ""]

    # Power of units and cells that do no work in standby
    if "idle" in tables:
        table = []
        for item in tables["idle"]:
            key, figures = item["key"], item["figures"]
            table.append([item.get("label", key), f"{figures['power_mw']:.3f}",
                          *difference(figures["power_mw"], matched["idle"][key]["power_mw"]), item["activity"]])
        text += [list_table(f"Standby power of units and cells that do no work in standby{of_run}",
                            ["Part", "Power (mW)", f"{before} (mW)", "Difference (mW)", "Activity in the window"],
                            table, [32, 9, 9, 10, 40]), ""]
    text += [notes(run, setting, label), ""]
    if setting["period_ns"] != CONFIGURATIONS[setting["baseline"]]["period_ns"]:
        text += [grade_basis(run, figures_of, matched, setting, label), ""]
    return "\n".join(text)


def grade_basis(run, figures_of, matched, setting, label):
    """The SRAM basis of a grade compared with another grade's baseline, and what scales with clk_pll."""
    base_period = CONFIGURATIONS[setting["baseline"]]["period_ns"]
    ratio = base_period / setting["period_ns"]
    scaled = CLOCK_CLASSES + ["registers", "logic"]
    now = sum(figures_of["class"][key]["power_mw"] for key in scaled)
    before = sum(matched["class"][key]["power_mw"] for key in scaled)
    srams = figures_of["sram"]["all"]
    srams_before = matched["sram"]["all"]
    return (
        f"At this grade ``clk_pll`` runs at {1e3 / setting['period_ns']:.3f} MHz, {ratio:.3f} times its rate in "
        f"{label}, while ``clk_ref``, ``clk_dem`` and the demodulator's data rate stay as they are. The clock "
        f"network, registers and logic draw {now:.3f} mW against {before:.3f} mW ({now / before:.3f} times). "
        f"The SRAMs' figure is the sum of two parts. The first is their Liberty power for the accesses in the "
        f"window, {srams['liberty_mw']:.3f} mW for the seven against {srams_before['liberty_mw']:.3f} mW, with "
        f"{srams['accesses_mps']:.4f} M accesses/s against {srams_before['accesses_mps']:.4f} and "
        f"{srams['edges_mps']:.4f} M edges/s at ``clk0`` against {srams_before['edges_mps']:.4f}. It stays "
        "because the demodulator paces the accesses at either grade and each SRAM's gate passes an edge only on "
        f"an access. The second is the limits' fixed {run['macro_mw']:.3f} mW for each SRAM, "
        f"{run['allowance'] * 1e3:.3f} mW for the seven, which sign-off adds whatever the access rate.")


def notes(run, setting, label):
    """Paragraphs on where the figures come from."""
    activity = run["activity"]
    start, end = run["window"]
    clocks = ", ".join(f"``{port}`` {pin_activity(activity, port)[0] / 2e6:.3f} MHz" for port in PORT_CLOCKS)
    gated = [sram["label"] for sram in run["srams"] if sram["gated"]]
    if len(gated) == len(run["srams"]):
        drivers = ("In this layout every SRAM's ``clk0`` is driven by its own gate, so its edges are those that the "
                   "gate passes.")
    elif not gated:
        drivers = "In this layout no SRAM's ``clk0`` is driven by a gate, so its edges are all of its clock's edges."
    else:
        drivers = f"In this layout only the ``clk0`` of {', '.join(gated)} is driven by its own gate."
    typical = run["instances"][run["srams"][0]["name"]][3]
    paragraphs = [
        f"The power is the sign-off run's own, at {TYPICAL}, from its instance table, with the activity of the "
        f"bench test ``{setting['workload']}`` from {start:,.0f} to {end:,.0f} ns. The instance table is held to "
        f"the run's netlist, and its sum is the total above. In the window the clock pins run at these mean rates: "
        f"{clocks}.",
        "Instances named by the RTL's hierarchy take their top-level unit. Cells that synthesis or the repairs "
        "named take the unit whose net they drive, or else the unit of most of their neighbours on nets of at "
        f"most {MAX_NET_PINS} pins. The clock tree is the flow's clock cells by name (``clkbuf_*``, the trunks, "
        "the SRAM clock leaves where the layout has them, the delay cells and the split cells), and the spare "
        f"cells' branch is every cell named after ``{SPARE_BRANCH}``. The SRAM clock gates (``u_clock_gate.u_cell`` "
        "of each SRAM's wrapper) and the FIFO storage gates (``g_word[N].u_clock_gate.u_cell`` of both FIFOs) "
        "have classes of their own. In the table by unit they stay in their units, as do the clock switch's "
        "merge and root, the search units' gates and the test clock muxes.",
        "The leakage at ss and ff is that of the same activity, from the project's own session "
        "(``tests/records/standby_leakage.tcl``) with that corner's standard-cell Liberty. The SRAM has only a "
        f"typical Liberty, so its leakage is the typical figure ({uw(typical)} uW each) at every corner. Leakage "
        "does not depend on the parasitics, which the session does not read.",
        "An SRAM access is a rising edge of the clock ahead of the SRAM's gate (of ``clk0`` where no gate drives "
        "it) with the port's select (``csb0``, ``csb1``) low, counted from the clock's transitions and the "
        "select's duty in the activity annotation. The product of the two averages over the window is exact where "
        "the clock runs all through it. Where the clock stops for part of the window, it can be off either way. "
        f"The edges at ``clk0`` are its rising edges in the annotation. {drivers} The Liberty figure is the SRAM's "
        "whole power in the instance table, whose internal power is the same at every clock edge, and the part "
        "for edges with no access is that internal power times the share of ``clk0`` edges without an access. "
        "The scaled figure is the requirements' 5 mW at 75 MHz times the access rate over 75 MHz.",
        f"The configuration ({run['config']}) adds {run['macro_mw']:.3f} mW to the Liberty power of each SRAM, "
        f"{run['allowance'] * 1e3:.3f} mW for the {len(run['srams'])}. The instance table leaves it out, so it "
        "stands in a row of its own, and the totals are the run's own power figure."
        if run["macro_mw"] else
        f"The configuration ({run['config']}) adds nothing to the Liberty power of the SRAMs.",
        f"The {label} figures come from the baseline file, which the same script wrote from {run['baseline_from']}. "
        "A difference is this run's figure less the baseline's.",
    ]
    report = run["report"]
    if report and report["figures"]:
        shown = ", ".join(f"{name} {value:.4g}" for name, value in sorted(report["figures"].items()))
        paragraphs.append(f"The run's report ({report['verdict']}) gives {shown}.")
    else:
        paragraphs.append("The run's folder holds no report, so its own figures are not shown.")
    return "\n\n".join(paragraphs)


def layout_of(folder, report):
    """The layout that the run read, by its DEF's hash among the run's inputs, and the project's commit."""
    inputs = (report or {}).get("inputs", {})
    defs = sorted((path, digest) for path, digest in inputs.items() if path.endswith(".def"))
    if len(defs) != 1:
        raise Unreadable(f"the run's report names {len(defs)} DEF files among its inputs, not one")
    root = project_root(folder)
    result = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"no commit of the project in {root}: {result.stderr.strip()}")
    return f"{defs[0][0]} SHA-256 {defs[0][1]}, project checkout at commit {result.stdout.strip()}"


def main():
    global PROGRESS
    parser = argparse.ArgumentParser(description="Print power by unit, class and corner against a baseline as "
                                                 "reStructuredText.")
    parser.add_argument("--configuration", choices=sorted(CONFIGURATIONS), default="standby",
                        help="the sign-off configuration that the run used")
    parser.add_argument("--signoff", help="sign-off run folder (default: the configuration's own)")
    parser.add_argument("--config", default="",
                        help="the run's configuration file (default: the configuration's own in the project that ran)")
    parser.add_argument("--sram-lib", default=f"build/kit/{SRAM}.lib", help="the SRAM's Liberty, typical only")
    parser.add_argument("--sram-lef", default=f"build/kit/{SRAM}.lef", help="the SRAM's LEF")
    parser.add_argument("--work", default="", help="folder for the leakage sessions")
    parser.add_argument("--run", default="", help="run named in the table titles, such as 'run 08'")
    parser.add_argument("--out", default="", help="file for the tables")
    parser.add_argument("--baseline", default=str(BASELINE), help="baseline figures to compare with")
    parser.add_argument("--write-baseline", action="store_true",
                        help="write this run's figures into the baseline file as the configuration's baseline")
    args = parser.parse_args()

    configuration = args.configuration
    setting = CONFIGURATIONS[configuration]
    PROGRESS = f"{configuration} power"
    folder = Path(args.signoff or f"build/signoff/{setting['name']}")
    args.work = args.work or f"build/{configuration}_power"
    out = Path(args.out or f"build/{configuration}_power/{configuration}_power.rst")
    baseline = Path(args.baseline)
    of_run = f", {args.run}" if args.run else ""
    try:
        if args.write_baseline and not args.run:
            raise Unreadable("--write-baseline needs --run to name the baseline's layout, such as 'run 19'")
        compared = setting["baseline"]
        if args.write_baseline and compared != configuration:
            raise Unreadable(f"the {configuration} configuration is compared with the baseline's {compared} lines, "
                             "so it writes no baseline of its own")
        if not args.write_baseline:
            stored, stored_notes = read_baseline(baseline)
            if "label" not in stored_notes.get(compared, {}):
                raise Unreadable(f"{baseline} has no {compared} label line")
        run = measure(folder, setting, args)
        tables = build_tables(run, configuration)

        # Write the baseline first when asked, then read it back like any other
        if args.write_baseline:
            invocation = " ".join(["python3", "tests/records/standby_power.py"] + [shlex.quote(word)
                                                                                   for word in sys.argv[1:]])
            write_baseline(baseline, configuration, tables,
                           {"label": args.run, "command": f"{invocation} (in {Path.cwd()})",
                            "signoff": f"{folder.resolve()}, configuration {run['config']}",
                            "layout": layout_of(folder, run["report"])})
            stored, stored_notes = read_baseline(baseline)
        own = stored_notes.get(compared, {})
        label = own["label"]
        run["baseline_from"] = (f"the {CONFIGURATIONS[compared]['name']} sign-off run of {label}'s layout "
                                f"({own.get('layout', 'layout not named')})")
        if compared != configuration:
            label = f"{label} at {1e3 / CONFIGURATIONS[compared]['period_ns']:.0f} MHz"
        matched = held_to_baseline(compared, tables, stored)
        progress(f"every row matched in the baseline's {compared} figures of {label}")
        output = render(run, tables, matched, setting, of_run, label)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        progress(f"FAIL: {error}")
        return 1

    sys.stdout.write(output)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(output)
    total = {item["key"]: item["figures"] for item in tables["unit"]}[TOTAL]["total_mw"]
    progress(f"{total:.3f} mW in all; tables written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
