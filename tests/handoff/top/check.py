#!/usr/bin/env python3
"""Routed test top of the hand-off views."""

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE.parent))
from run import OPTIMISTIC_NS, compare_paths, layout_from_tools, read_lef, read_paths  # noqa: E402
from grades import FUNCTIONAL_MODES as MODES, GRADES, chosen  # noqa: E402
from constraints import top_constraints  # noqa: E402
from netlist import write_netlist  # noqa: E402

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
SIDES = ("flat", "model")
STAGES = ("floorplan", "place", "cts", "route")
BOUND_PORTS = ("dem_slow_ack", "core_rst_n")
KEEPOUT_FRACTION, SITE_WIDTH = 0.2, 0.46
PLL_CLEARANCE_UM = 10.0
STAGE_SECONDS = 3600
SESSION_SECONDS = 1800
# Warnings that every top session gives: clocks of unrelated periods, whose crossings the bounds
# and the block's own exceptions time
BENIGN = ("No common period",)

failures = []


def item(name, good, detail=""):
    print(f"test top: {'PASS' if good else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)
    if not good:
        failures.append(name)


def note(text):
    print(f"test top: {text}", flush=True)


def run(command, environment, log, seconds):
    """Run one tool session, keep its log and return its exit status and output."""
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **environment), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=seconds)
        status, text = result.returncode, result.stdout
    except OSError as error:
        status, text = -1, f"cannot start {command[0]}: {error}\n"
    except subprocess.TimeoutExpired:
        status, text = -2, f"timed out after {seconds} s\n"
    Path(log).write_text(text)
    return status, text, time.time() - start


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(Path(path).read_bytes() if Path(path).is_file() else b"missing")
    return hasher.hexdigest()


# Budget

def read_budget(path, grades):
    """Return each grade's pin skew windows and the bounds' SDC lines, or None with the reason."""
    if not path.is_file():
        return None, f"{path} is missing"
    try:
        budget = json.loads(path.read_text())
        found = {}
        for grade in grades:
            figures = budget["grades"][grade.key]
            windows = {corner: (float(figures["pin_skew_ns"][corner]["min"]), float(figures["pin_skew_ns"][corner]["max"]))
                       for corner in CORNERS}
            bounds = {port: [str(line) for line in figures["bounds"][port]["sdc"]] for port in BOUND_PORTS}
            found[grade.key] = (windows, bounds)
    except (ValueError, KeyError, TypeError) as error:
        return None, f"{path} unreadable: {error!r}"
    return found, ""


def layout_targets(budgets):
    """Return the middle of the windows' overlap at each corner, where the one layout serves every grade."""
    targets = {}
    for corner in CORNERS:
        low = max(windows[corner][0] for windows, _ in budgets.values())
        high = min(windows[corner][1] for windows, _ in budgets.values())
        targets[corner] = ((low + high) / 2, low, high)
    return targets


# PLL stand-in in the keep-out

def check_keepout(abstract, pll_abstract):
    """Hold the stand-in, centred in the keep-out, clear of every shape of the block's abstract."""
    size, pins, blockages = read_lef(abstract)
    width, height = size
    pll_size = read_lef(pll_abstract)[0][0]
    side = round(KEEPOUT_FRACTION * width / SITE_WIDTH) * SITE_WIDTH
    margin = (side - pll_size) / 2
    box = (width - side + margin, height - side + margin, width - margin, height - margin)
    shapes = list(blockages) + [shape for pin in pins.values() for shape in pin["shapes"]]
    nearest, where = math.inf, ""
    for layer, (x1, y1, x2, y2) in shapes:
        dx = max(x1 - box[2], box[0] - x2, 0.0)
        dy = max(y1 - box[3], box[1] - y2, 0.0)
        gap = math.hypot(dx, dy)
        if gap < nearest:
            nearest, where = gap, f"{layer} ({x1}, {y1}) to ({x2}, {y2})"
    item(f"PLL stand-in at least {PLL_CLEARANCE_UM:.0f} um from every shape of the block", nearest >= PLL_CLEARANCE_UM,
         f"{pll_size:.0f} um square centred in the {side:.2f} um keep-out, nearest shape {nearest:.2f} um away "
         f"({where})")
    return nearest


# Layout

