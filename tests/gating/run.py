#!/usr/bin/env python3
"""Clock gate activity in the power windows."""

import argparse
import re
import shlex
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Power windows, their configurations and run folders
WINDOWS = (("acquisition", "signoff/panpipe_acq.toml", "build/signoff/panpipe_acq"),
           ("standby", "signoff/panpipe_acq_standby.toml", "build/signoff/panpipe_acq_standby"))

# SRAM wrappers of the specification's memory table
SRAM_WRAPPERS = (("H0", "u_guard_search.u_history0"), ("H1", "u_guard_search.u_history1"),
                 ("P0", "u_bin_store.u_previous0"), ("P1", "u_bin_store.u_previous1"),
                 ("P2", "u_bin_store.u_previous2"), ("P3", "u_bin_store.u_previous3"),
                 ("C", "u_class_table.u_classes"))
FOLDED_SRAMS = ("H0", "H1")
GUARD_GATE = "u_guard_clock_gate.u_cell"
SEARCH_GATES = (("guard search unit", GUARD_GATE), ("frequency search unit", "u_frequency_clock_gate.u_cell"))
FIFOS = ("u_sample_fifo", "u_bin_fifo")
FIFO_DEPTH = 16
SINKS = ("registers", "macros", "gates", "other")
FIFO_WORD = re.compile(r"^(u_\w+_fifo)\.g_word\[(\d+)\]\.u_clock_gate\.u_cell$")

# Largest difference of two shares taken as equal
TOLERANCE = 0.001


class Unreadable(Exception):
    pass


def progress(text):
    print(f"gating: {text}", flush=True)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"missing or empty {path}")
    return path


# Configuration and run

def read_power_settings(config):
    """The [power] table of a sign-off configuration and the files that it includes."""
    settings = {}
    pending = [ROOT / config]
    while pending:
        path = need(pending.pop())
        try:
            table = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            raise Unreadable(f"{path}: {error}") from None
        include = table.get("include", [])
        pending += [ROOT / name for name in ([include] if isinstance(include, str) else include)]
        for key, value in table.get("power", {}).items():
            if key in settings and settings[key] != value:
                raise Unreadable(f"{config}: power.{key} is set twice")
            settings[key] = value
    if "workload" not in settings:
        raise Unreadable(f"{config} names no power workload")
    return settings


def read_run(folder, settings):
    """Check that the activity run is the workload over the configured window, and return its window in ns."""
    words = shlex.split(need(folder / "activity" / "run.log.cmd").read_text())
    log = need(folder / "activity" / "run.log").read_text()
    if "BENCH PASS" not in log.splitlines():
        raise Unreadable(f"{folder}/activity/run.log has no BENCH PASS")
    for word in settings["workload"].split():
        wanted = word if word.startswith("+") else f"+{word}"
        if wanted not in words:
            raise Unreadable(f"the activity run of {folder} lacks {wanted} of the workload '{settings['workload']}'")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log, re.MULTILINE))
    window = {}
    for key in ("from_ns", "to_ns"):
        given = [float(word.split("=", 1)[1]) for word in words if word.startswith(f"+so_{key}=")]
        asked = settings.get(key)
        if isinstance(asked, str):
            if asked not in figures:
                raise Unreadable(f"the activity run of {folder} printed no FIGURE {asked}")
            asked = float(figures[asked])
        if asked is None and not given:
            continue
        if len(given) != 1 and not (asked == 0 and not given):
            raise Unreadable(f"the activity run of {folder} gives {len(given)} values of +so_{key}")
        value = given[0] if given else 0.0
        if asked is not None and abs(value - asked) > 1e-3:
            raise Unreadable(f"the activity run of {folder} counts {key} {value:g}, the configuration {asked:g}")
        window[key] = value
    return window


def read_libraries(folder):
    """The Liberty files that the run's power session read."""
    text = need(folder / "power" / "power.tcl").read_text()
    match = re.search(r"^set ::so::libs \[list (.+)\]$", text, re.MULTILINE)
    if not match:
        raise Unreadable(f"{folder}/power/power.tcl names no Liberty files")
    return [Path(name) for name in shlex.split(match.group(1))]


