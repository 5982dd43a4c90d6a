#!/usr/bin/env python3
"""Failing endpoints of a layout at a speed grade, by unit and by path class."""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = "tests/records/grade_paths.tcl"
GRADES = {
    "fast": {"acquisition": "constraints/acquisition_fast.sdc", "monitor": "constraints/monitor_fast.sdc"},
    "75": {"acquisition": "constraints/acquisition.sdc", "monitor": "constraints/monitor.sdc"},
}
MAJORITY = "u_tmcc_decoder.u_majority_decoder.*/D"
CLASSES = ("reset", "crossing", "port", "clock-gate enable", "SRAM read", "SRAM write", "loop-carried add",
           "feed-forward arithmetic", "fan-out", "other logic")
BINS = (-2.0, -1.5, -1.0, -0.5, 0.0, 0.5, 1.0, 2.0, 3.0, 5.0)
FANOUT = 16
RESET_PINS = ("/RESET_B", "/SET_B")
COLUMNS = ("slack_ns", "endpoint", "startpoint", "launch", "capture", "check", "cells", "adders", "xors",
           "max_fanout", "fanout_net", "macro", "loop")


def progress(text):
    print(f"grade paths: {text}", flush=True)


def layout_command():
    text = (ROOT / "tools" / "tools.mk").read_text()
    match = re.search(r"^LAYOUT\s*:?=\s*(.+)$", text, re.MULTILINE)
    if not match:
        sys.exit("grade paths: no LAYOUT in tools/tools.mk")
    return shlex.split(match.group(1))


def run_mode(args, mode, sdc, out):
    environment = dict(os.environ, GRADE_PATHS_DEF=args.layout, GRADE_PATHS_SPEF=args.spef or "",
                       GRADE_PATHS_SDC=sdc, GRADE_PATHS_OUT=str(out), GRADE_PATHS_FOCUS=MAJORITY)
    command = layout_command() + [SCRIPT]
    progress(f"{mode}: {' '.join(command)} with {sdc}")
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"grade paths: {mode} timed out after {args.timeout} s, see {log}")
    text = log.read_text()
    if result.returncode or f"wrote {out}" not in text:
        sys.exit(f"grade paths: {mode} ended with {result.returncode} before its table, see {log}")


def unit(name):
    instance = re.sub(r"\[\d+\]", "[*]", name.split("/")[0])
    parts = instance.split(".")
    if len(parts) == 1:
        return "ports" if "/" not in name else "top"
    keep = [part for part in parts[:-1] if part.startswith(("u_", "g_"))][:3]
    return ".".join(keep) or parts[0]


def path_class(row):
    end, start = row["endpoint"], row["startpoint"]
    if end.endswith(RESET_PINS) or start == "core_rst_n":
        return "reset"
    if row["check"] == "max_delay":
        return "crossing"
    if "/" not in start or "/" not in end or row["check"] == "output":
        return "port"
    if row["check"] == "gate":
        return "clock-gate enable"
    if row["macro"] == "1":
        return "SRAM read" if "u_macro/" in start else "SRAM write"
    arithmetic = int(row["adders"]) + int(row["xors"]) >= 3
    if row["loop"] == "1" and arithmetic:
        return "loop-carried add"
    if arithmetic:
        return "feed-forward arithmetic"
    if int(row["max_fanout"]) >= FANOUT:
        return "fan-out"
    return "other logic"