def run_layout(layout, environment, work, inputs, sdc):
    """Run each stage whose inputs changed since its last run, and every stage after it."""
    scripts = [HERE / "settings.tcl", ROOT / "flow" / "settings.tcl"]
    previous = None
    changed = False
    for stage in STAGES:
        stage_inputs = [HERE / f"{stage}.tcl"] + scripts + (inputs if stage == "floorplan" else [previous, sdc])
        key = digest(stage_inputs, " ".join(environment.get(name, "") for name in
                                            ("TOP_LAYOUT_VIEW", "TOP_PIN_SKEW_TARGET_SS", "TOP_PIN_SKEW_TARGET_FF")))
        hash_file = work / f"{stage}.hash"
        output = work / f"{stage}.odb"
        if not changed and output.is_file() and hash_file.is_file() and hash_file.read_text() == key:
            note(f"{stage}: inputs unchanged, kept {output.name}")
            previous = output
            continue
        changed = True
        hash_file.unlink(missing_ok=True)
        note(f"{stage}: running")
        status, text, seconds = run(layout + [str(HERE / f"{stage}.tcl")], environment, work / f"{stage}.log",
                                    STAGE_SECONDS)
        errors = [line for line in text.splitlines() if re.search(r"\bError\b|\[ERROR", line)]
        good = status == 0 and output.is_file() and not errors
        item(f"layout stage {stage}", good, f"exit {status}, {seconds:.0f} s" + (f", {errors[0].strip()}" if errors else ""))
        if not good:
            return False
        hash_file.write_text(key)
        previous = output
    return True


def global_overflow(text):
    """Return the total overflow of each final congestion table of the global router."""
    totals = []
    for table in re.findall(r"Final congestion report:(.*?)\n\s*\n", text, re.DOTALL):
        found = re.search(r"^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", table, re.MULTILINE)
        totals.append(int(found.group(3)) if found else None)
    return totals


def open_nets(spef):
    """Return the nets of an extracted SPEF whose pins the resistors don't join, and the net count."""
    opens, count = [], 0
    for body in re.split(r"^\*D_NET ", spef.read_text(), flags=re.MULTILINE)[1:]:
        name = body.split()[0]
        connections = re.search(r"^\*CONN\n(.*?)^\*(?:CAP|RES|END)", body, re.MULTILINE | re.DOTALL)
        pins = [line.split()[1] for line in (connections.group(1).splitlines() if connections else [])
                if line.startswith(("*I", "*P"))]
        resistors = re.search(r"^\*RES\n(.*?)^\*END", body, re.MULTILINE | re.DOTALL)
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node
        for line in (resistors.group(1).splitlines() if resistors else []):
            words = line.split()
            if len(words) >= 3:
                parent[find(words[1])] = find(words[2])
        count += 1
        if len(pins) > 1 and len({find(pin) for pin in pins}) > 1:
            opens.append(name)
    return opens, count


def check_layout(work, abstract):
    print("test top: routing results", flush=True)
    route = (work / "route.log").read_text() if (work / "route.log").is_file() else ""
    floorplan = (work / "floorplan.log").read_text() if (work / "floorplan.log").is_file() else ""
    figures = {}

    # Join the block's supply pins
    size, pins, _ = read_lef(abstract)
    width = size[0]
    edge_pins = {(box[1], box[0] < 0.01) for name in ("VDD", "VSS") for layer, box in pins.get(name, {"shapes": []})["shapes"]
                 if layer == "met5" and (box[0] < 0.01 or box[2] > width - 0.01)}
    joined = re.search(r"top: (\d+) met5 straps run into the block's supply pins", floorplan)
    figures["straps_joined"] = int(joined.group(1)) if joined else None
    item("met5 straps into every supply pin at the block's west and east edges",
         joined is not None and int(joined.group(1)) == len(edge_pins) > 0,
         f"{joined.group(1) if joined else 'no'} straps joined, {len(edge_pins)} edge pins in the abstract")

    # Global and detailed routing
    totals = global_overflow(route)
    figures["overflow"] = totals
    item("global routing without overflow", bool(totals) and all(total == 0 for total in totals),
         f"total overflow {totals} in {len(totals)} global routes")
    drc = work / "reports" / "route_drc.rpt"
    violations = len(re.findall(r"^violation type:", drc.read_text(), re.MULTILINE)) if drc.is_file() else None
    figures["router_violations"] = violations
    item("detailed routing without violations", violations == 0,
         f"{violations} in {drc.name}" if violations is not None else f"{drc} missing")
    antennas = re.findall(r"Found (\d+) net violations", route)
    figures["antenna_nets"] = int(antennas[-1]) if antennas else None
    item("antenna check", bool(antennas) and int(antennas[-1]) == 0,
         f"{antennas[-1]} nets over the limit" if antennas else "no antenna report")

    # Look for open nets in the extracted wires
    spef = work / f"top_{CORNERS[0]}.spef"
    if spef.is_file():
        opens, count = open_nets(spef)
        figures["open_nets"] = len(opens)
        item("no open net in the extracted wires", count > 0 and not opens,
             f"{count} nets, {len(opens)} with pins apart {opens[:4]}")
    else:
        item("no open net in the extracted wires", False, f"{spef} missing")
    return figures


