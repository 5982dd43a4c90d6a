#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

KINDS = {
    ".gds": "layout",
    ".lef": "abstract",
    ".lib": "timing model",
    ".v": "netlist",
    ".spef": "parasitics",
    ".sdc": "constraints",
}
# The SRAMs have a typical Liberty only, which every timing model rests on
ESTIMATE_REASON = "timed through the SRAMs' typical-only Liberty (10% late derate at every corner)"
# Speed grades, with the clk_pll period of each. The 75 MHz grade's functional modes keep their
# plain names and the faster grade's end in _fast. Every other file serves both.
GRADES = {"75": 13.333, "fast": 10.254}
FUNCTIONAL_MODES = ("acquisition", "monitor")


def fail(message):
    print(f"handoff_manifest: FAIL: {message}", flush=True)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def describe(name):
    if name.endswith(".pg.v"):
        return "netlist with supply pins"
    for suffix, kind in KINDS.items():
        if name.endswith(suffix):
            return kind
    fail(f"{name} is of no known kind")


def grades_of(name):
    """Return the speed grades that a hand-off file serves, from its name."""
    stem = name.split(".")[0]
    for mode in FUNCTIONAL_MODES:
        if stem.startswith(f"panpipe_acq_{mode}_fast"):
            return ["fast"]
        if stem == f"panpipe_acq_{mode}" or stem.startswith(f"panpipe_acq_{mode}_"):
            return ["75"]
    return list(GRADES)


def judged(report_path, layout_digest):
    """Return what a sign-off report says of this layout and the constraints it lists."""
    signoff = {"report": str(report_path), "verdict": None, "layout_judged": False, "constraints_judged": False}
    if not report_path.is_file():
        return signoff
    report = json.loads(report_path.read_text())
    inputs = report.get("inputs", {})
    signoff["verdict"] = report.get("verdict")
    signoff["layout_judged"] = layout_digest in inputs.values()
    # The report lists the modes' files, not the files that they source
    constraints = sorted(str(path) for path in Path("constraints").glob("*") if path.is_file())
    listed = [name for name in constraints if name in inputs]
    changed = [name for name in listed if inputs[name] != digest(name)]
    signoff["constraints_judged"] = bool(listed) and not changed
    signoff["constraints_unlisted"] = [name for name in constraints if name not in inputs]
    if changed:
        signoff["constraints_changed"] = changed
    return signoff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--layout", required=True, help="the repaired layout's DEF")
    parser.add_argument("--signoff-report", required=True, help="the 75 MHz grade's report, whose parasitics the views use")
    parser.add_argument("--grade-report", action="append", default=[], metavar="GRADE=REPORT",
                        help="the sign-off report of another speed grade on the same layout")
    parser.add_argument("--run", default="")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    folder = Path(args.folder)

    # Describe each file
    files = []
    for name in args.files:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
        kind = describe(name)
        entry = {"name": name, "kind": kind, "grades": grades_of(name), "bytes": path.stat().st_size,
                 "sha256": digest(path), "estimate": kind == "timing model"}
        if entry["estimate"]:
            entry["estimate_reason"] = ESTIMATE_REASON
        files.append(entry)
        print(f"handoff_manifest: {name} {entry['bytes']} bytes{' (estimate)' if entry['estimate'] else ''}", flush=True)

    # Find the commit and whether the tree differs from it
    commit = git("rev-parse", "HEAD").strip()
    dirty = git("status", "--porcelain", "--untracked-files=no").strip() != ""

    # Find the sign-off run that judged this layout and these constraints at each grade
    # The 75 MHz grade's run extracted the parasitics of every view, so it must have judged this layout.
    layout_digest = digest(args.layout)
    reports = {"75": Path(args.signoff_report)}
    for pair in args.grade_report:
        grade, _, report = pair.partition("=")
        if grade not in GRADES or not report:
            fail(f"--grade-report {pair}: give GRADE=REPORT with a grade of {', '.join(GRADES)}")
        reports[grade] = Path(report)
    grades = {}
    for grade, period in GRADES.items():
        signoff = judged(reports[grade], layout_digest) if grade in reports else {"report": None, "verdict": None}
        signed_off = signoff["verdict"] == "PASS" and signoff.get("layout_judged") and signoff.get("constraints_judged")
        grades[grade] = {"pll_period_ns": period, "signed_off": bool(signed_off), "signoff": signoff,
                         "files": [entry["name"] for entry in files if grade in entry["grades"]]}
        if signed_off:
            print(f"handoff_manifest: grade {grade}: sign-off report {reports[grade]} passed this layout and these "
                  "constraints", flush=True)
        else:
            print(f"handoff_manifest: NOTE: grade {grade}: {signoff['report'] or 'no sign-off report'} does not show "
                  f"this layout and these constraints signed off (verdict {signoff['verdict']}, layout judged "
                  f"{signoff.get('layout_judged')}, constraints judged {signoff.get('constraints_judged')})", flush=True)
    if not grades["75"]["signoff"]["layout_judged"]:
        fail(f"{reports['75']} did not judge {args.layout}, so its parasitics are of another layout")
    signed_off = all(grade["signed_off"] for grade in grades.values())

    # Write the manifest
    manifest = {
        "design": "panpipe_acq",
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "commit": commit,
        "dirty": dirty,
        "run": args.run or None,
        "layout_sha256": layout_digest,
        "signed_off": signed_off,
        "signoff": grades["75"]["signoff"],
        "grades": grades,
        "estimates": "Every timing model rests on the SRAMs' typical-only Liberty and is an estimate.",
        "files": files,
    }
    output = folder / "manifest.json"
    output.write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"handoff_manifest: wrote {output} with {len(files)} files, commit {commit[:12]}{' (dirty)' if dirty else ''}",
          flush=True)


if __name__ == "__main__":
    main()
