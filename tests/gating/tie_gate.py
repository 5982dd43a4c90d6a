#!/usr/bin/env python3
"""Activity of a sign-off run's workload with one clock gate's GATE pin tied high."""

# Steps, each repeating a command that the run folder records:
#   1. copy the final netlist and its flat simulation form, with the gate's GATE tied high
#   2. build the flat form with the recorded build and compile commands, in a folder of its own
#   3. run it, and the run's own program, with the recorded run command (counts to own files)
#   4. map each annotated pin to its counted net, held to the run's own activity file, and write
#      the activity of the tied run in the same form

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from itertools import count
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run import read_liberty, read_libraries  # noqa: E402


def progress(text):
    print(f"tie: {text}", flush=True)


def shell(command, log):
    progress(f"{command[:160]}{' ...' if len(command) > 160 else ''} (log {log})")
    with open(log, "w") as handle:
        result = subprocess.run(["bash", "-c", command], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"tie: exit {result.returncode}, see {log}")


def swap(text, old, new, times=1):
    if text.count(old) != times:
        sys.exit(f"tie: '{old}' occurs {text.count(old)} times in a recorded command, not {times}")
    return text.replace(old, new)


# Step 1: copies with the gate tied

def tie_flat(flat, gate):
    """Tie GATE high in the gate's line of the flat simulation form."""
    lines = flat.split("\n")
    found = [index for index, line in enumerate(lines) if line.endswith(f"  // {gate}")]
    if len(found) != 1:
        sys.exit(f"tie: {len(found)} lines of the flat form model {gate}")
    line = lines[found[0]]
    # The cell model's first branch is (((1'b1 & ~CLK) & ~GATE) & ~SCE)
    match = re.search(r"always_latch if \(\(\(\(1'b1 & (~?n_so\d+)\) & (~?n_so\d+)\) & (~?n_so\d+|1'b[01])\)\)", line)
    if not match:
        sys.exit(f"tie: unexpected model of {gate}: {line[:200]}")
    not_gate = match.group(2)
    net, value = (not_gate[1:], "1'b1") if not_gate.startswith("~") else (not_gate, "1'b0")
    lines[found[0]] = re.sub(rf"\b{net}\b", value, line)
    progress(f"flat form: {gate} GATE term {net} set to {value}")
    return "\n".join(lines), net


def tie_netlist(netlist, gate):
    pattern = re.compile(rf"(\\{re.escape(gate)} \s*\([^;]*?\.GATE\()([^)]*)(\))", re.S)
    found = pattern.findall(netlist)
    if len(found) != 1:
        sys.exit(f"tie: {len(found)} instances {gate} with a GATE pin in the netlist")
    progress(f"netlist: {gate} GATE moved from {found[0][1]} to 1'b1")
    return pattern.sub(r"\g<1>1'b1\g<3>", netlist)


# Step 4: pins and nets

def sampled_nets(flat):
    """The counted nets in the order of the counts file's rows."""
    nets = []
    for number, line in enumerate(re.findall(r"^always_comb so_sample\((\d+), 64'\(\{(.*)\}\)\);$", flat, re.M)):
        if int(line[0]) != number:
            sys.exit("tie: sampling words out of order")
        nets += list(reversed([net.strip() for net in line[1].split(",")]))
    return nets


def read_counts(path, nets):
    length, *rows = path.read_text().splitlines()
    if len(rows) < len(nets):
        sys.exit(f"tie: {path} has {len(rows)} rows for {len(nets)} nets")
    return float(length), {net: tuple(map(float, row.split())) for net, row in zip(nets, rows)}


