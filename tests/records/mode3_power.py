#!/usr/bin/env python3
"""Power of another bench run on a sign-off run's netlist."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[1] / "tests" / "gating"))
import standby_power as power  # noqa: E402
import tie_gate  # noqa: E402
from run import Unreadable as GatingUnreadable, read_liberty, read_libraries  # noqa: E402

# Sign-off configurations whose workload this compares with, by their clk_pll period
CONFIGURATIONS = {"acquisition": power.CONFIGURATIONS["acquisition"], "fast": power.CONFIGURATIONS["fast"]}
WORKLOAD = "workload"
TEST = "acquire_m3g3"
MODE = 3
WORKLOAD_MODE = 1
Unreadable = power.Unreadable


def progress(text):
    print(f"mode 3 power: {text}", file=sys.stderr, flush=True)


def swap(text, old, new, what):
    """Replace the one occurrence of old in a recorded command or script."""
    if text.count(old) != 1:
        raise Unreadable(f"'{old}' occurs {text.count(old)} times in {what}, not once")
    return text.replace(old, new)


def shell(command, log):
    progress(f"{command[:150]}{' ...' if len(command) > 150 else ''} (log {log})")
    started = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(["bash", "-c", command], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        raise Unreadable(f"exit {result.returncode} after {time.monotonic() - started:.0f} s, see {log}")
    progress(f"done in {time.monotonic() - started:.0f} s: {log}")


def bench_run(command, log, counts, reuse):
    """Run one recorded bench command, or keep the counts of an earlier pass when asked."""
    if reuse and counts.is_file() and log.is_file() and "BENCH PASS" in log.read_text().splitlines():
        progress(f"reusing {counts} of an earlier pass")
    else:
        counts.unlink(missing_ok=True)
        shell(command, log)
    lines = power.need(log).read_text().splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise Unreadable(f"{log} does not end in BENCH PASS")
    power.need(counts)


def window_of(words):
    """The counted window of a recorded bench command, in ns."""
    bounds = {"from": 0.0, "to": float("inf")}
    for word in words:
        match = re.match(r"\+so_(from|to)_ns=(.*)$", word)
        if match:
            try:
                bounds[match.group(1)] = float(match.group(2))
            except ValueError:
                raise Unreadable(f"unreadable window bound '{word}' in the activity run's command") from None
    return bounds["from"], bounds["to"]


def read_counts(path, nets):
    """Length of the run and each counted net's transitions and time high, in ns."""
    lines = power.need(path).read_text().splitlines()
    try:
        length = float(lines[0])
    except ValueError:
        raise Unreadable(f"{path}:1: unreadable run length '{lines[0][:60]}'") from None
    if len(lines) - 1 < len(nets):
        raise Unreadable(f"{path} has {len(lines) - 1} rows for {len(nets)} counted nets")
    counts = {}
    for number, (net, line) in enumerate(zip(nets, lines[1:]), start=2):
        fields = line.split()
        try:
            if len(fields) != 2:
                raise ValueError
            counts[net] = (float(fields[0]), float(fields[1]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: unreadable row '{line[:60]}'") from None
    return length, counts


def activity_lines(path, terms, counts, span, check):
    """The activity file's lines with each pin's figures from counts; with check, hold them to the file."""
    output = []
    mapped = 0
    wrong = []
    unmapped = []
    for number, line in enumerate(power.need(path).read_text().split("\n"), start=1):
        match = power.ACTIVITY.match(line)
        if not match:
            if line and not line.strip().startswith(power.ACTIVITY_CODE):
                raise Unreadable(f"{path}:{number}: unexpected line '{line[:80]}'")
            output.append(line)
            continue
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        term = terms.get(name)
        figures = tie_gate.rate(term, counts, span) if term else None
        if figures is None:
            unmapped.append(name)
            output.append(line)
            continue
        mapped += 1
        text = f"{figures[0]:.6g} {figures[1]:.6g}"
        if check and text != f"{match.group(2)} {match.group(3)}":
            wrong.append(f"{name}: {text} against {match.group(2)} {match.group(3)} ({path}:{number})")
        output.append(line[:match.start(2) - 1] + f"{{{text}}}")
    if unmapped:
        raise Unreadable(f"{len(unmapped)} annotated pins have no counted net, such as {unmapped[0]}")
    if wrong:
        for text in wrong[:10]:
            progress(f"  different: {text}")
        raise Unreadable(f"the pin map gives other figures than the run's own activity on {len(wrong)} of "
                         f"{mapped} pins")
    return output, mapped


def power_session(run, work, annotate):
    """Repeat the run's power session on another activity file, in a folder of its own."""
    folder = work / "power"
    folder.mkdir(parents=True, exist_ok=True)
    script = power.need(run / "power" / "power.tcl").read_text()
    script = swap(script, f'set ::so::here "{run / "power"}"', f'set ::so::here "{folder}"', "power.tcl")
    script = swap(script, f'set ::so::annotate "{run / "activity" / "activity.tcl"}"',
                  f'set ::so::annotate "{annotate}"', "power.tcl")
    (folder / "power.tcl").write_text(script)
    for name in re.findall(r"^source (\S+\.sdc)$", script, re.M):
        shutil.copy(power.need(run / "power" / name), folder / name)
    command = power.need(run / "power" / "power.log.cmd").read_text().strip()
    command = swap(command, f"cd {run / 'power'} ", f"cd {folder} ", "power.log.cmd")
    command = swap(command, f" {run / 'power' / 'power.tcl'}", f" {folder / 'power.tcl'}", "power.log.cmd")
    (folder / "instances.tsv").unlink(missing_ok=True)
    shell(command, folder / "power.log")
    log = (folder / "power.log").read_text()
    pins = re.search(r"^PINS (\d+)$", log, re.M)
    if "SCRIPT FINISHED" not in log or not pins:
        raise Unreadable(f"the power session did not finish, see {folder / 'power.log'}")
    left = [line for line in (folder / "unannotated.txt").read_text().splitlines() if line]
    own = [line for line in power.need(run / "power" / "power.log").read_text().splitlines() if line.startswith("PINS ")]
    if own != [f"PINS {pins.group(1)}"]:
        raise Unreadable(f"the power session saw {pins.group(1)} pins, the run's own {' '.join(own) or 'none'}")
    if len(left) > 0.05 * int(pins.group(1)):
        raise Unreadable(f"{len(left)} of {pins.group(1)} pins have no activity")
    progress(f"power of {pins.group(1)} pins, {len(left)} without activity")
    return folder / "instances.tsv", len(left)


def by_key(instances, keys, dynamic=False):
    """Total power by key, or its internal and switching parts alone."""
    totals = defaultdict(float)
    for name, values in instances.items():
        totals[keys[name]] += values[1] + values[2] if dynamic else values[4]
    return totals


def bench_summary(log, test):
    """The bench's clk_pll period, case, estimates and closing line of a run."""
    text = power.need(log).read_text()
    start = re.search(rf"^\s*\S+ ns run {test}, seed \d+, clk_pll (\S+) ns", text, re.M)
    if not start:
        raise Unreadable(f"{log} has no opening line of the run {test}")
    cases = re.findall(r"^\s*\S+ ns case (\w+): mode (\d+) guard (\d+)", text, re.M)
    found = re.findall(r"^\s*\S+ ns estimate update: mode (\d+) guard (\d+)", text, re.M)
    match = re.search(rf"^\s*(\S+) ns run {test}: (\d+) errors, (\d+) writes, (\d+) reads, (\d+) estimate and "
                      rf"(\d+) TMCC updates$", text, re.M)
    if not match:
        raise Unreadable(f"{log} has no closing line of the run {test}")
    end, errors, writes, reads, estimates, tmcc = match.groups()
    search = re.findall(r"^\s*(\S+) ns frequency search .* done", text, re.M)
    updates = [float(moment) for moment in re.findall(r"^\s*(\S+) ns TMCC update:", text, re.M)]
    on_pll = re.search(r"^\s*(\S+) ns clk_core on clk_pll$", text, re.M)
    return {"end_ns": float(end), "writes": int(writes), "reads": int(reads), "estimates": int(estimates),
            "tmcc": int(tmcc), "tmcc_at_ns": updates, "search_done_ns": float(search[-1]) if search else None,
            "period_ns": float(start.group(1)), "cases": cases, "found": found,
            "on_pll_ns": float(on_pll.group(1)) if on_pll else None}


def hold_to_mode(summary, test, mode, period):
    """The run must be of cases of one mode, estimated as that mode, at the grade's clk_pll period."""
    if abs(summary["period_ns"] - period) > 0.0005:
        raise Unreadable(f"the run {test} ran clk_pll at {summary['period_ns']} ns, not {period} ns")

    # The bench prints the mode as dem_mode codes it, one less than the mode's number
    modes = {int(case[1]) + 1 for case in summary["cases"]}
    if modes != {mode}:
        raise Unreadable(f"the run {test} loads cases of mode {', '.join(map(str, sorted(modes))) or 'none'}, "
                         f"not mode {mode} alone")
    found = {int(estimate[0]) + 1 for estimate in summary["found"]}
    if found != {mode}:
        raise Unreadable(f"the run {test} gives estimates of mode {', '.join(map(str, sorted(found))) or 'none'}, "
                         f"not mode {mode} alone")


def main():
    parser = argparse.ArgumentParser(description="Power of a bench run other than the workload on the final "
                                                 "netlist of a sign-off run, beside the workload's.")
    parser.add_argument("--configuration", choices=sorted(CONFIGURATIONS), default="acquisition",
                        help="the sign-off configuration that made the run")
    parser.add_argument("--signoff", required=True, help="sign-off run folder with the workload's activity and power")
    parser.add_argument("--test", default=TEST, help="bench test to run in place of the workload")
    parser.add_argument("--work", required=True, help="own folder for the runs, the activity and the power")
    parser.add_argument("--run", default="", help="run named in the table titles, such as 'run 19'")
    parser.add_argument("--out", default="", help="file for the tables (default: WORK/TEST_power.rst)")
    parser.add_argument("--reuse", action="store_true", help="keep the counts of an earlier pass in WORK")
    args = parser.parse_args()
    setting = CONFIGURATIONS[args.configuration]
    run = Path(args.signoff).resolve()
    work = Path(args.work).resolve()
    out = Path(args.out or work / f"{args.test}_power.rst")
    power.PROGRESS = "mode 3 power"
    started = time.monotonic()
    try:
        output = measure(args, setting, run, work)
    except (Unreadable, GatingUnreadable, OSError, KeyError, ValueError) as error:
        progress(f"FAIL: {error}")
        return 1
    except SystemExit as error:
        progress(f"FAIL: {error}")
        return 1
    sys.stdout.write(output)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(output)
    progress(f"tables written to {out} after {time.monotonic() - started:.0f} s")
    return 0


def measure(args, setting, run, work):
    for folder in ("activity", "power", "logs"):
        (work / folder).mkdir(parents=True, exist_ok=True)
    activity = run / "activity"

    # Check every recorded file first, since the runs take minutes
    for name in ("activity/run.log.cmd", "activity/activity.tcl", "activity/flat.sv", "power/power.tcl",
                 "power/power.log.cmd", "power/power.log", "power/instances.tsv", "gatesim/final/flatten.log.cmd",
                 "layout/final.v", "report.json"):
        power.need(run / name)

    # Read the recorded workload run and hold it to the configuration
    recorded = power.need(activity / "run.log.cmd").read_text().strip()
    words = shlex.split(recorded)
    tests = [word for word in words if word.startswith("+test=")]
    if tests != [f"+test={WORKLOAD}"]:
        raise Unreadable(f"the recorded activity run is {' '.join(tests) or 'no test'}, not +test={WORKLOAD}")
    periods = [word[len("+period_ns="):] for word in words if word.startswith("+period_ns=")]
    try:
        period = float(periods[0]) if len(periods) == 1 else None
    except ValueError:
        period = None
    if period is None or abs(period - setting["period_ns"]) > 1e-6:
        raise Unreadable(f"the recorded activity run gives clk_pll as {' '.join(periods) or 'nothing'} "
                         f"(+period_ns), not {setting['period_ns']} ns of {setting['name']}")
    counts_word = [word for word in words if word.startswith("+so_counts=")]
    if len(counts_word) != 1:
        raise Unreadable("the recorded activity run names no counts file (+so_counts)")
    report = power.read_report(run)
    if report is None:
        raise Unreadable(f"no report.json in {run}")
    if report["name"] != setting["name"]:
        raise Unreadable(f"the run's report is of {report['name']}, not {setting['name']}")
    config = power.project_root(run) / "signoff" / f"{setting['name']}.toml"
    allowances = power.read_allowance(power.project_root(run), config)
    if len(allowances) != 1:
        raise Unreadable(f"{len(allowances)} files of {config} set the SRAM's macro_mw, not one")
    macro_mw = allowances[0][1]
    progress(f"{run}: {setting['name']}, clk_pll {setting['period_ns']} ns, {macro_mw:.3f} mW added to each SRAM")

    # Run the test, then take the workload's counts that the run kept or repeat the workload
    kept = Path(counts_word[0][len("+so_counts="):])
    repeat = not (kept.is_file() and kept.stat().st_size > 0)
    workload_counts = work / "counts_workload.txt" if repeat else kept
    workload_log = work / "logs" / "workload.log" if repeat else activity / "run.log"
    test_counts = work / f"counts_{args.test}.txt"
    workload_command = recorded.replace(counts_word[0], f"+so_counts={workload_counts}")
    test_command = swap(recorded, f"+test={WORKLOAD}", f"+test={args.test}", "the recorded run command")
    test_command = test_command.replace(counts_word[0], f"+so_counts={test_counts}")
    test_command = " ".join(word for word in test_command.split(" ") if not word.startswith(("+so_from_ns=",
                                                                                               "+so_to_ns=")))
    saved = work / "activity" / "run.log.cmd"
    if args.reuse and saved.is_file() and saved.read_text() != test_command + "\n":
        raise Unreadable(f"--reuse: {saved} holds another command than this pass's")
    saved.write_text(test_command + "\n")
    progress(f"workload counts {'repeated' if repeat else 'kept by the run'}: {workload_counts}")
    bench_run(test_command, work / "activity" / "run.log", test_counts, args.reuse)
    summary = bench_summary(work / "activity" / "run.log", args.test)
    hold_to_mode(summary, args.test, MODE, setting["period_ns"])
    progress(f"{args.test} is a mode {MODE} case, estimated as mode {MODE}, at clk_pll {summary['period_ns']} ns")
    if repeat:
        bench_run(workload_command, workload_log, workload_counts, args.reuse)
    workload_summary = bench_summary(workload_log, WORKLOAD)
    hold_to_mode(workload_summary, WORKLOAD, WORKLOAD_MODE, setting["period_ns"])

    # Map each annotated pin to its counted net with the recorded flattening
    flatten = power.need(run / "gatesim" / "final" / "flatten.log.cmd").read_text().strip()
    flatten = re.sub(r"^cd \S+ ", f"cd {work} ", flatten)
    if not (args.reuse and (work / "flat.json").is_file()):
        shell(flatten, work / "logs" / "flatten.log")
    design = json.loads(power.need(work / "flat.json").read_text())
    top = re.search(r"hierarchy -top (\w+)", flatten)
    if not top or top.group(1) not in design.get("modules", {}):
        raise Unreadable("the flattened netlist has no top module of the recorded flattening")
    cells = {}
    macros = set()
    for number, library in enumerate(read_libraries(run)):
        found = read_liberty(library, macro=number > 0)
        cells.update(found)
        macros |= set(found) if number > 0 else set()
    terms = tie_gate.pin_terms(design["modules"][top.group(1)], cells, macros)
    nets = tie_gate.sampled_nets(power.need(activity / "flat.sv").read_text())
    if not nets:
        raise Unreadable(f"{activity / 'flat.sv'} samples no nets")

    # Hold the map to the run's own activity, then write the test's
    start, stop = window_of(words)
    length, counts = read_counts(workload_counts, nets)
    _, mapped = activity_lines(activity / "activity.tcl", terms, counts, min(length, stop) - start, check=True)
    progress(f"{mapped} pins mapped, each equal to the run's own activity over {start:.0f} to "
             f"{min(length, stop):.0f} ns")
    test_length, test_counts_by_net = read_counts(test_counts, nets)
    lines, _ = activity_lines(activity / "activity.tcl", terms, test_counts_by_net, test_length, check=False)
    annotate = work / "activity" / "activity.tcl"
    annotate.write_text("\n".join(lines))
    progress(f"activity of {args.test} over 0 to {test_length:.0f} ns written to {annotate}")

    # Power of the test's activity with the run's own session
    test_instances_path, left = power_session(run, work, annotate)

    # Read both instance tables and class them alike
    pdk_liberty = [library for library in read_libraries(run) if library.name.startswith(power.KIT)]
    if len(pdk_liberty) != 1 or power.TYPICAL not in pdk_liberty[0].name:
        raise Unreadable(f"the run's power session reads no {power.KIT} Liberty at {power.TYPICAL}")
    liberty = power.read_liberty_cells(pdk_liberty[0])
    netlist = power.read_netlist(run / "layout" / "final.v")
    sides = {}
    for side, path, activity_path in ((args.test, test_instances_path, annotate),
                                      (WORKLOAD, run / "power" / "instances.tsv", activity / "activity.tcl")):
        instances = power.read_instances(path)
        missing = [name for name in netlist if name not in instances]
        if missing:
            raise Unreadable(f"{len(missing)} instances of the netlist have no power in {path}, such as {missing[0]}")
        classes = {name: power.power_class(name, values[0], liberty) for name, values in instances.items()}
        sram = power.sram_rows(instances, power.read_activity(activity_path), netlist, liberty)
        sides[side] = {"instances": instances, "classes": classes, "srams": sram,
                       "total": sum(values[4] for values in instances.values()) + len(sram) * macro_mw * 1e-3}
    if "power_mw" in report["figures"] and abs(sides[WORKLOAD]["total"] * 1e3 - report["figures"]["power_mw"]) > 5e-4:
        raise Unreadable(f"the workload's instances and allowance give {sides[WORKLOAD]['total'] * 1e3:.4f} mW, "
                         f"the run's report {report['figures']['power_mw']:.4f} mW")
    units = power.attribute(netlist, liberty)
    for name in sides[args.test]["instances"]:
        units.setdefault(name, power.PHYSICAL_ROW)
    return tables(args, setting, sides, units, macro_mw, summary, workload_summary, (start, min(length, stop)),
                  test_length, left, run, repeat)


def compared(key, now, before):
    """A table row of two figures in mW and their difference."""
    return [key, f"{now:.3f}", *power.difference(now, before)]


def tables(args, setting, sides, units, macro_mw, summary, workload_summary, window, test_length, left, run,
           repeat):
    test, work = sides[args.test], sides[WORKLOAD]
    of_run = f", {args.run}" if args.run else ""
    grade = f"clk_pll {setting['period_ns']} ns"
    allowance = len(test["srams"]) * macro_mw
    columns = [f"``{args.test}`` (mode 3)", "``workload`` (mode 1)", "Difference"]
    text = []

    # Power by class
    mine = by_key(test["instances"], test["classes"], dynamic=True)
    theirs = by_key(work["instances"], work["classes"], dynamic=True)
    srams = sorted((key for key in set(mine) | set(theirs) if key.startswith("SRAM ")
                    and key.split()[1] in power.SRAM_ORDER),
                   key=lambda key: power.SRAM_ORDER.index(key.split()[1]))
    rows = [compared(key, mine.get(key, 0.0) * 1e3, theirs.get(key, 0.0) * 1e3)
            for key in power.CLASS_ORDER + srams]
    rows.append(compared(power.ALLOWANCE_ROW, allowance, allowance))
    rows.append(compared("leakage of every class", sum(values[3] for values in test["instances"].values()) * 1e3,
                         sum(values[3] for values in work["instances"].values()) * 1e3))
    rows.append(compared(power.TOTAL, test["total"] * 1e3, work["total"] * 1e3))
    text.append(power.list_table(f"Acquisition power at {power.TYPICAL} by class, leakage apart, {grade} (mW){of_run}",
                                 ["Class"] + columns, rows, [40, 12, 12, 10]))

    # Power by unit
    mine = by_key(test["instances"], units)
    theirs = by_key(work["instances"], units)
    rows = [compared(f"``{key}``" if key.startswith("u_") else key, mine.get(key, 0.0) * 1e3,
                     theirs.get(key, 0.0) * 1e3)
            for key in sorted(set(mine) | set(theirs), key=lambda key: -mine.get(key, 0.0))]
    rows.append(compared(power.ALLOWANCE_ROW, allowance, allowance))
    rows.append(compared(power.TOTAL, test["total"] * 1e3, work["total"] * 1e3))
    text.append(power.list_table(f"Acquisition power at {power.TYPICAL} by unit, {grade} (mW){of_run}",
                                 ["Unit"] + columns, rows, [40, 12, 12, 10]))

    # SRAM accesses
    rows = []
    for mine_sram, their_sram in zip(test["srams"], work["srams"]):
        if mine_sram["label"] != their_sram["label"]:
            raise Unreadable(f"SRAM {mine_sram['label']} stands beside {their_sram['label']}")
        rows.append([mine_sram["label"], f"{100.0 * mine_sram['enabled']:.2f}", f"{mine_sram['rate'] / 1e6:.4f}",
                     f"{mine_sram['liberty'] * 1e3:.3f}", f"{100.0 * their_sram['enabled']:.2f}",
                     f"{their_sram['rate'] / 1e6:.4f}", f"{their_sram['liberty'] * 1e3:.3f}"])
    rows.append(["all", "", f"{sum(s['rate'] for s in test['srams']) / 1e6:.4f}",
                 f"{sum(s['liberty'] for s in test['srams']) * 1e3:.3f}", "",
                 f"{sum(s['rate'] for s in work['srams']) / 1e6:.4f}",
                 f"{sum(s['liberty'] for s in work['srams']) * 1e3:.3f}"])
    text.append(power.list_table(f"SRAM accesses, {grade}{of_run}",
                                 ["SRAM", "Mode 3: select asserted (%)", "Mode 3: accesses (M/s)",
                                  "Mode 3: Liberty (mW)", "Mode 1: select asserted (%)", "Mode 1: accesses (M/s)",
                                  "Mode 1: Liberty (mW)"], rows, [6, 10, 10, 10, 10, 10, 10]))

    # Where the figures come from and what they leave out
    text.append(
        f"The ``{args.test}`` figures come from the bench run ``+test={args.test}`` on the final netlist of the "
        f"sign-off run in ``{run}``, made with that run's recorded command for its workload and "
        f"``+period_ns={setting['period_ns']:g}``, and its power from the run's own power session on that "
        f"activity ({left} pins without activity). The run prints no window figures, so its activity is counted "
        f"over the whole run, 0 to {test_length:,.0f} ns, which takes in the reset and the bring-up on "
        f"``clk_ref`` before ``clk_core`` moves to ``clk_pll``, as the workload's window from 0 does. The "
        f"``workload`` figures are the sign-off run's own, over {window[0]:,.0f} to {window[1]:,.0f} ns. The "
        f"map from each annotated pin to its counted net, applied to the workload's counts "
        f"({'of a repeat of the recorded run' if repeat else 'that the run kept'}), gave exactly the run's own "
        "activity on every pin.")
    def selected(srams):
        names = [sram["label"] for sram in srams if sram["rate"] > 0.0]
        return ", ".join(names) if names else "none"

    text.append(
        f"Both columns add the limits' fixed {macro_mw:.3f} mW for each SRAM ({allowance:.3f} mW) to the "
        f"SRAMs' Liberty power. The SRAMs with accesses are {selected(test['srams'])} in mode 3 and "
        f"{selected(work['srams'])} in mode 1.")
    if summary["search_done_ns"] is None:
        raise Unreadable(f"the {args.test} run prints no end of its frequency search")
    if summary["on_pll_ns"] is None:
        raise Unreadable(f"the {args.test} run prints no switch of clk_core to clk_pll")
    decoded = sum(1 for moment in workload_summary["tmcc_at_ns"] if moment <= window[1])
    if summary["tmcc"]:
        tmcc = (f"The run has {summary['tmcc']} TMCC updates, against {decoded} in the workload's window, so the "
                "figure holds less TMCC decoding than the workload.")
    else:
        tmcc = (f"The run has no TMCC update, against {decoded} in the workload's window, so the figure leaves "
                "out TMCC frame sync and decoding at mode 3's carrier count.")
    text.append(
        f"The run reaches ``clk_pll`` at {summary['on_pll_ns'] / 1e3:,.1f} us, "
        f"{100.0 * summary['on_pll_ns'] / test_length:.1f}% of it, and ends "
        f"{(summary['end_ns'] - summary['search_done_ns']) / 1e3:,.1f} us after its frequency search is done, "
        f"with {summary['estimates']} estimate updates. {tmcc} It also leaves out register traffic beyond "
        f"the run's {summary['writes']} writes and {summary['reads']} reads, glitches, which a simulation without "
        "delays does not make, and any SRAM power beyond the SRAMs' typical Liberty and the fixed allowance.")
    return "\n\n".join(text) + "\n"


if __name__ == "__main__":
    sys.exit(main())
