#!/usr/bin/env python3
"""Unit testbench runner."""

import argparse
import json
import os
import queue
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CASES = Path("tests") / "cases"
KIT = "${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODEL = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
FAILURE = re.compile(r"\bFAIL\b|time-out|timed out|: \d+ errors")
INSTANCE = re.compile(r"^\s*([a-z_][a-z0-9_]*)\s+(?:#\s*\(|[a-z_][a-z0-9_]*\s*\()", re.MULTILINE)


def make_variable(name):
    """Read a command from the tools' make include."""
    text = (ROOT / "tools" / "tools.mk").read_text()
    match = re.search(rf"^{name}\s*:?=\s*(.+)$", text, re.MULTILINE)
    if not match:
        sys.exit(f"unit: no {name} in tools/tools.mk")
    return shlex.split(match.group(1))


def case_names(folder):
    lines = (ROOT / folder / "cases.txt").read_text().splitlines()
    return [line.split()[0] for line in lines if line.strip() and not line.startswith(("#", "//"))]


def bin_path_candidates(folder):
    for line in (ROOT / folder / "stimulus.txt").read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["candidates"]:
            return int(fields[1])
    return None


class Run:
    """One simulation of one testbench, with the lines that judge it."""

    def __init__(self, bench, name, plusargs=(), parameters=None, pass_line=None, expected_cases=None):
        self.bench = bench
        self.name = name
        self.plusargs = list(plusargs)
        self.parameters = parameters or {}
        self.pass_line = re.compile(pass_line or rf"^{bench}: PASS$")
        self.expected_cases = expected_cases
        self.verdict = "FAIL"
        self.reason = "not run"
        self.seconds = 0.0
        self.timeout = None


def plan(benches):
    """List the runs of every testbench, each with its own verdict line."""
    runs = []
    problems = {}
    for bench in benches:
        if bench == "sram_512x32_tb":
            runs.append(Run(bench, bench))
        elif bench in ("clocking_tb", "input_fifo_tb", "switch_controller_tb"):
            for seed in range(1, 6):
                runs.append(Run(bench, f"{bench}_seed{seed}", [f"+seed={seed}"]))
        elif bench == "register_port_tb":
            runs.append(Run(bench, bench))
        elif bench == "guard_search_tb":
            folder = CASES / "guard"
            for case in case_names(folder):
                runs.append(Run(bench, f"{bench}_{case}", [f"+cases={folder}", f"+case={case}"],
                                pass_line=rf"^PASS {case}: "))
        elif bench == "bin_path_tb":
            stimuli = (ROOT / CASES / "bin_path").glob("*/stimulus.txt")
            for folder in sorted(path.parent.relative_to(ROOT) for path in stimuli):
                candidates = bin_path_candidates(folder)
                if candidates is None:
                    problems.setdefault(bench, []).append(f"{folder} names no CANDIDATES")
                    continue
                runs.append(Run(bench, f"{bench}_{folder.name}", [f"+case={folder}"],
                                parameters={"CANDIDATES": candidates}))
        elif bench == "tmcc_decoder_tb":
            folder = CASES / "tmcc"
            runs.append(Run(bench, bench, [f"+cases={folder}"], pass_line=r"^\d+ passed, 0 failed$",
                            expected_cases=case_names(folder)))
        else:
            problems.setdefault(bench, []).append("no runs are planned for it")
    return runs, problems


def rtl_files(bench, replacements):
    """Collect the RTL files under the testbench, one module a file, in the design's order."""
    order = json.loads((ROOT / "design.json").read_text())["files"]
    modules = {path.stem: f"rtl/{path.name}" for path in (ROOT / "rtl").glob("*.sv")}
    found = set()
    pending = [f"tests/unit/{bench}.sv"]
    while pending:
        name = pending.pop()
        source = ROOT / replacements.get(name, name)
        text = re.sub(r"//.*", "", source.read_text()) if source.exists() else ""
        for module in INSTANCE.findall(text):
            if module in modules and module not in found:
                found.add(module)
                pending.append(modules[module])
    files = [modules[name] for name in found]
    return sorted(files, key=lambda name: (order.index(name) if name in order else len(order), name))


def write_sources(run, work, replacements):
    """Write the file list, and a wrapper top where a parameter differs from the testbench's own."""
    rtl = rtl_files(run.bench, replacements)
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"{KIT}/primitives.v", f"-v {KIT}/sky130_fd_sc_hd.v"]
    if "rtl/sram_512x32.sv" in rtl:
        lines.append(SRAM_MODEL)
    lines += rtl + [f"tests/unit/{run.bench}.sv"]
    if run.parameters:
        overrides = ", ".join(f".{name}({value})" for name, value in run.parameters.items())
        wrapper = work / f"{run.name}_top.sv"
        wrapper.write_text(f"module {run.name}_top;\n  {run.bench} #({overrides}) bench ();\nendmodule\n")
        lines.append(str(wrapper))
    lines = [os.path.expandvars(replacements.get(line, line)) for line in lines]
    file_list = work / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    return [line.split()[-1] for line in lines
            if not line.startswith("+") and not (ROOT / line.split()[-1]).exists()]


