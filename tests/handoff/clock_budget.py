#!/usr/bin/env python3
"""Clock and port budgets of a top around the block."""

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

from grades import GRADES, chosen

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tests" / "handoff" / "clock_budget.tcl"
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
SLOW = "ss_100C_1v60"
CROSSING_LIMIT_NS = 0.6
DIRECTIONS = (("clk_cfg", "clk_core"), ("clk_core", "clk_cfg"))
SESSION_SECONDS = 900
NUMBER = r"-?\d+(?:\.\d+)?"

failures = []


def say(text):
    """Print one progress line whole, since sessions run in parallel threads."""
    sys.stdout.write(f"clock budget: {text}\n")
    sys.stdout.flush()


def fail(text):
    say(f"FAIL {text}")
    failures.append(text)


TOP = """module budget_top (clk_pll, clk_cfg, clk_ref, clk_dem, core_rst_n, dem_slow_ack);
  input clk_pll, clk_cfg, clk_ref, clk_dem, core_rst_n, dem_slow_ack;
  wire ack_registered, reset_buffered;
  sky130_fd_sc_hd__dfxtp_1 ack_register (.CLK(clk_dem), .D(dem_slow_ack), .Q(ack_registered));
  sky130_fd_sc_hd__buf_2 reset_buffer (.A(core_rst_n), .X(reset_buffered));
  panpipe_acq u_block (.clk_pll(clk_pll), .clk_cfg(clk_cfg), .clk_ref(clk_ref), .clk_dem(clk_dem),
                       .core_rst_n(reset_buffered), .dem_slow_ack(ack_registered));
endmodule
"""


def run_session(args, grade, mode, corner, offsets, name, side="flat", lines=()):
    """Run one timing session and return its output, or None when it did not run to its end."""
    work = Path(args.work)
    environment = dict(os.environ, BUDGET_HANDOFF=str(Path(args.handoff).resolve()), BUDGET_CORNER=corner,
                       BUDGET_MODE=mode, BUDGET_VIEW=grade.view(mode), BUDGET_PLL_PERIOD=f"{grade.pll_period:g}",
                       BUDGET_OFFSETS=" ".join(f"{offset:.4f}" for offset in offsets),
                       BUDGET_SRAM_LIB=str(Path(args.sram_lib).resolve()), BUDGET_SIDE=side)
    if side == "top":
        (work / "budget_top.v").write_text(TOP)
        (work / f"{name}.sdc").write_text("\n".join(lines) + "\n")
        environment.update(BUDGET_TOP=str((work / "budget_top.v").resolve()),
                           BUDGET_TOP_SDC=str((work / f"{name}.sdc").resolve()))
    command = [args.sta, "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    say(f"session {name} ({grade.name}, {side}, {mode}, {corner}, clk_cfg offsets {' '.join(map(str, offsets)) or 'none'})")
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SESSION_SECONDS)
        status, text = result.returncode, result.stdout
    except OSError as error:
        status, text = -1, f"cannot start {command[0]}: {error}\n"
    except subprocess.TimeoutExpired:
        status, text = -2, f"timed out after {SESSION_SECONDS} s\n"
    (work / f"{name}.log").write_text(text)
    # Fail on a warning too, because a SPEF node that the timer can't place drops its parasitics
    # without an error
    errors = [line for line in text.splitlines()
              if line.startswith(("Error", "ERROR", "Warning", "[WARNING")) or "Assertion" in line]
    if status != 0 or errors or "budget: done" not in text:
        reason = errors[0] if errors else f"no end line, last: {(text.splitlines()[-1:] or [''])[0]}"
        fail(f"session {name}: exit {status}, {reason}; see {work / (name + '.log')}")
        return None
    say(f"session {name} done")
    return text


