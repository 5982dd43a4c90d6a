#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL, by gatesyn ref and eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CELLS_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIB = Path("build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib")
SCAN_OUTPUTS = "scan_out"
HELD = {"scan_en": 0}


def fail(message):
    print(f"equivalence: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, cwd=None, log=None):
    print("equivalence: running " + " ".join(str(word) for word in command), flush=True)
    with open(log, "w") if log else open(os.devnull, "w") as sink:
        result = subprocess.run([str(word) for word in command], cwd=cwd, stdout=sink if log else None,
                                stderr=subprocess.STDOUT if log else None)
    return result.returncode


def without_port(text, port):
    # Turn the output port into an inner wire, as the reference has it after --remove-port.
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"the netlist has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1,
                          flags=re.MULTILINE)
    if count != 1:
        fail(f"no output declaration of {port} in the netlist")
    return text


def job_text(design, libraries, golden_x):
    clocks = ", ".join(clock["port"] for clock in design["clocks"])
    constants = ", ".join(f"{name}: {value}" for name, value in HELD.items())
    return "\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        "liberty_files: [" + ", ".join(f"'in/{path.name}'" for path in libraries) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        "budget_wall_s: 3600",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("stages")
    parser.add_argument("work")
    parser.add_argument("--design", default="design.json")
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    netlist = Path(options.netlist)
    stages = Path(options.stages)
    for path in [netlist, stages, CELLS_LIB, SRAM_LIB, *map(Path, design["files"])]:
        if not path.exists():
            fail(f"{path} is missing")

    # Run in the real folder, with every input one folder below it
    work = Path(options.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    libraries = [CELLS_LIB, SRAM_LIB]
    for library in libraries:
        shutil.copy(library, inputs / library.name)
    shutil.copytree(stages, inputs / "stages")

    # Write the reference without the scan outputs, which the RTL ties low
    sources = [Path(name).resolve() for name in design["files"]]
    status = run(["gatesyn", "ref", "--top", design["top"], "--lib", CELLS_LIB, "--lib", SRAM_LIB,
                  "--remove-port", SCAN_OUTPUTS, "--findings", inputs / "ref.findings", "--threads", "4",
                  "-o", inputs / "ref.v", *sources], log=work / "ref.log")
    if status != 0:
        fail(f"gatesyn ref exited {status}; see {work / 'ref.log'}")
    findings = (inputs / "ref.findings").read_text().split("\n") if (inputs / "ref.findings").exists() else []
    # Let an x of the RTL match any value, as synthesis may take it, where the reference has one
    open_values = [line for line in findings if line.split(" ")[0] in {"x", "undriven", "full_case", "parallel_case", "z"}]
    golden_x = "dont_care" if open_values else "free"
    for line in open_values:
        print(f"equivalence: the reference leaves a value open: {line}")

    # Copy the netlist without the scan outputs
    (inputs / "net.v").write_text(without_port(netlist.read_text(), SCAN_OUTPUTS))

    # Prove, and pass only on exit 0
    (work / "job.yaml").write_text(job_text(design, libraries, golden_x))
    status = run(["eqcheck", "--config", "job.yaml"], cwd=work)
    meaning = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
               4: "job, library or reference refused", 5: "could not run"}.get(status, "unknown exit")
    print(f"equivalence: eqcheck exited {status} ({meaning}); log {work / 'eqcheck.log'}")
    if status != 0:
        print("EQUIVALENCE FAIL")
        sys.exit(1)
    print("EQUIVALENCE PASS")


if __name__ == "__main__":
    main()
