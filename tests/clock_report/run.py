#!/usr/bin/env python3
"""Run the clock report in the layout tool."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = "tests/clock_report/clock_report.tcl"


def layout_command():
    """Read the layout tool's command from the tools' make include."""
    text = (ROOT / "tools" / "tools.mk").read_text()
    match = re.search(r"^LAYOUT\s*:?=\s*(.+)$", text, re.MULTILINE)
    if not match:
        sys.exit("clock report: no LAYOUT in tools/tools.mk")
    return shlex.split(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Report clk_core insertion and skew, the SRAM clocks, the clock gates "
                                     "and the clk_dem port registers against their limits.")
    parser.add_argument("--db", default="build/flow/cts_trial.odb", help="database or DEF with a built clock tree")
    parser.add_argument("--spef", default="", help="extracted parasitics (default: estimated from the placement)")
    parser.add_argument("--corner", default="ss_100C_1v60", help="corner of the cell library, as the parasitics")
    parser.add_argument("--out", default="build/owncheck/clock_report/clock_report.rpt", help="report file")
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock limit in seconds")
    args = parser.parse_args()

    environment = dict(os.environ, CLOCK_REPORT_DB=args.db, CLOCK_REPORT_SPEF=args.spef, CLOCK_REPORT_FILE=args.out,
                       CLOCK_REPORT_CORNER=args.corner)
    command = layout_command() + [SCRIPT]
    print("clock report: " + " ".join(command), flush=True)
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
        status = result.returncode
        text = result.stdout
    except OSError as error:
        status = -1
        text = f"clock report: cannot start {command[0]}: {error}\n"
    except subprocess.TimeoutExpired:
        status = None
        text = ""
    lines = [line for line in text.splitlines() if "clock report" in line
             or line.startswith(("acquisition:", "monitor:", "|")) or "Error" in line or "ERROR" in line]
    for line in lines:
        print(line)
    verdicts = [line for line in text.splitlines() if line.startswith("clock report: PASS")
                or line.startswith("clock report: FAIL")]
    good = status == 0 and verdicts and verdicts[-1].startswith("clock report: PASS")
    if status is None:
        print(f"clock report: timed out after {args.timeout} s")
    elif not verdicts:
        print(f"clock report: the layout tool ended with {status} before a verdict")
    print(f"clock report: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
