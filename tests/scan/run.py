#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CHAINS = 8
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
INSTANCE = re.compile(r"^\s*sky130_fd_sc_hd__((?:s?e?)df[a-z]*_\d+)\s+(\\\S+|\S+)\s*\(", re.MULTILINE)
FALLING = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+(\\\S+|\S+)\s*\([^;]*?\.CLK_N\s*\(", re.MULTILINE)


def simulator():
    """Read the simulator command from the tools' make include."""
    text = (ROOT / "tools" / "tools.mk").read_text()
    match = re.search(r"^SIMULATOR\s*:?=\s*(.+)$", text, re.MULTILINE)
    if not match:
        sys.exit("scan: no SIMULATOR in tools/tools.mk")
    return shlex.split(match.group(1))


def plain(name):
    """Compare instance names without Verilog or database escapes."""
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read_chains(path):
    """One line a chain: index, length, then optionally the flops from scan_in to scan_out."""
    chains = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2 or not words[0].isdigit() or not words[1].isdigit():
            problems.append(f"line {number} of {path} is not 'INDEX LENGTH [FLOPS]'")
            continue
        index = int(words[0])
        length = int(words[1])
        names = [plain(word) for word in words[2:]]
        if names and len(names) != length:
            problems.append(f"chain {index} lists {len(names)} flops for a length of {length}")
        if index in chains:
            problems.append(f"chain {index} is listed twice")
        chains[index] = (length, names)
    for index in range(CHAINS):
        if index not in chains:
            problems.append(f"chain {index} (scan_in[{index}] to scan_out[{index}]) is not listed")
    return chains, problems


def shift_cycles(names, falling):
    """Shift cycles from scan_in to the strobe of scan_out, counted in half cycles.

    scan_in changes just after a rising edge and scan_out is strobed late in the cycle. A rising-edge flop
    takes its input at the next rising edge and a falling-edge flop at the next falling edge, so a
    falling-edge flop next to a rising-edge one adds half a cycle.
    """
    ready = 0.0
    for name in names:
        if name in falling:
            ready = math.floor(ready - 0.5) + 1.5
        else:
            ready = math.floor(ready) + 1.0
    return max(0, math.ceil(ready - 0.9))


def check_coverage(netlist, chains):
    """Every flop of the netlist must stand on exactly one chain."""
    text = netlist.read_text()
    flops = {plain(name): cell for cell, name in INSTANCE.findall(text)}
    problems = []
    listed = [name for length, names in chains.values() for name in names]
    total = sum(length for length, names in chains.values())
    print(f"scan: {len(flops)} flops in the netlist, {total} on the chains")
    if listed:
        on_chains = set(listed)
        if len(on_chains) != len(listed):
            problems.append(f"{len(listed) - len(on_chains)} flops stand on more than one chain")
        off_chains = sorted(set(flops) - on_chains)
        unknown = sorted(on_chains - set(flops))
        if off_chains:
            problems.append(f"{len(off_chains)} flops are on no chain, such as " + ", ".join(off_chains[:5]))
        if unknown:
            problems.append(f"{len(unknown)} chain entries are no flop of the netlist, such as " + ", ".join(unknown[:5]))
        leg = [name for name in flops if name.startswith("u_clock_switch.")]
        print(f"scan: {len(leg)} flops of the clock switch, {len([name for name in leg if name in on_chains])} on chains")
    elif total != len(flops):
        problems.append(f"the chains hold {total} flops and the netlist {len(flops)}")
    non_scan = sorted(name for name, cell in flops.items() if not cell.startswith("s"))
    if non_scan:
        problems.append(f"{len(non_scan)} flops are no scan cells, such as " + ", ".join(non_scan[:5]))

    # Count the shift cycles of each chain, where its flops are named
    falling = {plain(match) for match in FALLING.findall(text)}
    cycles = {}
    for index, (length, names) in sorted(chains.items()):
        cycles[index] = shift_cycles(names, falling) if names else length
        on_falling = len([name for name in names if name in falling])
        print(f"scan: chain {index}: {length} flops, {on_falling} on the falling edge, {cycles[index]} shift cycles")
    return problems, cycles


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain on clk_ref.")
    parser.add_argument("--netlist", default="build/flow/scan/panpipe_acq.v", help="netlist with stitched chains")
    parser.add_argument("--chains", help="chain list (default: chains.txt beside the netlist)")
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock limit in seconds")
    parser.add_argument("--out", help="work folder (default build/owncheck/scan/run)")
    args = parser.parse_args()

    netlist = (ROOT / args.netlist).resolve()
    chain_list = (ROOT / args.chains).resolve() if args.chains else netlist.parent / "chains.txt"
    work = (ROOT / (args.out or "build/owncheck/scan/run")).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Read the chains and hold them to the netlist
    for path in (netlist, chain_list):
        if not path.exists():
            print(f"scan: missing {path}")
            print("0 passed, 1 failed")
            return 1
    chains, problems = read_chains(chain_list)
    cycles = {index: length for index, (length, names) in chains.items()}
    if not problems:
        problems, cycles = check_coverage(netlist, chains)
    for problem in problems:
        print(f"scan: FAIL {problem}")

    # Shift through every chain
    bench = [os.path.expandvars(line.strip()) for line in (HERE / "scan.f").read_text().splitlines() if line.strip()]
    kit = [line for line in bench if "sky130_fd_sc_hd" in line or line.startswith("+define+")]
    rest = [line for line in bench if line not in kit]
    file_list = work / "files.f"
    file_list.write_text("\n".join(kit + [str(netlist)] + rest) + "\n")
    plusargs = [f"+length{index}={length}" for index, length in sorted(cycles.items())]
    command = simulator() + ["-f", str(file_list)] + plusargs
    print("scan: " + " ".join(command), flush=True)
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        status = result.returncode
        text = result.stdout
    except OSError as error:
        status = -1
        text = f"scan: cannot start {command[0]}: {error}\n"
    except subprocess.TimeoutExpired:
        status = None
        text = ""
    (work / "run.log").write_text(text)
    for line in text.splitlines():
        if "warning" not in line:
            print(line)
    summaries = [SUMMARY.match(line.strip()) for line in text.splitlines()]
    summaries = [match for match in summaries if match]
    passed = int(summaries[-1].group(1)) if summaries else 0
    failed = int(summaries[-1].group(2)) if summaries else 0
    if status is None:
        print(f"scan: timed out after {args.timeout} s")
    elif status != 0 or not summaries:
        print(f"scan: the simulation ended with {status} and {'a' if summaries else 'no'} summary")
    failed += len(problems)
    if (status != 0 or not summaries or passed == 0) and failed == 0:
        failed = 1
    print(f"scan: {'PASS' if failed == 0 else 'FAIL'}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