# Timing

def ground_port_couplings(source, target):
    """Copy the block's SPEF with each port net's coupling capacitors put to ground at the net's node.

    Read under the block's instance, the timer drops the coupling capacitors of the nets that end in
    the block's ports (0.023 of 0.058 pF on dem_tmcc_info[101]), while it keeps those of every other
    net. The block alone, at sign-off and in its timing models, counts each at full value to ground."""
    lines = source.read_text().splitlines()
    out, index, nets, moved = [], 0, 0, 0
    while index < len(lines):
        line = lines[index]
        out.append(line)
        index += 1
        if not line.startswith("*D_NET "):
            continue
        name = line.split()[1]
        body = []
        while index < len(lines) and not lines[index].startswith("*END"):
            body.append(lines[index])
            index += 1
        connections = body[1:body.index("*CAP")] if "*CAP" in body else []
        ports = [words[1] for words in (entry.split() for entry in connections) if words and words[0] == "*P"]
        own = set(ports) | {words[1] for words in (entry.split() for entry in connections)
                            if words and words[0] == "*I"}
        in_cap = False
        for entry in body:
            words = entry.split()
            if entry.startswith("*"):
                in_cap = entry.startswith("*CAP")
            elif ports and in_cap and len(words) == 4:
                nodes = [node for node in words[1:3] if node in own or node.startswith(name + ":")]
                if len(nodes) != 1:
                    raise ValueError(f"{source.name}: net {name}: coupling {entry.strip()} has no single node of its own")
                entry = f"{words[0]} {nodes[0]} {words[3]}"
                moved += 1
            out.append(entry)
        nets += bool(ports)
    target.write_text("\n".join(out) + "\n")
    return nets, moved


def timing_sessions(work, environment, sdc_files, grades):
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for grade in grades:
            for side in SIDES:
                for mode in MODES:
                    view = grade.view(mode)
                    for corner in CORNERS:
                        session = dict(environment, TOP_SIDE=side, TOP_VIEW=view, TOP_CORNER=corner,
                                       TOP_TIMING_SDC=str(sdc_files[(grade.key, mode, side)]))
                        command = ["sta", "-no_init", "-no_splash", "-exit", str(HERE / "timing.tcl")]
                        jobs[(grade.key, mode, corner, side)] = pool.submit(
                            run, command, session, work / f"timing_{view}_{corner}_{side}.log", SESSION_SECONDS)
        results = {}
        for key, job in jobs.items():
            status, text, seconds = job.result()
            note(f"timing session {GRADES[key[0]].view(key[1])} {' '.join(key[2:])} finished in {seconds:.0f} s")
            results[key] = (status, text)
    return results