def parse_session(text, name):
    """Read the check, skew and port lines of a session."""
    checks, skews, ports = {}, {}, {}
    check = re.compile(rf"check: ({NUMBER}) (\S+) (\S+) (max|min) ({NUMBER}) (\S+) (\S+)$")
    skew = re.compile(rf"skew: ({NUMBER}) pairs (\d+) worst ({NUMBER}) low ({NUMBER}) (\S+) (\S+) "
                      rf"high ({NUMBER}) (\S+) (\S+)$")
    port = re.compile(rf"port: (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")
    for line in text.splitlines():
        if line.startswith("check:"):
            match = check.match(line)
            if not match:
                fail(f"{name}: unparsed line: {line}")
                continue
            offset, source, target, delay, slack, start, end = match.groups()
            checks[(round(float(offset), 4), source, target, delay)] = {
                "slack_ns": float(slack), "startpoint": start, "endpoint": end}
        elif line.startswith("skew:"):
            match = skew.match(line)
            if not match:
                fail(f"{name}: unparsed line: {line}")
                continue
            groups = match.groups()
            skews[round(float(groups[0]), 4)] = {
                "pairs": int(groups[1]), "worst_ns": float(groups[2]),
                "delta_low_ns": float(groups[3]), "delta_low_pair": [groups[4], groups[5]],
                "delta_high_ns": float(groups[6]), "delta_high_pair": [groups[7], groups[8]]}
        elif line.startswith("port:"):
            match = port.match(line)
            if not match:
                fail(f"{name}: unparsed line: {line}")
                continue
            pin, endpoint, role, start, end, required, slack = match.groups()
            ports.setdefault(pin, []).append({
                "endpoint": endpoint, "check": role, "port_arrival_ns": float(start), "end_arrival_ns": float(end),
                "required_ns": float(required), "slack_ns": float(slack)})
    return checks, skews, ports


def crossing_complete(checks, skews, offsets, name):
    """Fail unless every offset has all four checks and its skew."""
    good = True
    for offset in offsets:
        key = round(offset, 4)
        for source, target in DIRECTIONS:
            for delay in ("max", "min"):
                if (key, source, target, delay) not in checks:
                    fail(f"{name}: no {delay} check from {source} to {target} at offset {offset}")
                    good = False
        if key not in skews:
            fail(f"{name}: no crossing skew at offset {offset}")
            good = False
    return good


def window(checks, skews, step):
    """Allowed clk_cfg arrival less clk_pll arrival at the pins, from the figures at offset 0.

    A source latency L on clk_cfg adds L to every clk_cfg launch and capture and to every delta
    (clk_cfg arrival less clk_core arrival at a pair), so each check gives one edge.
    """
    setup_to_core = checks[(0.0, "clk_cfg", "clk_core", "max")]["slack_ns"]
    hold_to_core = checks[(0.0, "clk_cfg", "clk_core", "min")]["slack_ns"]
    setup_to_cfg = checks[(0.0, "clk_core", "clk_cfg", "max")]["slack_ns"]
    hold_to_cfg = checks[(0.0, "clk_core", "clk_cfg", "min")]["slack_ns"]
    skew = skews[0.0]
    lower = {"crossing skew": -CROSSING_LIMIT_NS - skew["delta_low_ns"],
             "hold clk_cfg to clk_core": -hold_to_core,
             "setup clk_core to clk_cfg": -setup_to_cfg}
    upper = {"crossing skew": CROSSING_LIMIT_NS - skew["delta_high_ns"],
             "setup clk_cfg to clk_core": setup_to_core,
             "hold clk_core to clk_cfg": hold_to_cfg}
    lower_limit = max(lower, key=lower.get)
    upper_limit = min(upper, key=upper.get)
    exact = (lower[lower_limit], upper[upper_limit])
    rounded = (math.ceil(exact[0] / step - 1e-9) * step, math.floor(exact[1] / step + 1e-9) * step)
    return {"exact_ns": [round(value, 4) for value in exact], "min": round(rounded[0], 4),
            "max": round(rounded[1], 4), "min_limited_by": lower_limit, "max_limited_by": upper_limit,
            "edges_ns": {"min": {key: round(value, 4) for key, value in lower.items()},
                         "max": {key: round(value, 4) for key, value in upper.items()}}}


def verdict_at(checks, skews, offset):
    """Return the misses of the crossing at one offset, empty when it passes."""
    key = round(offset, 4)
    misses = []
    for source, target in DIRECTIONS:
        for delay in ("max", "min"):
            slack = checks[(key, source, target, delay)]["slack_ns"]
            if slack < 0.0:
                misses.append(f"{'setup' if delay == 'max' else 'hold'} {source} to {target} {slack:+.4f} ns")
    if abs(skews[key]["worst_ns"]) > CROSSING_LIMIT_NS:
        misses.append(f"crossing skew {skews[key]['worst_ns']:+.4f} ns")
    return misses


def sdc_bound(path, patterns, name):
    """Read the set_max_delay value of the first pattern that a mode's constraints hold.

    The patterns go from the most specific exception to the widest, as the timer ranks them."""
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    for pattern in patterns:
        for line in lines:
            match = re.match(rf"set_max_delay ({NUMBER}) -ignore_clock_latency {pattern}\s*$", line)
            if match:
                return float(match.group(1))
    fail(f"no bound for {name} in {path}")
    return None