def judge(run, status, text):
    """Give the run its verdict from the exit, its own verdict line and its failure lines."""
    lines = [line.strip() for line in text.splitlines()]
    failures = [line for line in lines if FAILURE.search(line)]
    if status is None:
        return f"timed out after {run.timeout} s"
    if status != 0:
        return f"exited with {status}: " + (failures[0] if failures else "no failure line of the testbench's own")
    if failures:
        return failures[0]
    if not any(run.pass_line.search(line) for line in lines):
        return "no verdict line"
    if run.expected_cases is not None:
        summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)][-1]
        absent = [case for case in run.expected_cases
                  if not any(line.startswith(f"{run.bench}: case {case}:") and line.endswith(", pass")
                             for line in lines)]
        if int(summary.group(1)) != len(run.expected_cases) or absent:
            return f"{summary.group(0)} of {len(run.expected_cases)} cases, no pass for {', '.join(absent) or 'none'}"
    return None


def execute(run, out, simulator, timeout, processors, replacements):
    work = out / run.name
    work.mkdir(parents=True, exist_ok=True)
    run.timeout = timeout
    start = time.monotonic()

    # Collect the sources
    missing = write_sources(run, work, replacements)
    if missing:
        run.reason = "missing " + ", ".join(missing)
        return run

    # Build and run on one processor of its own. The simulator sizes its thread
    # pool to the processors that it may use, so this pins it to one thread.
    command = simulator + ["-f", str(work / "files.f")] + run.plusargs
    log = work / "run.log"
    processor = processors.get()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, preexec_fn=lambda: os.sched_setaffinity(0, {processor}))
        status = result.returncode
        text = result.stdout
    except subprocess.TimeoutExpired as error:
        status = None
        text = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
    except (OSError, subprocess.SubprocessError) as error:
        status = -1
        text = f"cannot start {command[0]}: {error}\n"
    finally:
        processors.put(processor)
    log.write_text(" ".join(command) + "\n" + text)
    run.seconds = time.monotonic() - start

    # Judge it
    reason = judge(run, status, text)
    run.verdict = "PASS" if reason is None else "FAIL"
    run.reason = reason or ""
    return run


def main():
    parser = argparse.ArgumentParser(description="Build and run every unit testbench in tests/unit.")
    parser.add_argument("--out", default="build/unit", help="work folder (default build/unit)")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run side by side (default 4)")
    parser.add_argument("--timeout", type=int, default=600, help="wall-clock limit of one simulation in seconds")
    parser.add_argument("--bench", action="append", help="run this testbench only (repeatable)")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="compile OTHER in place of FILE, an RTL file or a testbench")
    args = parser.parse_args()
    replacements = dict(item.split("=", 1) for item in args.replace)

    out = Path(args.out)
    out = out if out.is_absolute() else ROOT / out
    out.mkdir(parents=True, exist_ok=True)
    simulator = make_variable("SIMULATOR")
    if "PDK_ROOT" not in os.environ:
        print("unit: PDK_ROOT is not set, so the cell models cannot be found")
        print("0 passed, 1 failed")
        return 1

    # Plan the runs of every testbench
    benches = sorted(path.stem for path in HERE.glob("*_tb.sv"))
    unknown = sorted(set(args.bench or []) - set(benches))
    if unknown:
        print(f"unit: no testbench named {', '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1
    benches = [bench for bench in benches if not args.bench or bench in args.bench]
    runs, problems = plan(benches)
    for bench, items in problems.items():
        for item in items:
            print(f"unit: {bench}: {item}")
    jobs = max(1, min(args.jobs, len(os.sched_getaffinity(0))))
    print(f"unit: {len(runs)} runs of {len(benches)} testbenches, {jobs} at a time on one processor each, in {out}",
          flush=True)

    # Run them, one processor each
    processors = queue.Queue()
    for processor in sorted(os.sched_getaffinity(0))[:jobs]:
        processors.put(processor)
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=processors.qsize()) as pool:
        for run in pool.map(lambda item: execute(item, out, simulator, args.timeout, processors, replacements), runs):
            detail = f" ({run.reason})" if run.reason else ""
            print(f"unit: {run.name:40s} {run.verdict} {run.seconds:6.1f} s{detail}", flush=True)
    elapsed = time.monotonic() - started

    # Report each testbench
    lines = []
    failed = 0
    for bench in benches:
        own = [run for run in runs if run.bench == bench]
        passed = sum(run.verdict == "PASS" for run in own)
        good = own and passed == len(own) and bench not in problems
        failed += 0 if good else 1
        lines.append(f"{bench:20s} {'PASS' if good else 'FAIL'}, {passed} of {len(own)} runs passed")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"unit: {line}")
    print(f"unit: {len(runs)} runs in {elapsed:.1f} s, logs in {out}")
    print(f"{len(benches) - failed} passed, {failed} failed")
    return 1 if failed or not benches else 0


if __name__ == "__main__":
    sys.exit(main())