def check_timing(results, budgets, work, grades):
    figures = {}
    for grade in grades:
        print(f"test top: timing of both functional modes at the {grade.name} (clk_pll {grade.pll_period:g} ns), "
              "with the block's model and flat", flush=True)
        windows = budgets[grade.key][0]
        pessimistic_limit = grade.pessimistic_ns
        for mode in MODES:
            view = grade.view(mode)
            master = "clk_pll" if mode == "acquisition" else "clk_ref"
            for corner in CORNERS:
                paths = {}
                entry = figures.setdefault(f"{grade.key} {mode} {corner}", {})
                for side in SIDES:
                    status, text = results[(grade.key, mode, corner, side)]
                    complaints = [line for line in text.splitlines() if re.match(r"\s*(Warning|Error)", line)
                                  and not any(benign in line for benign in BENIGN)]
                    setup = re.search(r"^timing: worst setup (\S+)", text, re.MULTILINE)
                    hold = re.search(r"^timing: worst hold (\S+)", text, re.MULTILINE)
                    done = status == 0 and "timing: done" in text and setup and hold
                    slacks = (float(setup.group(1)), float(hold.group(1))) if setup and hold else (None, None)
                    entry[f"{side}_setup_ns"], entry[f"{side}_hold_ns"] = slacks
                    item(f"{side} timing, {view} at {corner}",
                         bool(done) and not complaints and slacks[0] >= 0 and slacks[1] >= 0,
                         f"exit {status}, " + (f"setup {slacks[0]:+.3f} ns, hold {slacks[1]:+.3f} ns" if done else
                                               "no slack reported") + (f", {complaints[0].strip()}" if complaints else ""))
                    paths[side] = read_paths(text)

                    # Keep the worst paths through the block's pins apart from the block's own paths
                    pin_slacks = {delay: [slack for (_, kind), found in paths[side].items() if kind == delay
                                          for slack, _, _ in found] for delay in ("max", "min")}
                    entry[f"{side}_pins_setup_ns"] = min(pin_slacks["max"], default=None)
                    entry[f"{side}_pins_hold_ns"] = min(pin_slacks["min"], default=None)
                    if side == "model":
                        arrivals = dict(((kind, name, edge), float(value)) for kind, name, edge, value in
                                        re.findall(r"^arrival: (pin) (\S+) (rise) (\S+)$", text, re.MULTILINE))
                        ranges = {clock: (float(low), float(high)) for clock, low, high in
                                  re.findall(r"^arrival: registers (\S+) (\S+) (\S+)$", text, re.MULTILINE)}
                        entry["pin_arrival_ns"] = {name: value for (_, name, _), value in arrivals.items()}
                        entry["register_arrival_ns"] = ranges
                if None not in (entry["flat_pins_setup_ns"], entry["flat_pins_hold_ns"]):
                    note(f"{view} at {corner}: worst flat paths through the block's pins, setup "
                         f"{entry['flat_pins_setup_ns']:+.3f} ns and hold {entry['flat_pins_hold_ns']:+.3f} ns")

                # Compare the model with the flat block at each block pin, but for the bounded ports
                for side in SIDES:
                    paths[side] = {key: value for key, value in paths[side].items() if key[0] not in BOUND_PORTS}
                rows, missing, apart = compare_paths(paths["flat"], paths["model"], master)
                with open(work / f"compare_{view}_{corner}.txt", "w") as out:
                    out.write("difference_ns port check flat_slack_ns\n")
                    for difference, port, check, slack in sorted(rows, key=lambda row: -abs(row[0])):
                        out.write(f"{difference:+.4f} {port} {check} {slack:.4f}\n")
                optimistic = max(rows, default=(0.0, "", "", 0.0))
                pessimistic = min(rows, default=(0.0, "", "", 0.0))
                entry["port_checks"] = len(rows)
                entry["model_minus_flat_ns"] = (pessimistic[0], optimistic[0])
                entry["largest_port_difference"] = max((pessimistic, optimistic), key=lambda row: abs(row[0]))[:3]
                item(f"port checks of {view} at {corner} on both sides", bool(rows) and not missing,
                     f"{len(rows)} compared, {', '.join(BOUND_PORTS)} left out as bounded by the top"
                     + (f", {len(apart)} more across clocks {apart[:4]}" if apart else "")
                     + (f", {len(missing)} on one side only {missing[:3]}" if missing else ""))
                item(f"model against flat at the block's pins, {view} at {corner}, within +{OPTIMISTIC_NS * 1000:.0f}/-"
                     f"{pessimistic_limit * 1000:g} ps", bool(rows) and optimistic[0] <= OPTIMISTIC_NS
                     and pessimistic[0] >= -pessimistic_limit,
                     f"model slack minus flat slack from {pessimistic[0] * 1000:+.1f} ps ({pessimistic[1]} {pessimistic[2]}) "
                     f"to {optimistic[0] * 1000:+.1f} ps ({optimistic[1]} {optimistic[2]})")

                # Hold the clk_cfg edge to the clk_pll edge at the block's pins
                if mode == "acquisition":
                    arrival = entry.get("pin_arrival_ns", {})
                    skew = arrival["clk_cfg"] - arrival["clk_pll"] if {"clk_cfg", "clk_pll"} <= set(arrival) else None
                    entry["pin_skew_ns"] = skew
                    window = windows.get(corner) if windows else None
                    item(f"clk_cfg against clk_pll at the block's pins, {grade.name} at {corner}",
                         skew is not None and window is not None and window[0] <= skew <= window[1],
                         (f"{skew:+.3f} ns" if skew is not None else "no arrival reported")
                         + (f" in a budget of {window[0]:+.3f} to {window[1]:+.3f} ns" if window else ", no budget"))
    return figures