def port_budget(ports, pin, bound, mode, step):
    """The top's share of the block's bound: the bound less the worst internal delay and margin."""
    paths = ports.get(pin, [])
    if not paths or bound is None:
        fail(f"{mode}: no bounded path from {pin}")
        return None
    worst = None
    for path in paths:
        internal = path["end_arrival_ns"] - path["port_arrival_ns"] + bound - path["required_ns"]
        if worst is None or internal > worst["internal_ns"]:
            worst = dict(path, internal_ns=round(internal, 4))
    registers = [path for path in paths if path["check"] != "setup" or path["endpoint"].endswith("/D")]
    top = bound - worst["internal_ns"]
    return {"mode": mode, "block_bound_ns": bound, "endpoints": len(paths), "worst": worst,
            "worst_register_slack_ns": min((path["slack_ns"] for path in registers), default=None),
            "top_ns_exact": round(top, 4), "top_ns": round(math.floor(top / step + 1e-9) * step, 4)}


def bound_lines(pin, value):
    """The top's lines for one port, to the block pin."""
    if pin == "dem_slow_ack":
        start = "[get_clocks clk_dem]"
    else:
        start = "[get_ports core_rst_n]"
    return [f"set_max_delay {value:.2f} -ignore_clock_latency -from {start} -to [get_pins u_block/{pin}]",
            f"set_false_path -hold -from {start} -to [get_pins u_block/{pin}]"]


def parse_top(text, name):
    """Read the required time at each pin and the count of its hold paths."""
    found, required = {}, {}
    for line in text.splitlines():
        if not line.startswith("top:"):
            continue
        match = re.match(rf"top: (\S+) max ({NUMBER}) ({NUMBER}) ({NUMBER})$", line)
        if match:
            required[match.group(1)] = float(match.group(3))
            continue
        match = re.match(r"top: (\S+) min (\d+)$", line)
        if match and match.group(1) in required:
            found[match.group(1)] = (required[match.group(1)], int(match.group(2)))
            continue
        fail(f"{name}: unparsed line: {line}")
    return found