# Activity and netlist

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
APPLY = ("foreach ", "set name ", "if {[info exists ::so::activity", "}")


def read_activity(path):
    """Transitions per second and share of time high of every annotated pin ("instance.pin" or a port)."""
    activity = {}
    applying = False
    for number, line in enumerate(need(path).read_text().splitlines(), start=1):
        match = ACTIVITY.match(line)
        if match and not applying:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable figures in '{line[:80]}'") from None
        elif line.strip().startswith(APPLY):
            applying = True
        elif line.strip():
            raise Unreadable(f"{path}:{number}: unexpected line '{line[:80]}'")
    if not activity or not applying:
        raise Unreadable(f"{path} holds no activity, or no code that applies it")
    return activity


NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)\s*(?:,|$)")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)


def read_netlist(path):
    """Each instance's cell and the nets on its pins, from a flat Verilog netlist."""
    statements = need(path).read_text().split(";")
    if not statements[0].lstrip().startswith("module "):
        raise Unreadable(f"{path} does not begin with a module")
    instances = {}
    for statement in statements[1:]:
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
            pins += [(found.group(1), net.lstrip("\\")) for net in NET.findall(found.group(2)) if "'" not in net]
            position = found.end()
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise Unreadable(f"{path} holds no instances")
    return instances


