#!/usr/bin/env python3
"""Resets test with the repaired wait_dem."""

import argparse
import difflib
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH = ROOT / "tb"
PATCH = HERE / "wait_dem.patch"
FUNCTION_START = "function automatic realtime delay_after_edges("
DEFAULT_PERIOD_NS = 13.333
DEFAULT_SEED = 2
SUMMARY = re.compile(r"run resets: (\d+) errors")
ERROR = re.compile(r"\b(?:error|fatal)\b", re.IGNORECASE)
PROGRESS = re.compile(r"^\s*[\d.]+\s*(?:ns|ps)?\s+(?:axi_aresetn|dem_rst_n|core_rst_n|one-cycle|clk_core|case|class)")


def say(text):
    print(f"bench_delay: {text}", flush=True)


def simulator():
    """Read the simulator command from the tools' make include."""
    text = (ROOT / "tools" / "tools.mk").read_text()
    match = re.search(r"^SIMULATOR\s*:?=\s*(.+)$", text, re.MULTILINE)
    if not match:
        raise RuntimeError("no SIMULATOR in tools/tools.mk")
    return shlex.split(match.group(1))


def read_patch():
    """Split the patch into its file and the old and new text of each hunk."""
    target = None
    hunks = []
    for line in PATCH.read_text().splitlines():
        if line.startswith("+++ "):
            target = line[4:].strip()
        elif line.startswith("--- "):
            continue
        elif line.startswith("@@"):
            hunks.append(([], []))
        elif hunks and line[:1] in (" ", "-", "+"):
            if line[0] != "+":
                hunks[-1][0].append(line[1:])
            if line[0] != "-":
                hunks[-1][1].append(line[1:])
        elif line.strip():
            raise RuntimeError(f"unparsed line in {PATCH.name}: {line}")
    if target is None or not hunks:
        raise RuntimeError(f"{PATCH.name} holds no hunk")
    if not target.startswith("tb/"):
        raise RuntimeError(f"{PATCH.name} names {target}, which is not in tb/")
    return target, [("\n".join(old) + "\n", "\n".join(new) + "\n") for old, new in hunks]


def function_lines(lines):
    """Line numbers of delay_after_edges, from its header to its endfunction."""
    starts = [index for index, line in enumerate(lines) if FUNCTION_START in line]
    if len(starts) != 1:
        raise RuntimeError(f"delay_after_edges found {len(starts)} times in the testbench")
    end = next(index for index in range(starts[0], len(lines)) if lines[index].strip() == "endfunction")
    return range(starts[0], end + 1)


def make_copy(work, repair):
    """Copy tb/ and repair delay_after_edges in the copy, then compare the copy with tb/."""
    copy = work / "tb"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(BENCH, copy)
    if not repair:
        return copy

    # Apply each hunk at exactly one place
    target, hunks = read_patch()
    path = work / target
    text = path.read_text()
    for old, new in hunks:
        count = text.count(old)
        if count != 1:
            raise RuntimeError(f"a hunk of {PATCH.name} matches {count} places in {target}, not one")
        text = text.replace(old, new)
    path.write_text(text)

    # Check that the copy differs from tb/ in delay_after_edges alone
    for original in sorted(BENCH.rglob("*")):
        if original.is_dir():
            continue
        relative = original.relative_to(BENCH)
        changed = (copy / relative).read_bytes() != original.read_bytes()
        if changed and relative != Path(target).relative_to("tb"):
            raise RuntimeError(f"the copy differs from tb/ in {relative}")
    before = (BENCH / Path(target).relative_to("tb")).read_text().splitlines()
    after = path.read_text().splitlines()
    allowed = function_lines(before)
    matcher = difflib.SequenceMatcher(None, before, after, autojunk=False)
    edits = [opcode for opcode in matcher.get_opcodes() if opcode[0] != "equal"]
    if not edits:
        raise RuntimeError("the repaired copy equals tb/")
    for _, first, last, _, _ in edits:
        inside = first > allowed.start and last <= allowed.stop - 1
        if not inside:
            raise RuntimeError(f"the copy changes {target} at line {first + 1}, outside delay_after_edges")
    if len(function_lines(after)) - len(allowed) != len(after) - len(before):
        raise RuntimeError("the repair changes the length of the testbench outside delay_after_edges")
    say(f"{target}: {len(edits)} change(s), all inside delay_after_edges (lines {allowed.start + 1} to {allowed.stop})")
    return copy


def write_file_list(path, copy, netlist):
    """Bench file list with the netlist in place of the RTL and the copy in place of tb/."""
    lines = []
    design = False
    for line in (copy / "bench.f").read_text().splitlines():
        line = os.path.expandvars(line.strip())
        if not line or line.startswith("//"):
            continue
        if line.startswith("rtl/"):
            if not design:
                lines.append(str(netlist))
                design = True
            continue
        if line.startswith("tb/"):
            line = str(copy / line[3:])
        if "sky130_fd_sc_hd.v" in line:
            line = "-v " + line
        lines.append(line)
    if not design:
        raise RuntimeError("tb/bench.f names no RTL file to replace with the netlist")
    path.write_text("\n".join(lines) + "\n")
    return [line.split()[-1] for line in lines if not line.startswith(("-D", "+")) and not Path(line.split()[-1]).exists()]