def write_summary(work, figures, layout_figures):
    summary = {"layout": layout_figures, "timing": figures, "failed": failures}
    (work / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    lines = ["grade mode        corner        model setup/hold (ns)  flat setup/hold (ns)  flat at the pins (ns)  "
             "model-flat (ps)  pin skew (ns)"]
    for key, entry in figures.items():
        grade, mode, corner = key.split()
        low, high = entry.get("model_minus_flat_ns", (0.0, 0.0))
        skew = entry.get("pin_skew_ns")

        def pair(side):
            setup, hold = entry.get(f"{side}_setup_ns"), entry.get(f"{side}_hold_ns")
            return f"{setup:+.3f} / {hold:+.3f}" if setup is not None and hold is not None else "missing"
        lines.append(f"{grade:5} {mode:11} {corner:13} {pair('model'):22} {pair('flat'):21} {pair('flat_pins'):21} "
                     f"{low * 1000:+6.1f} to {high * 1000:+5.1f}  {f'{skew:+.3f}' if skew is not None else '-':>8}")
    for key, entry in figures.items():
        if "register_arrival_ns" in entry:
            pins = ", ".join(f"{name} {value:.3f}" for name, value in sorted(entry.get("pin_arrival_ns", {}).items()))
            registers = ", ".join(f"{clock} {low:.3f} to {high:.3f}" for clock, (low, high)
                                  in sorted(entry["register_arrival_ns"].items()))
            lines.append(f"insertion, {key}: block pins {pins}; port registers {registers}")
    lines.append(f"layout: {json.dumps(layout_figures)}")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(f"test top:   {line}" for line in lines), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Route and time a test top around the hand-off views.")
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder")
    parser.add_argument("--work", default="build/test_top", help="work folder")
    parser.add_argument("--budget", default="build/handoff_budget/budget.json", help="pin skew and bounds file")
    parser.add_argument("--pll", default=str(HERE.parents[1] / "cases" / "pll_standin"), help="PLL stand-in views")
    parser.add_argument("--layout-command", default="", help="the layout tool's command (default: LAYOUT of tools.mk)")
    parser.add_argument("--grades", nargs="+", default=list(GRADES), help="speed grades to time (75, fast)")
    args = parser.parse_args()
    handoff = Path(args.handoff).resolve()
    work = Path(args.work).resolve()
    (work / "reports").mkdir(parents=True, exist_ok=True)
    layout = shlex.split(args.layout_command) if args.layout_command else layout_from_tools()
    grades = chosen(args.grades)
    started = time.time()

    # Inputs
    print("test top: inputs", flush=True)
    views = [grade.view(mode) for grade in grades for mode in MODES]
    needed = ["panpipe_acq.lef", "panpipe_acq.v", "panpipe_acq_acquisition.sdc"] \
        + [f"panpipe_acq_{view}.sdc" for view in views] \
        + [f"panpipe_acq_{corner}.spef" for corner in CORNERS] \
        + [f"panpipe_acq_{view}_{corner}.lib" for view in views for corner in CORNERS]
    needed = list(dict.fromkeys(needed))
    missing = [name for name in needed if not (handoff / name).is_file()]
    item("hand-off files", not missing, f"{len(needed) - len(missing)} of {len(needed)} in {handoff}"
         + (f", missing {missing[:4]}" if missing else ""))
    budgets, reason = read_budget(Path(args.budget).resolve(), grades)
    item("pin skew budget and port bounds of each grade", budgets is not None,
         reason or f"{args.budget}: " + "; ".join(
             f"{GRADES[key].name} " + ", ".join(f"{corner} {low:+.3f} to {high:+.3f} ns"
                                                for corner, (low, high) in windows.items())
             for key, (windows, _) in budgets.items()))
    if missing or budgets is None or not layout:
        item("layout tool command", bool(layout), " ".join(layout))
        return finish(started)
    abstract = handoff / "panpipe_acq.lef"
    check_keepout(abstract, Path(args.pll) / "pll_standin.lef")

    # Lay the top out once, at the grade of the shortest clk_pll period, with the clk_cfg edge aimed
    # at the middle of the windows' overlap, so that the one layout is timed at every grade
    layout_grade = min(grades, key=lambda grade: grade.pll_period)
    targets = layout_targets(budgets)
    for corner, (target, low, high) in targets.items():
        item(f"windows of every grade overlap at {corner}", low <= high,
             f"{low:+.3f} to {high:+.3f} ns, layout target {target:+.3f} ns")
    if any(low > high for _, low, high in targets.values()):
        return finish(started)

    # Netlist and constraints
    netlist = work / "top.v"
    registers = write_netlist(abstract, handoff / "panpipe_acq_acquisition.sdc", netlist)
    note(f"wrote {netlist.name} with {registers} port registers")
    sdc_files = {}
    for grade in grades:
        bounds = budgets[grade.key][1]
        for mode in MODES:
            view = grade.view(mode)
            lines = (handoff / f"panpipe_acq_{view}.sdc").read_text().splitlines()
            layout_side = ("layout",) if grade == layout_grade and mode == "acquisition" else ()
            for side in SIDES + layout_side:
                sdc_files[(grade.key, mode, side)] = work / f"top_{view}_{side}.sdc"
                sdc_files[(grade.key, mode, side)].write_text(top_constraints(lines, mode, side, bounds))
    layout_sdc = sdc_files[(layout_grade.key, "acquisition", "layout")]

    # Layout
    print(f"test top: layout at the {layout_grade.name}", flush=True)
    layout_view = layout_grade.view("acquisition")
    environment = {"TOP_HANDOFF": str(handoff), "TOP_PLL_VIEWS": args.pll, "TOP_NETLIST": str(netlist),
                   "TOP_WORK": str(work), "FLOW_RESULTS": str(work), "TOP_SDC": str(layout_sdc),
                   "TOP_LAYOUT_VIEW": layout_view}
    for corner, scene in zip(CORNERS, ("SS", "FF")):
        environment[f"TOP_PIN_SKEW_TARGET_{scene}"] = f"{targets[corner][0]:.4f}"
    inputs = [netlist, abstract, Path(args.pll) / "pll_standin.lef", Path(args.pll) / "pll_standin.lib"] \
        + [handoff / f"panpipe_acq_{layout_view}_{corner}.lib" for corner in CORNERS]
    if not run_layout(layout, environment, work, inputs, layout_sdc):
        return finish(started)
    layout_figures = check_layout(work, abstract)

    # Picture of the routed top
    status, text, _ = run(shlex.split(os.environ.get("PICTURE_TOOL", "openroad -no_init -exit"))
                          + [str(HERE / "picture.tcl")], dict(environment, QT_QPA_PLATFORM="offscreen"),
                          work / "picture.log", 600)
    item("picture of the routed top", status == 0 and (work / "top.png").is_file(), f"exit {status}, top.png")

    # Timing
    print("test top: the block's parasitics with its port nets' couplings to ground", flush=True)
    for corner in CORNERS:
        try:
            nets, moved = ground_port_couplings(handoff / f"panpipe_acq_{corner}.spef", work / f"block_{corner}.spef")
            item(f"port net couplings of the block at {corner}", nets > 0 and moved > 0,
                 f"{moved} capacitors on {nets} port nets put to ground")
        except (OSError, ValueError) as error:
            item(f"port net couplings of the block at {corner}", False, str(error))
            return finish(started)
    print("test top: timing sessions of every grade, four at a time", flush=True)
    results = timing_sessions(work, environment, sdc_files, grades)
    figures = check_timing(results, budgets, work, grades)
    write_summary(work, figures, layout_figures)
    return finish(started)


def finish(started):
    print(f"test top: {'PASS' if not failures else 'FAIL'} in {time.time() - started:.0f} s" +
          (f" ({len(failures)} failed: {', '.join(failures[:6])})" if failures else ""), flush=True)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