def pin_terms(module, cells, macros):
    """Each pin's counted term (net, ~net or constant), as the flat form folds buffers, inverters and ties."""
    fresh = (f"n_so_open{index}" for index in count())

    def nets(bits):
        return [f"n_so{bit}" if isinstance(bit, int) else f"1'b{bit}" if bit in "01" else next(fresh) for bit in bits]

    instances = []
    for name, entry in module["cells"].items():
        cell = cells.get(entry["type"].lstrip("\\"))
        pins = {pin: nets(bits) for pin, bits in entry["connections"].items() if bits}
        if cell is None:
            if sum(map(len, pins.values())) >= 2:
                sys.exit(f"tie: no Liberty cell {entry['type']} for {name}")
            continue
        pins = {pin: bits for pin, bits in pins.items() if pin in cell["pins"]}
        if entry["type"] not in macros:
            pins = {pin: [next(fresh)] for pin, way in cell["pins"].items() if way == "output" and pin not in pins} | pins
        if pins:
            instances.append((name, entry["type"], cell, pins))

    # Fold buffers, inverters and ties
    driven = {}
    for name, kind, cell, pins in instances:
        for pin, bits in pins.items():
            if cell["pins"].get(pin) != "input":
                for net in bits:
                    driven[net] = driven.get(net, 0) + 1
    for port in module["ports"].values():
        if port["direction"] != "output":
            for net in nets(port["bits"]):
                driven[net] = driven.get(net, 0) + 1
    same_as = {}
    for name, kind, cell, pins in instances:
        inputs = [pin for pin, way in cell["pins"].items() if way == "input"]
        if cell["kind"] != "logic" or kind in macros or len(inputs) > 1:
            continue
        for pin, function in cell["functions"].items():
            if pin not in pins:
                continue
            net = pins[pin][0]
            function = function.strip("()")
            if not inputs and function in "01":
                value = f"1'b{function}"
            elif inputs and function in (inputs[0], f"!{inputs[0]}") and inputs[0] in pins:
                value = ("~" if function.startswith("!") else "") + pins[inputs[0]][0]
            else:
                continue
            if driven.get(net) == 1 and net[0] == "n" and value.lstrip("~") != net:
                same_as[net] = value

    def term(net):
        inverted = False
        while net in same_as:
            inverted ^= same_as[net].startswith("~")
            net = same_as[net].lstrip("~")
        return f"~{net}" if inverted and net[0] == "n" else (f"1'b{1 - int(net[-1])}" if inverted else net)

    terms = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        for index, net in enumerate(nets(port["bits"])):
            bit = name if width == 1 else f"{name}[{port.get('offset', 0) + (width - 1 - index if port.get('upto') else index)}]"
            terms[bit] = term(net)
    for name, kind, cell, pins in instances:
        for pin, bits in pins.items():
            names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits))]
            for bit, net in zip(names, bits):
                terms[f"{name}.{bit}"] = term(net)
    return terms