# Liberty

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path, macro):
    """Each cell's pin directions, clock pins and output functions, and its kind."""
    cells = {}
    stack = []
    cell = None
    text = re.sub(r"/\*.*?\*/", " ", need(path).read_text(), flags=re.S)
    for line in text.splitlines():
        group = GROUP.match(line)
        attribute = None if group else ATTRIBUTE.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells[name] = {"kind": "macro" if macro else "logic", "pins": {}, "clocks": set(),
                                      "functions": {}}
            elif cell is not None and kind in ("ff", "latch") and cell["kind"] == "logic":
                cell["kind"] = "register"
            elif cell is not None and kind in ("pin", "bus") and stack[-2] == "cell":
                current = name
                cell["pins"][current] = ""
        elif attribute and cell is not None:
            key, value = attribute.group(1), attribute.group(2).strip()
            if stack[-1] in ("pin", "bus") and stack[-2] == "cell":
                if key == "direction":
                    cell["pins"][current] = value
                elif key == "clock" and value == "true":
                    cell["clocks"].add(current)
                elif key == "function":
                    cell["functions"][current] = value.replace(" ", "")
            elif stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                cell["kind"] = "clock gate"
        stack += ["{"] * (line.count("{") - (1 if group else 0))
        for _ in range(line.count("}")):
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            if stack.pop() == "cell":
                cell = None
    if stack or not cells:
        raise Unreadable(f"{path}: {'unbalanced braces' if cells else 'no cells'}")
    for name, cell in cells.items():
        inputs = [pin for pin, way in cell["pins"].items() if way == "input"]
        outputs = [pin for pin, way in cell["pins"].items() if way == "output"]
        cell["follows"] = None
        if cell["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1:
            function = cell["functions"].get(outputs[0], "").strip("()")
            if function in (inputs[0], f"!{inputs[0]}"):
                cell["follows"] = (inputs[0], outputs[0], function.startswith("!"))
    return cells


# Clock trees

def index_loads(netlist):
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins:
            loads[net].append((name, pin))
    return loads


def sinks_of(start, netlist, loads, cells):
    """Follow a gate's output through buffers and inverters to its clock sinks."""
    found = {"registers": [], "macros": [], "gates": [], "other": [], "tree": [], "inverted": 0}
    pending = [(start, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, ()):
            cell = cells.get(netlist[name][0])
            if cell is None:
                raise Unreadable(f"{name} on a gated clock net is a {netlist[name][0]}, which no Liberty file holds")
            way = cell["pins"].get(pin)
            if way is None:
                raise Unreadable(f"{name} ({netlist[name][0]}) has no pin {pin} in its Liberty")
            if way != "input" or not any(kind == "output" for kind in cell["pins"].values()):
                continue
            if cell["follows"] and pin == cell["follows"][0]:
                found["tree"].append(name)
                for other, onward in netlist[name][1]:
                    if other == cell["follows"][1]:
                        pending.append((onward, inverted ^ cell["follows"][2]))
                continue
            if pin in cell["clocks"] and cell["kind"] in ("register", "macro", "clock gate"):
                key = {"register": "registers", "macro": "macros", "clock gate": "gates"}[cell["kind"]]
            else:
                key = "other"
            found[key].append(f"{name}.{pin}")
            found["inverted"] += inverted and key != "other"
    return found


def output_net(netlist, name, pin):
    nets = [net for other, net in netlist[name][1] if other == pin]
    if len(nets) != 1:
        raise Unreadable(f"{name}.{pin} is connected to {len(nets)} nets")
    return nets[0]


# Gates and their activity

def find_gates(netlist, cells):
    """Every clock gate cell with its role."""
    gates = {}
    for name, (cell, _) in netlist.items():
        if cells.get(cell, {}).get("kind") != "clock gate":
            continue
        role = ("other", "clock switch leg" if name.startswith("u_clock_switch.") else "other")
        for label, wrapper in SRAM_WRAPPERS:
            if name == f"{wrapper}.u_clock_gate.u_cell":
                role = ("SRAM", label)
        word = FIFO_WORD.match(name)
        if word and word.group(1) in FIFOS:
            role = ("FIFO word", f"``{word.group(1)}`` word {int(word.group(2))}")
        for label, gate in SEARCH_GATES:
            if name == gate:
                role = ("search unit", label)
        gates[name] = role
    return gates


def expected_gates():
    names = {f"{wrapper}.u_clock_gate.u_cell" for _, wrapper in SRAM_WRAPPERS}
    names |= {f"{fifo}.g_word[{word}].u_clock_gate.u_cell" for fifo in FIFOS for word in range(FIFO_DEPTH)}
    return names


def pin(activity, name):
    if name not in activity:
        raise Unreadable(f"no activity for {name}")
    return activity[name]


def measure(name, netlist, loads, cells, activity):
    """Sinks and edge share of one gate in one window."""
    clock_rate, _ = pin(activity, f"{name}.CLK")
    gated_rate, _ = pin(activity, f"{name}.GCLK")
    for enable in ("GATE", "SCE"):
        if enable in cells[netlist[name][0]]["pins"]:
            pin(activity, f"{name}.{enable}")
    sinks = sinks_of(output_net(netlist, name, "GCLK"), netlist, loads, cells)
    for sink in sinks["registers"] + sinks["macros"] + sinks["gates"]:
        rate, _ = pin(activity, sink)
        if abs(rate - gated_rate) > 1e-5 * max(rate, gated_rate):
            raise Unreadable(f"{sink} toggles {rate:g}/s, the output of its gate {name} {gated_rate:g}/s")
    if clock_rate == 0 and gated_rate != 0:
        raise Unreadable(f"{name} toggles its output {gated_rate:g}/s with its input clock stopped")
    return {"clock": clock_rate / 2.0, "passed": gated_rate / 2.0,
            "share": gated_rate / clock_rate if clock_rate else None, "sinks": sinks}


def select_rate(activity, wrapper):
    _, high = pin(activity, f"{wrapper}.u_macro.csb0")
    return 1.0 - high


def store_share(activity, netlist, fifo, clock):
    """Stores per write clock edge, from the toggles of the write pointer's lowest bit."""
    flops = [name for name in netlist if name.startswith(f"{fifo}.write_pointer[0]")]
    if len(flops) != 1:
        raise Unreadable(f"{len(flops)} flops of {fifo}.write_pointer[0] in the netlist, not one")
    rate, _ = pin(activity, f"{flops[0]}.Q")
    return rate / clock if clock else None


# Judgement

def judge(windows, tolerance):
    """Return (item, passed, text) rows for the new gates."""
    items = []
    for window, data in windows.items():
        gates = data["gates"]
        guard = gates.get(GUARD_GATE)
        for label, wrapper in SRAM_WRAPPERS:
            name = f"{wrapper}.u_clock_gate.u_cell"
            gate = gates[name]
            share = gate["share"]
            select = data["selects"][label]
            macro = f"{wrapper}.u_macro.clk0"
            item = f"{window} SRAM {label}"
            if macro not in gate["sinks"]["macros"]:
                items.append((item, False, f"{macro} is not driven by {name}"))
                continue
            if share is None:
                items.append((item, False, f"the input clock of {name} is stopped in the window"))
                continue
            # The history SRAMs' gate also takes the guard search's enable, so it passes the edges that are
            # selected and clocked in that unit, which the two shares bound from either side
            low, high = select - tolerance, select + tolerance
            if label in FOLDED_SRAMS:
                if guard is None or guard["share"] is None:
                    items.append((item, False, f"no share of {GUARD_GATE} to fold into {label}"))
                    continue
                low = select - (1.0 - guard["share"]) - tolerance
                high = min(select, guard["share"]) + tolerance
            text = f"passes {share:.5f} of edges, selected on {select:.5f}"
            if label in FOLDED_SRAMS:
                text += f", guard search clocked on {guard['share']:.5f}"
            if share >= 1.0 - tolerance and select < 1.0 - tolerance:
                items.append((item, False, f"passes every edge although selected on only {select:.5f}"))
            else:
                items.append((item, low <= share <= high, text))
        for fifo in FIFOS:
            words = [gates[f"{fifo}.g_word[{word}].u_clock_gate.u_cell"] for word in range(FIFO_DEPTH)]
            stores = data["stores"][fifo]
            if stores is None or any(word["share"] is None for word in words):
                items.append((f"{window} {fifo}", False, "clk_dem is stopped in the window"))
                continue
            for word, gate in enumerate(words):
                item = f"{window} {fifo} word {word}"
                if not gate["sinks"]["registers"]:
                    items.append((item, False, "clocks no register"))
                else:
                    items.append((item, gate["share"] <= 1.0 / FIFO_DEPTH + tolerance,
                                  f"passes {gate['share']:.5f} of edges, at most 1/{FIFO_DEPTH} with one write "
                                  "in sixteen stores"))
            total = sum(word["share"] for word in words)
            items.append((f"{window} {fifo} words", abs(total - stores) <= tolerance,
                          f"words pass {total:.5f} of edges together, the write pointer stores on {stores:.5f}"))
    return items


# Report

def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines)


def share_text(gate):
    return "stopped" if gate["share"] is None else f"{gate['share']:.5f}"


def report(windows, order, roles):
    names = list(windows)
    header = ["Gate", "Role", "Registers", "SRAMs", "Other loads"]
    for window in names:
        header += [f"Input (MHz), {window}", f"Share, {window}"]
    rows = []
    for name in order:
        first = windows[names[0]]["gates"][name]["sinks"]
        other = len(first["gates"]) + len(first["other"])
        role = f"SRAM {roles[name][1]}" if roles[name][0] == "SRAM" else roles[name][1]
        row = [f"``{name}``", role, str(len(first["registers"])), str(len(first["macros"])), str(other)]
        for window in names:
            gate = windows[window]["gates"][name]
            row += [f"{gate['clock'] / 1e6:.3f}", share_text(gate)]
        rows.append(row)
    gates = list_table("Clock gates: sinks on the output through buffers, and the share of input edges passed",
                       header, rows)

    # Clock and select of each SRAM
    header = ["SRAM", "Macro"]
    for window in names:
        header += [f"``clk0`` (MHz), {window}", f"Select, {window}"]
    rows = []
    for label, wrapper in SRAM_WRAPPERS:
        row = [label, f"``{wrapper}.u_macro``"]
        for window in names:
            row += [f"{windows[window]['clocks'][label] / 1e6:.3f}", f"{windows[window]['selects'][label]:.5f}"]
        rows.append(row)
    srams = list_table("SRAM clocks and the share of edges on which each is selected", header, rows)
    return f"{gates}\n\n{srams}"


def main():
    parser = argparse.ArgumentParser(description="Report each clock gate's sinks and the share of edges that it "
                                                 "passes in the power windows, and judge the SRAM and FIFO gates.")
    parser.add_argument("--acquisition", default=WINDOWS[0][2], help="sign-off run of the block's configuration")
    parser.add_argument("--standby", default=WINDOWS[1][2], help="sign-off run of the standby configuration")
    parser.add_argument("--list-only", action="store_true",
                        help="list the gates that the netlist holds and judge none (for a layout without the new gates)")
    parser.add_argument("--out", default="build/gating/gating.rst", help="file for the report")
    args = parser.parse_args()

    folders = {"acquisition": args.acquisition, "standby": args.standby}
    windows = {}
    roles = {}
    try:
        for window, config, _ in WINDOWS:
            folder = Path(folders[window])
            if not folder.is_dir():
                raise Unreadable(f"no sign-off run folder {folder}")

            # Check the run against its configuration
            settings = read_power_settings(config)
            span = read_run(folder, settings)
            progress(f"{window}: {folder}, workload '{settings['workload']}', window "
                     f"{span.get('from_ns', 0):g} to {span.get('to_ns', float('inf')):g} ns")

            # Read the cells, the netlist and the activity
            cells = {}
            for number, library in enumerate(read_libraries(folder)):
                cells.update(read_liberty(library, macro=number > 0))
            netlist = read_netlist(folder / "layout" / "final.v")
            activity = read_activity(folder / "activity" / "activity.tcl")
            progress(f"{window}: {len(cells)} Liberty cells, {len(netlist)} instances, {len(activity)} pins "
                     "with activity")

            # Measure every gate
            gates = find_gates(netlist, cells)
            if not args.list_only:
                missing = sorted(expected_gates() - set(gates))
                if missing:
                    raise Unreadable(f"{window}: {len(missing)} of the {len(expected_gates())} SRAM and FIFO gates "
                                     f"are not in the netlist, such as {', '.join(missing[:3])}")
            for _, gate in SEARCH_GATES:
                if gate not in gates:
                    raise Unreadable(f"{window}: no clock gate {gate}")
            if roles and set(roles) != set(gates):
                raise Unreadable("the two runs' netlists hold other clock gates")
            roles = gates
            loads = index_loads(netlist)
            measured = {name: measure(name, netlist, loads, cells, activity) for name in gates}
            selects = {label: select_rate(activity, wrapper) for label, wrapper in SRAM_WRAPPERS}
            clocks = {label: pin(activity, f"{wrapper}.u_macro.clk0")[0] / 2.0 for label, wrapper in SRAM_WRAPPERS}
            stores = {}
            if not args.list_only:
                for fifo in FIFOS:
                    clock = measured[f"{fifo}.g_word[0].u_clock_gate.u_cell"]["clock"]
                    stores[fifo] = store_share(activity, netlist, fifo, clock)
            for name, gate in measured.items():
                first = next(iter(windows.values()), {}).get("gates", {}).get(name)
                if first and any(len(first["sinks"][key]) != len(gate["sinks"][key]) for key in SINKS):
                    raise Unreadable(f"{name} has other sinks in the two runs' netlists")
            windows[window] = {"gates": measured, "selects": selects, "clocks": clocks, "stores": stores}
            progress(f"{window}: {len(gates)} clock gates measured")
    except (Unreadable, OSError, ValueError, KeyError) as error:
        progress(f"FAIL: {error}")
        print("gating: FAIL")
        return 1

    # Report every gate
    kinds = ["SRAM", "FIFO word", "search unit", "other"]
    labels = [label for label, _ in SRAM_WRAPPERS]
    order = sorted(roles, key=lambda name: (kinds.index(roles[name][0]),
                                            labels.index(roles[name][1]) if roles[name][0] == "SRAM" else 0,
                                            [int(part) if part.isdigit() else part
                                             for part in re.split(r"(\d+)", name)]))
    text = report(windows, order, roles)
    print(text)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text + "\n")
    progress(f"report written to {args.out}")
    if args.list_only:
        print(f"gating: {len(order)} clock gates listed, none judged")
        print("gating: LISTED")
        return 0

    # Judge the new gates
    items = judge(windows, TOLERANCE)
    failed = [item for item in items if not item[1]]
    for item, passed, text in items:
        if not passed or " word " not in item:
            print(f"gating: {'pass' if passed else 'FAIL'} {item}: {text}")
    print(f"{len(items) - len(failed)} passed, {len(failed)} failed")
    print(f"gating: {'PASS' if not failed else 'FAIL'}")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
