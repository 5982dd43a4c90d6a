#!/usr/bin/env python3
"""Equivalence proof of the register port with the notify condition stuck in request_write."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
MODULES = ["synchronizer", "reset_sync", "axi_slave", "register_file", "switch_controller", "register_port"]
STEPS = ["access", "registers"]

SBY = """[tasks]
access
registers

[options]
mode prove
multiclock on
timeout {timeout}

[engines]
abc scorr; pdr

[script]
read_rtlil ports.il
registers: read_verilog -formal -sv -D REGISTERS notify_harness.sv
access: read_verilog -formal -sv notify_harness.sv
hierarchy -top notify_harness
prep -top notify_harness
setundef -zero -init

[files]
{work}/ports.il
{harness}
"""


def rtl_files():
    """Take the register port's files from the design's file list."""
    files = json.loads((ROOT / "design.json").read_text())["files"]
    chosen = [ROOT / name for name in files if Path(name).stem in MODULES]
    if len(chosen) != len(MODULES):
        sys.exit("equivalence_notify: design.json does not list every module of the register port")
    return chosen


def run(command, log, cwd, env=None):
    print("equivalence_notify: " + " ".join(str(part) for part in command), flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            handle.write(f"cannot start {command[0]}: {error}\n")
            return -1
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "equivalence_notify"), help="work folder")
    parser.add_argument("--register", default="request_write", help="register of axi_slave whose logic is mutated")
    parser.add_argument("--line", default="309", help="line of rtl/axi_slave.sv whose condition is stuck at 1")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds allowed for each step")
    arguments = parser.parse_args()

    # Start from an empty work folder
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Build the original and the mutated port and their miter
    env = dict(os.environ)
    env["NOTIFY_RTL"] = " ".join(str(path) for path in rtl_files())
    env["NOTIFY_REGISTER"] = arguments.register
    env["NOTIFY_LINE"] = arguments.line
    status = run(["yosys", "-q", "-c", str(HERE / "prepare.tcl")], work / "prepare.log", work, env)
    text = (work / "prepare.log").read_text()
    for line in text.splitlines():
        if line.startswith("prepare:"):
            print("equivalence_notify: " + line, flush=True)
    if status != 0 or not (work / "ports.il").exists():
        print(text[-2000:])
        print("equivalence_notify: FAIL, the mutated port could not be built")
        print("0 passed, 2 failed")
        return 1

    # Prove the access step, then the registers step that assumes it
    (work / "notify.sby").write_text(SBY.format(timeout=arguments.timeout, work=work,
                                                harness=HERE / "notify_harness.sv"))
    passed = 0
    failed = 0
    for step in STEPS:
        status = run(["sby", "-f", "notify.sby", step], work / f"{step}.log", work)
        status_file = work / f"notify_{step}" / "status"
        verdict = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
        for line in (work / f"{step}.log").read_text().splitlines():
            if "summary:" in line or "DONE" in line:
                print("equivalence_notify: " + line.split("] ", 1)[-1], flush=True)
        if status == 0 and verdict == "PASS":
            passed += 1
            print(f"equivalence_notify: step {step}: PASS", flush=True)
        else:
            failed += 1
            print(f"equivalence_notify: step {step}: {verdict} (exit {status}), see {work / (step + '.log')}",
                  flush=True)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == len(STEPS) else 1


if __name__ == "__main__":
    sys.exit(main())
