#!/usr/bin/env python3
"""Switchover test runner."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TOP = "switchover_tb"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
DEFAULT_PERIOD_NS = 13.333


def make_variable(name):
    """Read a command from the tools' make include."""
    text = (ROOT / "tools" / "tools.mk").read_text()
    match = re.search(rf"^{name}\s*:?=\s*(.+)$", text, re.MULTILINE)
    if not match:
        sys.exit(f"switchover: no {name} in tools/tools.mk")
    return shlex.split(match.group(1))


def design_files(netlist, replacements):
    if netlist:
        return [str(netlist)]
    files = json.loads((ROOT / "design.json").read_text())["files"]
    return [replacements.get(name, name) for name in files]


def write_file_list(path, netlist, replacements, flop_delay):
    bench = []
    for line in (HERE / "switchover.f").read_text().splitlines():
        if line.strip():
            bench.append(os.path.expandvars(line.strip()))
    if flop_delay:
        bench = ["+define+UNIT_DELAY=#1" if line.startswith("+define+UNIT_DELAY=") else line for line in bench]
    kit = [line for line in bench if "sky130_fd_sc_hd" in line or line.startswith("+define+")]
    rest = [line for line in bench if line not in kit]
    defines = ["+define+NETLIST"] if netlist else []
    lines = defines + kit + design_files(netlist, replacements) + rest
    missing = [line.split()[-1] for line in lines
               if not line.startswith("+") and not Path(line.split()[-1]).exists()]
    path.write_text("\n".join(lines) + "\n")
    return missing


def period(text):
    value = float(text)
    if value <= 0.0:
        raise argparse.ArgumentTypeError(f"a clk_pll period must be positive, not {text} ns")
    return value


def run(command, log, timeout):
    """Run a command, echo its progress lines and keep its output; None on a time-out."""
    print("switchover: " + " ".join(command), flush=True)
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            output.write(f"{error}\n")
            print(f"switchover: cannot start {command[0]}: {error}")
            return -1
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            output.write(line)
            if "warning" not in line:
                print(line, end="", flush=True)
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    return None if timed_out else status


def main():
    parser = argparse.ArgumentParser(description="Switch clk_core back and forth on the RTL or a netlist.")
    parser.add_argument("--netlist", help="gate-level netlist of panpipe_acq (default: the RTL)")
    parser.add_argument("--verilator", action="store_true", help="run in Verilator instead of the simulator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=22)
    parser.add_argument("--quick-rounds", type=int, default=6,
                        help="rounds that switch back to clk_ref at once after the switch to clk_pll (default 6)")
    parser.add_argument("--period-ns", type=period, default=DEFAULT_PERIOD_NS,
                        help="clk_pll period in ns, clk_cfg at twice it (default 13.333, the 75 MHz grade; "
                             "10.254 for the faster grade)")
    parser.add_argument("--flop-delay", action="store_true",
                        help="give every flop 1 ns from clock to output (UNIT_DELAY), for a netlist with a clock tree")
    parser.add_argument("--timeout", type=int, default=3600, help="wall-clock limit in seconds")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="compile OTHER in place of the RTL file FILE")
    parser.add_argument("--out", help="work folder (default build/owncheck/switchover/NAME)")
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve() if args.netlist else None
    name = ("netlist" if netlist else "rtl") + ("_verilator" if args.verilator else "")
    folder = name if args.period_ns == DEFAULT_PERIOD_NS else f"{name}_{args.period_ns:g}ns"
    work = Path(args.out) if args.out else ROOT / "build" / "owncheck" / "switchover" / folder
    work = work if work.is_absolute() else ROOT / work
    work.mkdir(parents=True, exist_ok=True)
    replacements = dict(item.split("=", 1) for item in args.replace)

    # Collect the sources
    file_list = work / "files.f"
    missing = write_file_list(file_list, netlist, replacements, args.flop_delay)
    if missing:
        print("switchover: missing " + ", ".join(missing))
        print("0 passed, 1 failed")
        return 1
    plusargs = [f"+seed={args.seed}", f"+rounds={args.rounds}", f"+quick_rounds={args.quick_rounds}",
                f"+period_ns={args.period_ns:g}"]
    print(f"switchover {name}: clk_pll {args.period_ns:g} ns, clk_cfg {2 * args.period_ns:g} ns", flush=True)

    # Build and run
    log = work / "run.log"
    if args.verilator:
        build = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-ZERODLY", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps",
                 "--x-assign", "unique", "--x-initial", "unique", "--top-module", TOP,
                 "-Mdir", str(work / "obj"), "-CFLAGS", "-O1", "-f", str(file_list)]
        status = run(build, work / "build.log", args.timeout)
        if status != 0:
            print(f"switchover: the Verilator build {'timed out' if status is None else 'failed'}, "
                  f"see {work / 'build.log'}")
            print("0 passed, 1 failed")
            return 1
        command = [str(work / "obj" / f"V{TOP}"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
                   "+verilator+error+limit+1000"] + plusargs
    else:
        command = make_variable("SIMULATOR") + ["-f", str(file_list)] + plusargs
    status = run(command, log, args.timeout)

    # Judge the run by its exit, its summary line and the design's own assertions
    text = log.read_text()
    summaries = [SUMMARY.match(line.strip()) for line in text.splitlines()]
    summaries = [match for match in summaries if match]
    assertion_errors = len(re.findall(r"(?:^|[\s\]])(?:%Error|ERROR)\b", text, re.MULTILINE))
    if status is None:
        print(f"switchover: timed out after {args.timeout} s")
    elif status != 0 or assertion_errors:
        print(f"switchover: the simulation exited with {status}, {assertion_errors} error reports in {log}")
    if not summaries:
        print("switchover: no summary line")
    clock_line = f"clk_pll {args.period_ns:.3f} ns"
    clock_seen = clock_line in text
    if not clock_seen:
        print(f"switchover: the test did not report '{clock_line}'")
    passed = int(summaries[-1].group(1)) if summaries else 0
    failed = int(summaries[-1].group(2)) if summaries else 0
    failed += assertion_errors
    good = status == 0 and summaries and failed == 0 and passed > 0 and clock_seen
    if not good and failed == 0:
        failed = 1
    print(f"switchover {name}: {'PASS' if good else 'FAIL'}")
    print(f"{passed} passed, {failed} failed")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