def read_table(path):
    rows, slacks, focus = [], [], None
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            sys.exit(f"grade paths: {path} has the columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"grade paths: {path}:{number}: no slack in {line.strip()}")
            if len(fields) == 2:
                slacks.append(slack)
            elif len(fields) == len(COLUMNS):
                slacks.append(slack)
                rows.append(dict(zip(COLUMNS, fields)))
            elif len(fields) == len(COLUMNS) + 2 and fields[-2] == "focus":
                focus = dict(zip(COLUMNS, fields))
            else:
                sys.exit(f"grade paths: {path}:{number}: {len(fields)} fields")
    if not slacks:
        sys.exit(f"grade paths: {path} holds no endpoint")
    if focus is None:
        sys.exit(f"grade paths: {path} holds no path of the majority-logic step")
    return rows, slacks, focus


def table(lines, header, body):
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append("   * - " + str(row[0]))
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def histogram(slacks):
    counts = Counter()
    for slack in slacks:
        for edge in BINS:
            if slack < edge:
                counts[edge] += 1
                break
        else:
            counts[None] += 1
    body, low = [], None
    for edge in BINS + (None,):
        label = (f"below {edge:+.1f}" if low is None else
                 f"{low:+.1f} to {edge:+.1f}" if edge is not None else f"{low:+.1f} and more")
        body.append([label, counts[edge]])
        low = edge
    return body


def report_mode(lines, mode, rows, slacks, focus):
    failing = [row for row in rows if float(row["slack_ns"]) < 0.0]
    worst = min(slacks)
    lines += [mode, "-" * len(mode), "",
              f"{len(failing)} of {len(slacks)} timed endpoints fail setup, the worst by {worst:.3f} ns, "
              f"{sum(float(row['slack_ns']) for row in failing):.1f} ns in all.", ""]
    by_class = defaultdict(list)
    by_unit = defaultdict(list)
    for row in failing:
        row["class"] = path_class(row)
        by_class[row["class"]].append(row)
        by_unit[(unit(row["endpoint"]), row["class"])].append(row)
    body = []
    for name in CLASSES:
        found = by_class.get(name, [])
        if found:
            first = min(found, key=lambda row: float(row["slack_ns"]))
            body.append([name, len(found), first["slack_ns"], f"``{first['startpoint']}`` to ``{first['endpoint']}``"])
    if body:
        table(lines, ["Class", "Endpoints", "Worst (ns)", "Worst path"], body)
    body = []
    for (name, kind), found in sorted(by_unit.items(), key=lambda item: min(float(r["slack_ns"]) for r in item[1])):
        first = min(found, key=lambda row: float(row["slack_ns"]))
        body.append([f"``{name}``", kind, len(found), first["slack_ns"], first["cells"], first["adders"],
                     first["max_fanout"]])
    if body:
        table(lines, ["Unit", "Class", "Endpoints", "Worst (ns)", "Cells", "Adder cells", "Fan-out"], body)
    lines += [f"Slack of every timed endpoint ({len(slacks)}):", ""]
    table(lines, ["Slack (ns)", "Endpoints"], histogram(slacks))
    lines += [f"Majority-logic step: ``{focus['startpoint']}`` to ``{focus['endpoint']}``, slack "
              f"{focus['slack_ns']} ns, {focus['cells']} cells of which {focus['adders']} adder and "
              f"{focus['xors']} XOR cells, class {path_class(focus)}.", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF of the placed or routed layout")
    parser.add_argument("--spef", help="extracted parasitics at ss (default: estimated from placement)")
    parser.add_argument("--grade", choices=sorted(GRADES), default="fast")
    parser.add_argument("--run", default="", help="the run that made the layout, for the title")
    parser.add_argument("--work", default="build/records/grade_paths")
    parser.add_argument("--out", default="build/records/grade_paths.rst")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    title = f"Failing endpoints at the {'faster' if args.grade == 'fast' else '75 MHz'} grade, ss_100C_1v60"
    lines = [title, "=" * len(title), "",
             f"Layout ``{args.layout}``{' (' + args.run + ')' if args.run else ''}, parasitics "
             f"{'from ``' + args.spef + '``' if args.spef else 'estimated from placement'}.", ""]
    for mode, sdc in GRADES[args.grade].items():
        out = work / f"{mode}.tsv"
        run_mode(args, mode, sdc, out)
        rows, slacks, focus = read_table(out)
        report_mode(lines, mode, rows, slacks, focus)
        progress(f"{mode}: {sum(1 for s in slacks if s < 0)} failing of {len(slacks)}, worst {min(slacks):.3f} ns")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()
