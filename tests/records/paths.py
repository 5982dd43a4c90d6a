#!/usr/bin/env python3
"""Worst paths and repair cells for a run record."""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

MODES = ("acquisition", "monitor", "shift")
SETUP_CORNER = "ss_100C_1v60"
HOLD_CORNER = "ff_n40C_1v95"
PATHS_PER_MODE = 5
NUMBERS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight", 9: "nine",
           10: "ten"}

# Report columns: fanout, cap, slew, delay, time, then the description
COLUMNS = ((0, 6), (6, 16), (16, 26), (26, 36), (36, 46))
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN = re.compile(r"^([v^]) (\S+) \((\S+)\)$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
EXTERNAL = re.compile(r"^(?:[v^] )?(input|output) external delay$")
STEPS = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "data arrival time", "data required time", "clock uncertainty", "clock reconvergence pessimism",
    "library setup time", "library hold time", "library recovery time", "library removal time",
    "clock gating setup time", "clock gating hold time", "max_delay", "min_delay",
    "time borrowed from endpoint", "time given to startpoint", "slack (MET)", "slack (VIOLATED)",
}
BORROWING = re.compile(r"^(\S+ nominal pulse width|clock latency difference|library setup time|CRPR difference"
                       r"|max time borrow|actual time borrow|open edge \S+ time|clock \S+ edge)\s+-?\d+\.\d+$")
WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] ")
SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")

# Cell masters of the kit, by function
KIT = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(r"^(fill|decap|tapvpwrvgnd)_")
DELAY = re.compile(r"^(dlygate|dlymetal|clkdlybuf)")
BUFFER = re.compile(r"^(buf|clkbuf)_")
INVERTER = re.compile(r"^(inv|clkinv)_")
ADDER = re.compile(r"^(fa|ha|maj3)_")

# Sign-off's reports list this many paths of each path group
REPORT_PATHS_PER_GROUP = 5


class Unreadable(Exception):
    pass


def progress(text):
    print(f"paths: {text}", file=sys.stderr, flush=True)


def short(name):
    """Drop the synthesis suffix of a register name."""
    return SUFFIX.sub("", name)


def master(name):
    return name[len(KIT):] if name.startswith(KIT) else name


# Timing reports

class TimingPath:
    def __init__(self, start, start_kind):
        self.start = start
        self.start_kind = start_kind
        self.end = ""
        self.end_kind = ""
        self.group = ""
        self.type = ""
        self.arrival_steps = []
        self.required_steps = []
        self.arrival = None
        self.required = None
        self.slack = None


def split_columns(line, where):
    """Cut a report line into its five number columns and its description."""
    values = []
    for low, high in COLUMNS:
        field = line[low:high].strip()
        if field and not NUMBER.match(field):
            raise Unreadable(f"{where}: cannot read \"{line.strip()}\"")
        values.append(float(field) if field else None)
    return values, line[46:].strip()