def run(command, log, timeout, cpus):
    """Run the simulation, echo its progress and keep its output; None on a time-out."""
    say(" ".join(command) + f" (on CPUs {','.join(str(cpu) for cpu in cpus)})")
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       preexec_fn=lambda: os.sched_setaffinity(0, cpus))
        except OSError as error:
            output.write(f"{error}\n")
            say(f"cannot start {command[0]}: {error}")
            return -1
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            output.write(line)
            output.flush()
            if "warning" not in line.lower():
                print(line, end="", flush=True)
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    return None if timed_out else status


def judge(text, status, timeout, clock_line):
    """A pass needs exit 0, the clock, the run's summary with no error, BENCH PASS and no error line."""
    reasons = []
    if clock_line not in text:
        reasons.append(f"the run did not report '{clock_line}'")
    if status is None:
        reasons.append(f"timed out after {timeout} s")
    elif status != 0:
        reasons.append(f"the simulation exited with {status}")
    summaries = SUMMARY.findall(text)
    if not summaries:
        reasons.append("no summary line of the resets run")
    elif int(summaries[-1]) != 0:
        reasons.append(f"the run counted {summaries[-1]} errors")
    verdicts = [line.strip() for line in text.splitlines() if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        reasons.append("verdict " + (", ".join(verdicts) if verdicts else "missing"))
    errors = [line for line in text.splitlines() if ERROR.search(line) and "warning" not in line.lower()]
    if errors:
        reasons.append(f"{len(errors)} error line(s), the first: {errors[0].strip()}")
    return reasons


def main():
    parser = argparse.ArgumentParser(description="Run the testbench's resets test on a netlist with wait_dem(0) repaired.")
    parser.add_argument("--netlist", default="build/synth/panpipe_acq.v",
                        help="gate-level netlist of panpipe_acq (default build/synth/panpipe_acq.v)")
    parser.add_argument("--period-ns", type=float, default=DEFAULT_PERIOD_NS,
                        help="clk_pll period in ns (default 13.333)")
    parser.add_argument("--unrepaired", action="store_true", help="run the unmodified copy of tb/, which must fail")
    parser.add_argument("--seed", type=int, action="append",
                        help=f"the testbench's +seed, repeatable (default {DEFAULT_SEED}, which draws 0 cycles at a "
                             "negative delay in the simulator)")
    parser.add_argument("--timeout", type=int, default=3600, help="wall-clock limit of each run in seconds")
    parser.add_argument("--cpus", type=int, default=4, help="CPUs the simulation may use (default 4)")
    parser.add_argument("--out", default="build/owncheck/bench_delay", help="work folder")
    args = parser.parse_args()

    if args.period_ns <= 0.0:
        parser.error(f"a clk_pll period must be positive, not {args.period_ns} ns")
    netlist = Path(args.netlist)
    netlist = (netlist if netlist.is_absolute() else ROOT / netlist).resolve()
    name = "unrepaired" if args.unrepaired else "repaired"
    work = Path(args.out)
    work = (work if work.is_absolute() else ROOT / work) / name
    work.mkdir(parents=True, exist_ok=True)
    seeds = args.seed or [DEFAULT_SEED]
    cpus = sorted(os.sched_getaffinity(0))[:max(args.cpus, 1)]
    passed = 0
    failed = 0

    # Make the copy and the file list
    try:
        copy = make_copy(work, not args.unrepaired)
        file_list = work / "files.f"
        missing = write_file_list(file_list, copy, netlist)
        command = simulator()
    except (OSError, RuntimeError, StopIteration) as error:
        say(f"cannot prepare the run: {error}")
        print("0 passed, 1 failed")
        return 1
    if missing:
        say("missing " + ", ".join(missing))
        print("0 passed, 1 failed")
        return 1
    say(f"{name} copy of tb/ in {copy}, netlist {netlist}, clk_pll {args.period_ns:g} ns")

    # Run the resets test once for each seed
    for seed in seeds:
        log = work / f"resets_seed{seed}.log"
        plusargs = ["+test=resets", f"+seed={seed}", f"+period_ns={args.period_ns:g}"]
        start = time.monotonic()
        status = run(command + ["-f", str(file_list)] + plusargs, log, args.timeout, cpus)
        wall = time.monotonic() - start
        text = log.read_text()
        reasons = judge(text, status, args.timeout, f"clk_pll {args.period_ns:.3f} ns")
        steps = [line.strip() for line in text.splitlines() if PROGRESS.match(line)]
        ends = re.findall(r"^\s*([\d.]+\s*(?:ns|ps)?)\s+run resets:", text, re.MULTILINE)
        simulated = ends[-1] if ends else "unknown"
        say(f"seed {seed}: wall {wall:.0f} s, simulated to {simulated}, last step: {steps[-1] if steps else 'none'}")
        if "one-cycle dem_rst_n in monitor" in text and "after one-cycle dem_rst_n" not in text:
            say(f"seed {seed}: the one-cycle dem_rst_n loop never ended")
        if reasons:
            failed += 1
            say(f"seed {seed} FAIL: " + "; ".join(reasons))
        else:
            passed += 1
            say(f"seed {seed} PASS")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
