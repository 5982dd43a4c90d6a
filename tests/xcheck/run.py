#!/usr/bin/env python3
"""Four-state check of the outputs after reset."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
RUNS = {"clocks": [], "pll_stopped": ["+pll_stopped"]}
DEFAULT_PERIOD_NS = 13.333


def simulator():
    """Read the simulator command from the tools' make include."""
    text = (ROOT / "tools" / "tools.mk").read_text()
    match = re.search(r"^SIMULATOR\s*:?=\s*(.+)$", text, re.MULTILINE)
    if not match:
        sys.exit("xcheck: no SIMULATOR in tools/tools.mk")
    return shlex.split(match.group(1))


def write_file_list(path, netlist, replacements, flop_delay):
    bench = [os.path.expandvars(line.strip()) for line in (HERE / "xcheck.f").read_text().splitlines() if line.strip()]
    if flop_delay:
        bench = ["+define+UNIT_DELAY=#1" if line.startswith("+define+UNIT_DELAY=") else line for line in bench]
    kit = [line for line in bench if "sky130_fd_sc_hd" in line or line.startswith("+define+")]
    rest = [line for line in bench if line not in kit]
    if netlist:
        design = [str(netlist)]
    else:
        design = [replacements.get(name, name) for name in json.loads((ROOT / "design.json").read_text())["files"]]
    lines = (["+define+NETLIST"] if netlist else []) + kit + design + rest
    path.write_text("\n".join(lines) + "\n")
    return [line.split()[-1] for line in lines if not line.startswith("+") and not Path(line.split()[-1]).exists()]


def period(text):
    value = float(text)
    if value <= 0.0:
        raise argparse.ArgumentTypeError(f"a clk_pll period must be positive, not {text} ns")
    return value


def run_one(name, plusargs, file_list, work, timeout, clock_line):
    log = work / f"{name}.log"
    command = simulator() + ["-f", str(file_list)] + plusargs
    print(f"xcheck: run {name}: " + " ".join(command), flush=True)
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        status = result.returncode
        text = result.stdout
    except OSError as error:
        status = -1
        text = f"xcheck: cannot start {command[0]}: {error}\n"
    except subprocess.TimeoutExpired as expired:
        status = None
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
    log.write_text(text)
    for line in text.splitlines():
        if "warning" not in line:
            print(line, flush=True)
    summaries = [SUMMARY.match(line.strip()) for line in text.splitlines()]
    summaries = [match for match in summaries if match]
    passed = int(summaries[-1].group(1)) if summaries else 0
    failed = int(summaries[-1].group(2)) if summaries else 0
    if status is None:
        print(f"xcheck: run {name} timed out after {timeout} s")
    elif status != 0:
        print(f"xcheck: run {name} exited with {status}")
    if not summaries:
        print(f"xcheck: run {name} printed no summary")
    clock_seen = clock_line in text
    if not clock_seen:
        print(f"xcheck: run {name} did not report '{clock_line}'")
    if (status != 0 or not summaries or passed == 0 or not clock_seen) and failed == 0:
        failed = 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", help="gate-level netlist of panpipe_acq (default: the RTL)")
    parser.add_argument("--flop-delay", action="store_true",
                        help="give every flop 1 ns from clock to output (UNIT_DELAY), for a netlist with a clock tree")
    parser.add_argument("--period-ns", type=period, default=DEFAULT_PERIOD_NS,
                        help="clk_pll period in ns, clk_cfg at twice it (default 13.333, the 75 MHz grade; "
                             "10.254 for the faster grade)")
    parser.add_argument("--timeout", type=int, default=1200, help="wall-clock limit of each run in seconds")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="compile OTHER in place of the RTL file FILE")
    parser.add_argument("--out", help="work folder (default build/owncheck/xcheck/NAME)")
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve() if args.netlist else None
    name = "netlist" if netlist else "rtl"
    folder = name if args.period_ns == DEFAULT_PERIOD_NS else f"{name}_{args.period_ns:g}ns"
    work = Path(args.out) if args.out else Path("build/owncheck/xcheck") / folder
    work = work if work.is_absolute() else ROOT / work
    work.mkdir(parents=True, exist_ok=True)

    file_list = work / "files.f"
    missing = write_file_list(file_list, netlist, dict(item.split("=", 1) for item in args.replace),
                              args.flop_delay)
    if missing:
        print("xcheck: missing " + ", ".join(missing))
        print("0 passed, 1 failed")
        return 1

    # Run both cases at the grade's clk_pll period
    print(f"xcheck {name}: clk_pll {args.period_ns:g} ns, clk_cfg {2 * args.period_ns:g} ns", flush=True)
    clock = [f"+period_ns={args.period_ns:g}"]
    passed = 0
    failed = 0
    for run_name, plusargs in RUNS.items():
        run_passed, run_failed = run_one(run_name, clock + plusargs, file_list, work, args.timeout,
                                         f"clk_pll {args.period_ns:.3f} ns")
        print(f"xcheck {name} {run_name}: {run_passed} passed, {run_failed} failed", flush=True)
        passed += run_passed
        failed += run_failed
    print(f"xcheck {name}: {'PASS' if failed == 0 else 'FAIL'}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
