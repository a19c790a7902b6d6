#!/usr/bin/env python3
# ---------------------------------------------------------------
# report_excerpt.py  Short excerpt of sign-off reports for review
# ---------------------------------------------------------------
# For each sign-off folder given, prints one line a check from its
# report.json (status, items passed, the report's seconds), the items
# that did not pass, the drop items, the verdict, and the PASS and FAIL lines of the
# level's own checks when their file is given after a colon:
#   report_excerpt.py --title TEXT FOLDER[:OWN_CHECKS] ...
# A folder without report.json, or a check without status, stops it.
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--title", required=True)
parser.add_argument("levels", nargs="+")
args = parser.parse_args()

print("# " + args.title)
print("# Written by scripts/report_excerpt.py from each level's report.json;")
print("# the seconds are the figure that the report gives for each check.")
for spec in args.levels:
    folder, _, own = spec.partition(":")
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit(f"report_excerpt: {path} is missing")
    report = json.load(open(path))
    tag = " --release" if report.get("release") else ""
    print()
    print(f"## {report['name']}{tag}")
    passed, failed, na = [], [], []
    for name, check in report["checks"].items():
        status = check.get("status")
        if status is None:
            sys.exit(f"report_excerpt: check {name} of {path} has no status")
        items = check.get("items", [])
        good = sum(1 for item in items if item.get("status") == "pass")
        if status in ("na", "n/a"):
            text = items[0]["text"] if items else "not applicable"
            print(f"N/A   {name:<12} {text}")
            na.append(name)
            continue
        print(f"{status.upper():<5} {name:<12} {good} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")
        for item in items:
            if item.get("status") != "pass" or name == "ir":
                print(f"        {item.get('status')} {item.get('name')}: {item.get('text')}")
        (passed if status == "pass" else failed).append(name)
    print(f"verdict {report['verdict']}: {len(passed)} passed"
          + (f"; failed: {', '.join(failed)}" if failed else "")
          + (f"; not applicable: {', '.join(na)}" if na else ""))
    if own:
        if not os.path.exists(own):
            sys.exit(f"report_excerpt: {own} is missing")
        print("own checks:")
        for line in open(own):
            words = line.split()
            if len(words) > 1 and {w.strip(",:") for w in words[:5]} & {"PASS", "FAIL"} \
                    and not line.startswith(("SIGNOFF", "signoff exit")):
                print("  " + line.rstrip())