def grade_budget(args, grade):
    """Derive the window and the bounds of one speed grade from its constraints and models."""
    handoff = Path(args.handoff)
    label = grade.name
    suffix = grade.suffix
    for mode in ("acquisition", "monitor"):
        path = handoff / f"panpipe_acq_{grade.view(mode)}.sdc"
        if not path.is_file():
            fail(f"{label}: missing input {path}")

    # Measure the crossing at offset 0 and the port paths
    first = [("acquisition", corner, [0.0], f"measure_{corner}{suffix}") for corner in CORNERS]
    first.append(("monitor", SLOW, [], f"ports_monitor_{SLOW}{suffix}"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        texts = dict(zip([job[3] for job in first], pool.map(lambda job: run_session(args, grade, *job), first)))

    result = {"pll_period_ns": grade.pll_period, "cfg_period_ns": grade.cfg_period, "pin_skew_ns": {}, "bounds": {},
              "detail": {"handoff": str(handoff), "corners": {}, "ports": {}}}
    windows = {}
    parsed = {}
    for mode, corner, offsets, name in first:
        if texts[name] is None:
            continue
        parsed[name] = parse_session(texts[name], name)
        if mode == "acquisition":
            checks, skews, _ = parsed[name]
            if crossing_complete(checks, skews, offsets, name):
                windows[corner] = window(checks, skews, args.step)
                detail = result["detail"]["corners"].setdefault(corner, {})
                detail["at_zero_offset"] = {
                    "worst_slack_ns": {f"{'setup' if delay == 'max' else 'hold'} {source} to {target}": value
                                       for (offset, source, target, delay), value in checks.items()},
                    "crossing": skews[0.0]}
                detail["window"] = windows[corner]
                say(f"{label}, {corner}: crossing skew {skews[0.0]['worst_ns']:+.4f} ns over "
                    f"{skews[0.0]['pairs']} pairs, delta {skews[0.0]['delta_low_ns']:+.4f} to "
                    f"{skews[0.0]['delta_high_ns']:+.4f} ns")
                say(f"{label}, {corner}: window {windows[corner]['min']:+.2f} "
                    f"({windows[corner]['min_limited_by']}) to {windows[corner]['max']:+.2f} ns "
                    f"({windows[corner]['max_limited_by']})")

    # Time the crossing at each edge and a little beyond it
    second = []
    for corner, edges in windows.items():
        offsets = [round(offset, 4) for offset in (edges["min"], edges["min"] - args.beyond, edges["max"],
                                                    edges["max"] + args.beyond)]
        second.append(("acquisition", corner, offsets, f"verify_{corner}{suffix}"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        verified = dict(zip([job[3] for job in second], pool.map(lambda job: run_session(args, grade, *job), second)))
    for mode, corner, offsets, name in second:
        if verified[name] is None:
            continue
        checks, skews, _ = parse_session(verified[name], name)
        if not crossing_complete(checks, skews, offsets, name):
            continue
        edges = windows[corner]
        lines = {}
        for offset, role in zip(offsets, ("min edge", "below min", "max edge", "above max")):
            misses = verdict_at(checks, skews, offset)
            key = round(offset, 4)
            lines[role] = {"offset_ns": key, "misses": misses, "crossing_worst_ns": skews[key]["worst_ns"],
                           "worst_slack_ns": min(checks[(key, source, target, delay)]["slack_ns"]
                                                 for source, target in DIRECTIONS for delay in ("max", "min"))}
            expected_miss = role in ("below min", "above max")
            state = "misses (" + "; ".join(misses) + ")" if misses else "passes"
            say(f"{label}, {corner}: offset {offset:+.2f} ns ({role}) {state}")
            if bool(misses) != expected_miss:
                fail(f"{label}, {corner}: offset {offset:+.2f} ns ({role}) {state}")
        result["detail"]["corners"][corner]["verified"] = lines
        result["pin_skew_ns"][corner] = {"min": edges["min"], "max": edges["max"]}

    # Bound the two ports from the slow corner of each functional mode
    budgets = {"core_rst_n": [], "dem_slow_ack": []}
    for mode, name in (("acquisition", f"measure_{SLOW}{suffix}"), ("monitor", f"ports_monitor_{SLOW}{suffix}")):
        if name not in parsed:
            continue
        sdc = handoff / f"panpipe_acq_{grade.view(mode)}.sdc"
        reset_bound = sdc_bound(sdc, [r"-from \[get_ports core_rst_n\]"], "core_rst_n")
        ack_bound = sdc_bound(sdc, [r"-from \[get_ports dem_slow_ack\] -to \[get_clocks clk_core\]",
                                    r"-from \[get_clocks clk_dem\] -to \[get_clocks clk_core\]"], "dem_slow_ack")
        ports = parsed[name][2]
        for pin, bound in (("core_rst_n", reset_bound), ("dem_slow_ack", ack_bound)):
            budget = port_budget(ports, pin, bound, mode, args.step)
            if budget is not None:
                budgets[pin].append(budget)
                say(f"{label}, {pin}, {mode}: bound {bound} ns, internal {budget['worst']['internal_ns']:.4f} ns "
                    f"to {budget['worst']['endpoint']}, top {budget['top_ns_exact']:.4f} ns")
    for mode, corner, offsets, name in first:
        if corner != SLOW and name in parsed:
            result["detail"]["ports"][f"{mode} {corner}"] = {
                pin: max(paths, key=lambda path: path["end_arrival_ns"] - path["port_arrival_ns"])
                for pin, paths in parsed[name][2].items()}

    if len(budgets["core_rst_n"]) == 2 and len(budgets["dem_slow_ack"]) == 2:
        reset = min(budgets["core_rst_n"], key=lambda budget: budget["top_ns"])
        ack = min(budgets["dem_slow_ack"], key=lambda budget: budget["top_ns"])
        values = {"core_rst_n": reset["top_ns"], "dem_slow_ack": ack["top_ns"]}
        exact = {"core_rst_n": reset["top_ns_exact"], "dem_slow_ack": ack["top_ns_exact"]}

        # Time the lines in a top around the model, and take off any margin by which the model's setup
        # arc at a pin loosens the bound, then time the final lines again
        margins = {pin: [] for pin in values}
        for round_name in ("first", "final"):
            lines = {pin: bound_lines(pin, value) for pin, value in values.items()}
            jobs = [(mode, SLOW, [], f"top_{round_name}_{mode}{suffix}", "top", lines["core_rst_n"] + lines["dem_slow_ack"])
                    for mode in ("acquisition", "monitor")]
            with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
                tops = list(pool.map(lambda job: run_session(args, grade, *job), jobs))
            for job, text in zip(jobs, tops):
                if text is None:
                    continue
                found = parse_top(text, job[3])
                for pin, value in values.items():
                    if pin not in found:
                        fail(f"{job[3]}: no bounded path to u_block/{pin}")
                        continue
                    required, holds = found[pin]
                    margin = round(value - required, 4)
                    margins[pin].append(margin)
                    say(f"{job[3]}: {pin} bound {value:.2f} ns, required {required:.4f} ns at the pin "
                        f"(model setup {margin:+.4f} ns), {holds} hold paths")
                    if holds:
                        fail(f"{job[3]}: u_block/{pin} still has {holds} hold paths")
                    if round_name == "final" and required > exact[pin] + 1e-4:
                        fail(f"{job[3]}: u_block/{pin} required {required:.4f} ns above the budget {exact[pin]:.4f} ns")
            if round_name == "first" and all(margins.values()):
                for pin in values:
                    values[pin] = round(math.floor((exact[pin] + min(0.0, min(margins[pin]))) / args.step + 1e-9)
                                        * args.step, 4)
                    margins[pin] = []

        result["bounds"]["dem_slow_ack"] = {
            "sdc": bound_lines("dem_slow_ack", values["dem_slow_ack"]),
            "reason": (f"The block bounds a clk_dem edge to its synchronizer's first stage by "
                       f"{ack['block_bound_ns']} ns with clock latency ignored ({ack['mode']}), and its own part "
                       f"from the pin with that stage's setup is {ack['worst']['internal_ns']:.2f} ns at ss, so the "
                       f"top keeps {ack['top_ns']:.2f} ns from its clk_dem register's clock pin to the pin, "
                       f"written as {values['dem_slow_ack']:.2f} ns because the model's setup arc at the pin enters "
                       "the bound as margin. There is no hold check, and the acknowledge must come straight from "
                       "that register, so that the synchronizer never samples a glitch.")}
        result["bounds"]["core_rst_n"] = {
            "sdc": bound_lines("core_rst_n", values["core_rst_n"]),
            "reason": (f"The block bounds every path from core_rst_n by {reset['block_bound_ns']} ns with no removal "
                       f"check, and its worst internal delay from the pin is {reset['worst']['internal_ns']:.2f} ns "
                       f"at ss (to {reset['worst']['endpoint']}), so the top keeps {values['core_rst_n']:.2f} ns "
                       "from its port to the pin, with no removal check because deassertion is synchronized inside "
                       f"the block. The model's setup arcs at the pin (up to {max(margins['core_rst_n'] or [0.0]):+.2f} ns "
                       "at ss) are taken off the bound as margin, which only tightens it.")}
        result["detail"]["ports"]["slow corner"] = budgets
        result["detail"]["ports"]["model_setup_at_pin_ns"] = margins
    else:
        fail(f"{label}: the port bounds are incomplete")

    for corner in CORNERS:
        if corner not in result["pin_skew_ns"]:
            fail(f"{label}: no verified window at {corner}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Derive the clk_pll to clk_cfg pin window and the port bounds.")
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder (netlist, SPEF, plain SDC)")
    parser.add_argument("--sram-lib", default="build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib",
                        help="the SRAM's run-time Liberty")
    parser.add_argument("--work", default="build/handoff_budget", help="folder for the session logs")
    parser.add_argument("--out", default="build/handoff_budget/budget.json", help="result file")
    parser.add_argument("--grades", nargs="+", default=list(GRADES), help="speed grades to derive (75, fast)")
    parser.add_argument("--step", type=float, default=0.01, help="rounding of every figure toward the safe side, ns")
    parser.add_argument("--beyond", type=float, default=0.02, help="offset past each edge that must miss, ns")
    parser.add_argument("--sta", default="sta", help="OpenSTA command")
    args = parser.parse_args()
    os.chdir(ROOT)
    Path(args.work).mkdir(parents=True, exist_ok=True)
    grades = chosen(args.grades)

    handoff = Path(args.handoff)
    needed = [handoff / "panpipe_acq.v", Path(args.sram_lib)]
    needed += [handoff / f"panpipe_acq_{corner}.spef" for corner in CORNERS]
    for path in needed:
        if not path.is_file():
            fail(f"missing input {path}")

    # Derive each grade's figures, the grades side by side with two sessions each
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip([grade.key for grade in grades], pool.map(lambda grade: grade_budget(args, grade), grades)))

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps({"grades": results, "failures": failures}, indent=2) + "\n")
    say(f"wrote {out}")
    if failures:
        print(f"clock budget: FAIL ({len(failures)} problems)", flush=True)
        return 1
    for grade in grades:
        result = results[grade.key]
        for corner, edges in result["pin_skew_ns"].items():
            say(f"{grade.name}, {corner}: clk_cfg pin arrival less clk_pll pin arrival {edges['min']:+.2f} to "
                f"{edges['max']:+.2f} ns")
        for pin, bound in result["bounds"].items():
            say(f"{grade.name}, {pin}: {bound['sdc'][0]}")
    print(f"clock budget: PASS for the {' and the '.join(grade.name for grade in grades)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