def rate(term, counts, span):
    if term in ("1'b0", "1'b1"):
        return 0.0, float(term[-1])
    net = term.lstrip("~")
    if net not in counts:
        return None
    toggles, high = counts[net]
    toggles, high = toggles / span * 1e9, high / span
    return toggles, (max(0.0, 1.0 - high) if term.startswith("~") else min(1.0, high))


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--gate", required=True, help="clock gate instance")
    parser.add_argument("--work", required=True, help="own folder, laid out as a run folder for the check")
    parser.add_argument("--skip-build", action="store_true", help="reuse the folder's build")
    parser.add_argument("--map-only", action="store_true", help="only hold the pin map to the run's own activity")
    parser.add_argument("--build-only", action="store_true", help="stop after the build")
    args = parser.parse_args()
    run = Path(args.run).resolve()
    work = Path(args.work).resolve()
    activity = run / "activity"
    for folder in ("activity", "layout", "power", "logs"):
        (work / folder).mkdir(parents=True, exist_ok=True)

    # Copies with the gate tied
    flat = (activity / "flat.sv").read_text()
    tied, gate_net = tie_flat(flat, args.gate)
    (work / "flat.sv").write_text(tied)
    (work / "layout" / "final.v").write_text(tie_netlist((run / "layout" / "final.v").read_text(), args.gate))

    # Build with the recorded commands
    build = (activity / "build.log.cmd").read_text().strip()
    build = swap(build, f"{activity}/obj ", f"{work}/obj ")
    build = swap(build, f"{activity}/flat.sv ", f"{work}/flat.sv ")
    compile_command = swap((activity / "compile.log.cmd").read_text().strip(), f"cd {activity} ", f"cd {work} ")
    if not args.skip_build and not args.map_only:
        shutil.rmtree(work / "obj", ignore_errors=True)
        shell(build, work / "logs" / "build.log")
        shell(compile_command, work / "logs" / "compile.log")
    if args.build_only:
        return

    # Run both programs with the recorded run command
    recorded = (activity / "run.log.cmd").read_text().strip()
    counts_path = re.search(r"\+so_counts=(\S+)", recorded).group(1)
    original = swap(recorded, counts_path, str(work / "counts_original.txt"))
    command = swap(swap(recorded, counts_path, str(work / "counts_tied.txt")), f"{activity}/obj/bench ",
                   f"{work}/obj/bench ")
    shell(original, work / "logs" / "original_run.log")
    if args.map_only:
        command = original
        shutil.copy(work / "counts_original.txt", work / "counts_tied.txt")
        shutil.copy(work / "logs" / "original_run.log", work / "activity" / "run.log")
    else:
        shell(command, work / "activity" / "run.log")
    (work / "activity" / "run.log.cmd").write_text(command + "\n")
    if "BENCH PASS" not in (work / "activity" / "run.log").read_text().splitlines():
        sys.exit("tie: the tied run did not pass")

    shutil.copy(run / "power" / "power.tcl", work / "power" / "power.tcl")

    # Counted nets and the window
    words = shlex.split(recorded)
    start = next((float(word.split("=")[1]) for word in words if word.startswith("+so_from_ns=")), 0.0)
    stop = next((float(word.split("=")[1]) for word in words if word.startswith("+so_to_ns=")), float("inf"))
    nets = sampled_nets(flat)
    length, before = read_counts(work / "counts_original.txt", nets)
    length_tied, after = read_counts(work / "counts_tied.txt", nets)
    span = min(length, stop) - start
    if min(length_tied, stop) - start != span:
        sys.exit("tie: the two runs' windows differ")
    changed = [net for net in nets if before[net] != after[net]]
    progress(f"{len(nets)} counted nets, {len(changed)} changed by the tie: {' '.join(changed[:12])}")

    # Pin to net map, from the recorded flattening of the run's netlist
    flatten = (run / "gatesim" / "final" / "flatten.log.cmd").read_text().strip()
    flatten = re.sub(r"^cd \S+ ", f"cd {work} ", flatten)
    shell(flatten, work / "logs" / "flatten.log")
    design = json.loads((work / "flat.json").read_text())
    module = design["modules"][re.search(r"hierarchy -top (\w+)", flatten).group(1)]
    cells = {}
    macros = set()
    for number, library in enumerate(read_libraries(run)):
        found = read_liberty(library, macro=number > 0)
        cells.update(found)
        macros |= set(found) if number > 0 else set()
    terms = pin_terms(module, cells, macros)
    if not args.map_only:
        terms[f"{args.gate}.GATE"] = "1'b1"

    # Hold the map to the run's own activity, then write the tied run's
    lines = (activity / "activity.tcl").read_text().split("\n")
    output = []
    checked = unmapped = 0
    wrong = []
    for line in lines:
        match = ACTIVITY.match(line)
        if not match:
            output.append(line)
            continue
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        term = terms.get(name)
        old = rate(term, before, span) if term else None
        if old is None:
            unmapped += 1
            output.append(line)
            continue
        if name != f"{args.gate}.GATE":
            checked += 1
            if f"{old[0]:.6g} {old[1]:.6g}" != f"{match.group(2)} {match.group(3)}":
                wrong.append(f"{name}: {old[0]:.6g} {old[1]:.6g} against {match.group(2)} {match.group(3)}")
        new = rate(term, after, span)
        output.append(line[:match.start(2) - 1] + f"{{{new[0]:.6g} {new[1]:.6g}}}")
    progress(f"{checked} pins mapped and equal to the run's own activity, {len(wrong)} different, {unmapped} not mapped")
    for text in wrong[:20]:
        progress(f"  different: {text}")
    if wrong or unmapped:
        sys.exit("tie: the pin map does not reproduce the run's own activity")
    (work / "activity" / "activity.tcl").write_text("\n".join(output))
    progress(f"activity of the tied run written to {work / 'activity' / 'activity.tcl'}")


if __name__ == "__main__":
    main()