def read_report(path):
    """Read report_checks output in the full_clock_expanded format with slew, cap and fanout."""
    if not path.is_file():
        raise Unreadable(f"no report {path}")
    paths = []
    current = None
    section = None
    pending_kind = None
    warnings = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        text = line.strip()
        if not text or set(text) == {"-"}:
            continue
        if WARNING.match(text):
            warnings += 1
            continue
        match = re.match(r"^Startpoint: (\S+)(?: \((.*)\))?$", line)
        if match:
            if current is not None and current.slack is None:
                raise Unreadable(f"{where}: the path before this one has no slack")
            current = TimingPath(match.group(1), match.group(2) or "")
            paths.append(current)
            section = "head"
            pending_kind = "start" if match.group(2) is None else None
            continue
        if current is None:
            raise Unreadable(f"{where}: cannot read \"{text}\" ahead of the first path")
        match = re.match(r"^Endpoint: (\S+)(?: \((.*)\))?$", line)
        if match and section == "head":
            current.end = match.group(1)
            current.end_kind = match.group(2) or ""
            pending_kind = "end" if match.group(2) is None else None
            continue
        match = re.match(r"^\s+\((.*)\)$", line)
        if match and section == "head" and pending_kind:
            setattr(current, f"{pending_kind}_kind", match.group(1))
            pending_kind = None
            continue
        match = re.match(r"^Path Group: (.+)$", line)
        if match and section == "head":
            current.group = match.group(1).strip()
            continue
        match = re.match(r"^Path Type: (max|min)$", line)
        if match and section == "head":
            current.type = match.group(1)
            continue
        if re.match(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", text) and section == "head":
            if not current.end or not current.group or not current.type:
                raise Unreadable(f"{where}: path without its end point, group or type")
            section = "arrival"
            continue
        if text == "Time Borrowing Information" or BORROWING.match(text):
            if current.slack is None:
                raise Unreadable(f"{where}: time borrowing inside a path")
            continue
        if section not in ("arrival", "required", "summary"):
            raise Unreadable(f"{where}: cannot read \"{text}\"")
        values, description = split_columns(line, where)
        fanout, cap, slew, delay, time = values
        step = {"fanout": fanout, "delay": delay, "time": time, "text": description, "pin": None, "cell": None}
        match = PIN.match(description)
        if match:
            step["pin"] = match.group(2)
            step["cell"] = match.group(3)
        elif EDGE.match(description):
            step["clock"], step["edge"] = EDGE.match(description).groups()
        elif not EXTERNAL.match(description) and description not in STEPS:
            raise Unreadable(f"{where}: cannot read \"{text}\"")
        if description == "data arrival time":
            if section == "arrival":
                current.arrival = time
                section = "required"
            continue
        if description == "data required time":
            if section == "required":
                current.required = time
                section = "summary"
            continue
        if description.startswith("slack ("):
            if section != "summary" or time is None:
                raise Unreadable(f"{where}: slack before the required time")
            current.slack = time
            section = "done"
            continue
        if time is None and delay is None:
            raise Unreadable(f"{where}: no time on \"{text}\"")
        if section == "arrival":
            current.arrival_steps.append(step)
        elif section == "required":
            current.required_steps.append(step)
        else:
            raise Unreadable(f"{where}: \"{text}\" after the required time")
    if current is not None and current.slack is None:
        raise Unreadable(f"{path}: the last path has no slack, so the report is cut")
    if not paths:
        raise Unreadable(f"{path}: no path")
    return paths, warnings


# What limits a path

def is_port(kind):
    return kind.startswith("input port") or kind.startswith("output port")


def clock_of(kind):
    match = re.search(r"clock(?:ed by| gating-check end-point clocked by|) (\S+)\)?$", kind)
    if match:
        return match.group(1)
    match = re.search(r"against (?:rising|falling)-edge clock (\S+)$", kind)
    return match.group(1) if match else ""


def analyse(path, where):
    """Find the data path, its levels, the clock arrivals at both ends and the largest steps."""
    steps = path.arrival_steps
    start_port = is_port(path.start_kind)
    start_index = None
    for index, step in enumerate(steps):
        pin = step["pin"] or ""
        if start_port and pin == path.start and step["cell"] == "in":
            start_index = index
        elif not start_port and pin.startswith(path.start + "/") and step["fanout"] is not None:
            start_index = index
            break
    end_port = is_port(path.end_kind)
    end_index = None
    for index in range(len(steps) - 1, -1, -1):
        pin = steps[index]["pin"] or ""
        if (end_port and pin == path.end) or (not end_port and pin.startswith(path.end + "/")):
            end_index = index
            break
    if start_index is None or end_index is None or end_index < start_index:
        raise Unreadable(f"{where}: cannot find the data path from {path.start} to {path.end}")
    launch_edge = next((step for step in steps if "edge" in step), None)
    launch_time = steps[start_index - 1]["time"] if start_index > 0 else 0.0
    launch_latency = None
    if launch_edge is not None and start_index > 0:
        clock_pin = steps[start_index - 1]
        if EXTERNAL.match(clock_pin["text"]):
            clock_pin = steps[start_index - 2] if start_index > 1 else None
        if clock_pin is not None and clock_pin["pin"]:
            launch_latency = clock_pin["time"] - launch_edge["time"]
    capture_edge = next((step for step in path.required_steps if "edge" in step), None)
    capture_latency = None
    if capture_edge is not None and not end_port:
        for step in path.required_steps:
            if (step["pin"] or "").startswith(path.end + "/"):
                capture_latency = step["time"] - capture_edge["time"]
    data = steps[start_index:end_index + 1]
    cells = [step for step in data[1:] if step["fanout"] is not None and step["cell"] not in ("in", "out")]
    if end_port:
        cells = [step for step in data[1:-1] if step["fanout"] is not None]
    buffers = [step for step in cells if BUFFER.match(master(step["cell"])) or INVERTER.match(master(step["cell"]))]
    delays = [step for step in cells if DELAY.match(master(step["cell"]))]
    adders = [step for step in cells if ADDER.match(master(step["cell"]))]
    launch_step = data[0]
    largest = sorted((step for step in data if step["delay"] is not None and step["fanout"] is not None),
                     key=lambda step: -step["delay"])
    external = next((step["delay"] for step in steps + path.required_steps if EXTERNAL.match(step["text"])), None)
    bound = next((step["delay"] for step in path.required_steps if step["text"] in ("max_delay", "min_delay")), None)
    return {
        "levels": len(cells), "buffers": len(buffers), "delay_cells": len(delays), "adders": len(adders),
        "data_delay": path.arrival - launch_time, "launch_step": launch_step, "largest": largest,
        "launch_latency": launch_latency, "capture_latency": capture_latency,
        "launch_clock": launch_edge["clock"] if launch_edge else clock_of(path.start_kind),
        "launch_edge": launch_edge["edge"] if launch_edge else "",
        "capture_clock": capture_edge["clock"] if capture_edge else clock_of(path.end_kind),
        "capture_edge": capture_edge["edge"] if capture_edge else "",
        "external": external, "bound": bound,
        "end_pin": steps[end_index]["pin"].rsplit("/", 1)[-1] if not end_port else "",
        "start_pin": launch_step["pin"].rsplit("/", 1)[-1] if not start_port else "",
        "end_cell": master(steps[end_index]["cell"] or ""), "start_cell": master(launch_step["cell"] or ""),
    }


def step_name(step):
    cell = master(step["cell"])
    if "sram" in cell:
        return f"SRAM {step['pin'].rsplit('/', 1)[-1]}"
    return cell


def largest_text(facts, count=1):
    named = [f"{step_name(step)} {step['delay']:.2f} ns" for step in facts["largest"][:count]]
    if not named:
        return "no cell on the path"
    return ("largest steps " if len(named) > 1 else "largest step ") + ", ".join(named)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def limit_setup(path, facts):
    """Name what limits a setup-side path, from its kinds of ends and its largest steps."""
    data = f"{facts['data_delay']:.2f} ns data path"
    if path.group == "asynchronous":
        return f"reset recovery at {facts['end_pin']}, {data}, {largest_text(facts)}"
    if "gating-check" in path.end_kind:
        return f"clock gating check at {facts['end_pin']} of {facts['end_cell']}, {data}"
    if path.group == "path delay":
        bound = f"set_max_delay {facts['bound']:g} ns" if facts["bound"] is not None else "a path delay"
        if is_port(path.start_kind) and not facts["launch_clock"]:
            kind = "asynchronous reset input" if facts["end_pin"] in ("RESET_B", "SET_B") else "asynchronous input"
            return f"{kind} to {facts['capture_clock']} under {bound}, {data}, {largest_text(facts)}"
        source = f"port on {facts['launch_clock']}" if is_port(path.start_kind) else facts["launch_clock"]
        return (f"crossing from {source} to {facts['capture_clock']} under {bound}, {data}, "
                f"{largest_text(facts)}")
    if is_port(path.start_kind):
        return (f"input port budget, {facts['external']:g} ns input delay, {data}, {largest_text(facts)}")
    if is_port(path.end_kind):
        return (f"output port budget, {facts['external']:g} ns output delay, {data}, {largest_text(facts)}")
    if "sram" in facts["start_cell"]:
        edge = "falling" if facts["launch_edge"] == "fall" else "rising"
        return (f"SRAM read from the {edge} edge, {facts['launch_step']['delay']:.2f} ns to "
                f"{facts['start_pin']}, {data}")
    if "sram" in facts["end_cell"]:
        return f"SRAM input setup at {facts['end_pin']}, {data}, {largest_text(facts)}"
    if "latch" in path.end_kind:
        return f"scan lockup latch, {data}"
    if facts["end_pin"] in ("SCD", "SCE"):
        return f"scan path into {facts['end_pin']}, {data}, {largest_text(facts)}"
    if facts["launch_clock"] != facts["capture_clock"]:
        return (f"crossing {facts['launch_clock']} to {facts['capture_clock']}, {data}, {largest_text(facts)}")
    if facts["launch_edge"] != facts["capture_edge"]:
        return f"half-cycle path, {data}, {largest_text(facts)}"
    if facts["adders"] >= 4:
        return (f"register-to-register logic through {facts['adders']} adder cells, {data}, "
                f"{largest_text(facts, 2)}")
    return f"register-to-register logic, {data}, {largest_text(facts, 2)}"


def skew_of(facts):
    if facts["launch_latency"] is None or facts["capture_latency"] is None:
        return None
    return facts["capture_latency"] - facts["launch_latency"]


def limit_hold(path, facts):
    """Name what limits a hold-side path."""
    data = f"{facts['data_delay']:.2f} ns data path"
    if facts["delay_cells"]:
        data += f" with {plural(facts['delay_cells'], 'delay cell')}"
    skew = skew_of(facts)
    skew_text = f", clock skew {skew:+.2f} ns" if skew is not None else ""
    if path.group == "asynchronous":
        return f"reset removal at {facts['end_pin']}, {data}{skew_text}"
    if path.group == "path delay":
        return f"minimum path delay, {data}"
    if is_port(path.start_kind):
        reference = f", end clock {skew:+.2f} ns from the port's reference" if skew is not None else ""
        return f"input port hold, {facts['external']:g} ns minimum input delay, {data}{reference}"
    if is_port(path.end_kind):
        return f"output port hold, {facts['external']:g} ns minimum output delay, {data}"
    trees = ""
    if facts["launch_clock"] != facts["capture_clock"]:
        trees = f" from the {facts['launch_clock']} tree to the {facts['capture_clock']} tree"
    wire = ", direct wire" if facts["levels"] == 0 else ""
    if facts["end_pin"] in ("SCD", "SCE"):
        kind = "scan enable" if facts["end_pin"] == "SCE" else "scan shift"
        return f"{kind} path{trees}{wire}, {data}{skew_text}"
    if skew is not None and skew > 0:
        return f"hold against clock skew {skew:+.2f} ns{trees}{wire}, {data}"
    return f"hold time of the end register{trees}{wire}, {data}{skew_text}"


def point(name, pin, plain_pins):
    text = f"``{short(name)}``"
    if pin and pin not in plain_pins:
        text = f"``{short(name)}/{pin}``"
    return text


def worst_ends(paths, count, report):
    """Keep the worst path of each end, and make sure that no unlisted path could be worse."""
    groups = defaultdict(list)
    for path in paths:
        groups[path.group].append(path.slack)
    selected = []
    ends = set()
    for path in sorted(paths, key=lambda path: path.slack):
        if path.end not in ends:
            ends.add(path.end)
            selected.append(path)
    selected = selected[:count]
    for group, slacks in groups.items():
        if len(slacks) < REPORT_PATHS_PER_GROUP:
            continue
        if len(selected) < count or max(slacks) < selected[-1].slack:
            raise Unreadable(f"{report}: group {group} lists {len(slacks)} paths down to {max(slacks):+.4f} ns, "
                             f"so its unlisted paths could be among the {count} worst ends")
    return selected


def worst_paths(signoff, corner, side, count):
    """Read each mode's report at one corner and keep its worst paths."""
    rows = []
    worst = {}
    for mode in MODES:
        report = signoff / "timing" / mode / corner / f"{side}.rpt"
        paths, warnings = read_report(report)
        progress(f"{report}: {len(paths)} paths, {warnings} timer warnings")
        expected = "max" if side == "setup" else "min"
        for path in paths:
            if path.type != expected:
                raise Unreadable(f"{report}: a {path.type} path in the {side} report")
        selected = worst_ends(paths, count, report)
        worst[mode] = selected[0].slack
        for path in selected:
            facts = analyse(path, str(report))
            limit = limit_setup(path, facts) if side == "setup" else limit_hold(path, facts)
            levels = str(facts["levels"])
            parts = []
            if facts["buffers"]:
                parts.append(plural(facts["buffers"], "buffer"))
            if facts["delay_cells"]:
                parts.append(plural(facts["delay_cells"], "delay cell"))
            if parts:
                levels += f" ({', '.join(parts)})"
            rows.append([mode, point(path.start, facts["start_pin"], ("Q", "Q_N", "")),
                         point(path.end, facts["end_pin"], ("D", "")), levels, f"{path.slack:+.3f}", limit])
    return rows, worst


def check_figures(signoff, corner, side, worst):
    """Hold the worst slacks read against the sign-off run's own figures."""
    report = signoff / "report.json"
    figures = json.loads(report.read_text()).get("figures", {})
    for mode, slack in worst.items():
        key = f"{side}_slack_{mode}_{corner}_ns"
        if key not in figures:
            raise Unreadable(f"{report}: no figure {key}")
        if abs(figures[key] - slack) > 0.0006:
            raise Unreadable(f"{report}: {key} is {figures[key]:.4f}, and the report's worst path {slack:.4f}")
        progress(f"{mode} {side} at {corner}: worst {slack:+.4f} ns, as in {report.name}")


def read_derates(signoff, corners):
    """Read the derates that sign-off's sessions held, from their constraints as read."""
    derates = defaultdict(dict)
    for mode in MODES:
        for corner in corners:
            constraints = signoff / "timing" / mode / corner / "effective.sdc"
            if not constraints.is_file():
                raise Unreadable(f"no {constraints}")
            for line in constraints.read_text().splitlines():
                if not line.startswith("set_timing_derate"):
                    continue
                match = re.match(r"^set_timing_derate((?: -\w+)*) (\d+\.\d+)(?: \[get_lib_cells \{\S+/(\S+)\}\])?$",
                                 line)
                if not match:
                    raise Unreadable(f"{constraints}: cannot read \"{line}\"")
                flags, value, cell = match.groups()
                scope = cell or ("every cell" if "-cell_delay" in flags else
                                 "every net" if "-net_delay" in flags else "every cell and net")
                edge = "early" if "-early" in flags else "late"
                derates[scope][edge] = float(value)
    if not derates:
        return "no derate"
    parts = []
    for scope, values in derates.items():
        factors = " and ".join(f"{edge} {values[edge]:g}" for edge in ("early", "late") if edge in values)
        parts.append(f"{factors} on {scope}")
    return ", ".join(parts)


def check_layout(signoff, layout):
    """Find the layout's DEF among the sign-off run's inputs by its hash."""
    report = signoff / "report.json"
    if not report.is_file():
        raise Unreadable(f"no {report}")
    inputs = json.loads(report.read_text()).get("inputs", {})
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    timed = [name for name, value in inputs.items() if name.endswith(".def")]
    if not timed:
        raise Unreadable(f"{report}: no DEF among the run's inputs")
    if not any(inputs[name] == digest for name in timed):
        raise Unreadable(f"{report}: the run timed {', '.join(timed)}, whose hash differs from {layout}")
    progress(f"{layout} is the layout that {signoff} timed")


# Cells of the repair

def read_def_cells(path):
    """Read each component's master and placement from a DEF."""
    if not path.is_file():
        raise Unreadable(f"no DEF {path}")
    cells = {}
    declared = None
    inside = False
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                if len(words) < 3:
                    raise Unreadable(f"{path}:{number}: cannot read \"{line.strip()}\"")
                cells[words[1].replace("\\", "")] = (words[2], " ".join(words[3:]))
    if declared is None or declared != len(cells):
        raise Unreadable(f"{path}: declares {declared} components and holds {len(cells)}")
    return cells


def read_netlist_cells(path):
    if not path.is_file():
        raise Unreadable(f"no netlist {path}")
    instance = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\(")
    cells = {}
    with path.open() as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def read_layout(prefix):
    """Read a layout's DEF and netlist, which must hold the same cells."""
    placed = read_def_cells(Path(f"{prefix}.def"))
    netlist = read_netlist_cells(Path(f"{prefix}.v"))
    differing = [name for name in netlist if placed.get(name, ("",))[0] != netlist[name]]
    missing = [name for name in placed if name not in netlist]
    if differing or missing:
        example = (differing + missing)[0]
        raise Unreadable(f"{prefix}.def and {prefix}.v differ in {len(differing) + len(missing)} cells, "
                         f"such as {example}")
    progress(f"{prefix}: {len(placed)} cells in the DEF and the netlist")
    return placed


def kind_of(cell):
    name = master(cell)
    if PHYSICAL.match(name):
        return "fill, decap and tap"
    if DELAY.match(name):
        return "delay cells"
    if BUFFER.match(name):
        return "buffers"
    if INVERTER.match(name):
        return "inverters"
    if name.startswith("diode_"):
        return "antenna diodes"
    if "sram" in name:
        return "SRAM"
    return "logic"


def stem(name):
    return re.sub(r"\d+", "", name) or name


def repair_cells(before, after):
    """Count the cells that the repair added, removed, resized and moved."""
    added = defaultdict(Counter)
    removed = defaultdict(Counter)
    resized = defaultdict(list)
    moved = Counter()
    physical = Counter()
    for name, (cell, place) in after.items():
        if name not in before:
            if kind_of(cell) == "fill, decap and tap":
                physical["added"] += 1
            else:
                added[(kind_of(cell), master(cell))][stem(name)] += 1
        elif before[name][0] != cell:
            if kind_of(cell) == "fill, decap and tap" and kind_of(before[name][0]) == "fill, decap and tap":
                physical["resized"] += 1
            else:
                resized[(master(before[name][0]), master(cell))].append(name)
        elif before[name][1] != place:
            moved[kind_of(cell)] += 1
    for name, (cell, _) in before.items():
        if name not in after:
            if kind_of(cell) == "fill, decap and tap":
                physical["removed"] += 1
            else:
                removed[(kind_of(cell), master(cell))][stem(name)] += 1
    return added, removed, resized, moved, physical


def names_text(stems):
    return ", ".join(f"``{name}*`` {count}" for name, count in stems.most_common())


def cell_rows(before, after):
    added, removed, resized, moved, physical = repair_cells(before, after)
    rows = []
    for key in sorted(set(added) | set(removed)):
        kind, cell = key
        count_added = sum(added[key].values())
        count_removed = sum(removed[key].values())
        names = names_text(added[key] + removed[key])
        rows.append([kind, f"``{cell}``", str(count_added), str(count_removed), names])
    for (old, new), names in sorted(resized.items()):
        shown = ", ".join(f"``{short(name)}``" for name in sorted(names)[:3])
        more = f" and {len(names) - 3} more" if len(names) > 3 else ""
        rows.append(["resized", f"``{old}`` to ``{new}``", str(len(names)), "", shown + more])
    for kind, count in sorted(moved.items()):
        rows.append([f"moved ({kind})", "same master", str(count), "", "legalized beside the new cells"])
    rows.append(["fill, decap and tap", "filler masters", str(physical["added"]), str(physical["removed"]),
                 f"{physical['resized']} changed size, refilled around the new cells"])
    logic_before = sum(1 for cell, _ in before.values() if kind_of(cell) != "fill, decap and tap")
    logic_after = sum(1 for cell, _ in after.values() if kind_of(cell) != "fill, decap and tap")
    return rows, logic_before, logic_after


# reStructuredText

def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the worst paths and the repair's cells as reStructuredText.")
    parser.add_argument("--signoff", default="build/signoff/panpipe_acq", help="sign-off run folder")
    parser.add_argument("--before", default="build/flow/final", help="routed layout before repair, without .def/.v")
    parser.add_argument("--after", default="build/flow/eco", help="repaired layout that sign-off timed")
    parser.add_argument("--run", default="", help="run named in the table titles, such as 'run 08'")
    parser.add_argument("--count", type=int, default=PATHS_PER_MODE, help="paths of each mode")
    parser.add_argument("--out", default="", help="file for the tables (default: standard output)")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    of_run = f" ({args.run})" if args.run else ""
    count = NUMBERS.get(args.count, str(args.count))
    try:
        # Check that the run timed this layout, then read its worst paths
        check_layout(signoff, Path(f"{args.after}.def"))
        setup_rows, setup_worst = worst_paths(signoff, SETUP_CORNER, "setup", args.count)
        check_figures(signoff, SETUP_CORNER, "setup", setup_worst)
        hold_rows, hold_worst = worst_paths(signoff, HOLD_CORNER, "hold", args.count)
        check_figures(signoff, HOLD_CORNER, "hold", hold_worst)
        derates = read_derates(signoff, (SETUP_CORNER, HOLD_CORNER))

        # Compare the cells of the two layouts
        before = read_layout(args.before)
        after = read_layout(args.after)
        cells, logic_before, logic_after = cell_rows(before, after)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        progress(f"FAIL: {error}")
        return 1

    # Write the tables
    header = ["Mode", "Start point", "End point", "Levels", "Slack (ns)", "Limited by"]
    widths = [10, 28, 28, 8, 8, 30]
    text = [
        list_table(f"Setup at {SETUP_CORNER}, the {count} worst paths of each mode{of_run}",
                   header, setup_rows, widths),
        "",
        list_table(f"Hold at {HOLD_CORNER}, the {count} worst paths of each mode{of_run}",
                   header, hold_rows, widths),
        "",
        list_table(f"Cells of the repair stage{of_run}, {logic_before:,} before and {logic_after:,} after, "
                   f"fill, decap and tap cells aside", ["Kind", "Cell", "Added", "Removed", "Instance names"],
                   cells, [14, 24, 8, 8, 46]),
        "",
        "The paths and slacks are those of the sign-off run's own timing reports, so they were timed as "
        f"sign-off times each mode: the committed constraints with their derates ({derates}), every clock "
        "propagated and sign-off's extracted parasitics of the corner. Those reports "
        f"give {NUMBERS.get(REPORT_PATHS_PER_GROUP, REPORT_PATHS_PER_GROUP)} paths of each path group, and each table lists the worst path of each end "
        "over all the groups of a mode. Where a group's listed paths could hide a worse end, the script stops "
        "with an error rather than print a shorter list. A level is one cell on the data path after the start "
        "point, buffers and delay cells included. Register names are given without the synthesis suffix (such "
        "as ``$_DFF_P_``), and the pin is given where it is not ``D`` or ``Q``. The limiting kind is the script's "
        "reading of the path (the kinds of its two ends, its path group, its clocks and its largest delay steps), "
        "not a figure of the timer. The cells are compared by instance name between the two DEF files, and "
        "each DEF holds the same cells as its netlist.",
    ]
    output = "\n".join(text) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(output)
        progress(f"wrote {args.out}")
    else:
        sys.stdout.write(output)
    progress(f"{len(setup_rows)} setup paths, {len(hold_rows)} hold paths, {len(cells)} cell rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
