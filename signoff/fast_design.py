#!/usr/bin/env python3
"""Write the faster speed grade's design description from design.json.

The faster grade is the same design, bench and layout with clk_pll at 10.254 ns (97.524 MHz) and
clk_cfg at twice that; its flow constraints are the grade's own top files. Everything else is taken
from design.json, so that the file list and the bench runs stay in one place. The output is
committed (signoff/panpipe_acq_fast.design.json); 'make fast-design' writes it again and
'make check-fast-design' fails when the committed copy differs from what this script writes.
"""

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PERIODS = {"clk_pll": 10.254, "clk_cfg": 20.508}
SDC = {"constraints/acquisition.sdc": "constraints/acquisition_fast.sdc"}


def fast_design(base):
    design = json.loads(json.dumps(base))
    seen = set()
    for clock in design["clocks"]:
        if clock["port"] in PERIODS:
            clock["period_ns"] = PERIODS[clock["port"]]
            clock["target_ns"] = PERIODS[clock["port"]]
            seen.add(clock["port"])
    if seen != set(PERIODS):
        sys.exit(f"fast_design: design.json lacks the clocks {sorted(set(PERIODS) - seen)}")
    if design["clocks"][0]["port"] != "clk_pll":
        sys.exit("fast_design: clk_pll is not the first clock, whose period the bench takes")
    sdc = design["flow"]["sdc"]
    if any(name not in SDC for name in sdc):
        sys.exit(f"fast_design: no faster grade's file for {[n for n in sdc if n not in SDC]}")
    design["flow"]["sdc"] = [SDC[name] for name in sdc]
    if design["goal"]["figure"] != "period_ns":
        sys.exit("fast_design: the goal is not the period")
    design["goal"]["claimed"] = PERIODS["clk_pll"]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--out", default=str(ROOT / "signoff/panpipe_acq_fast.design.json"))
    parser.add_argument("--check", action="store_true", help="compare with the file instead of writing it")
    args = parser.parse_args()
    text = json.dumps(fast_design(json.loads(pathlib.Path(args.design).read_text())), indent=2) + "\n"
    out = pathlib.Path(args.out)
    if args.check:
        if not out.exists() or out.read_text() != text:
            sys.exit(f"fast_design: {args.out} differs from what {args.design} gives; run make fast-design")
        print(f"fast_design: {args.out} matches {args.design}")
        return
    out.write_text(text)
    print(f"fast_design: wrote {args.out}")


if __name__ == "__main__":
    main()
