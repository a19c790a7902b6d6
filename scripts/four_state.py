#!/usr/bin/env python3
# ---------------------------------------------------------------
# four_state.py  Four-state bench runs with no unknown control
# ---------------------------------------------------------------
"""Runs every bench run of design.json in the four-state simulator.

The bench's own assertions fail a run where a control output is unknown
after the first reset. A run passes only when the simulator exits 0 and the
last line of its log is BENCH PASS.
"""

import argparse
import json
import os
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="take the RTL files from this folder instead")
    parser.add_argument("--command", required=True, help="simulator command, with {files} and {seed}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    design = json.load(open(args.design))
    rtl = design["files"]
    if args.rtl_dir:
        rtl = [os.path.join(args.rtl_dir, os.path.basename(name)) for name in rtl]
    models = ["tb/models/ICGx1_ASAP7_75t_L.sv"]
    files = rtl + models + design["bench"]["files"]
    for name in files:
        if not os.path.isfile(name):
            print(f"four_state FAIL missing file {name}")
            return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")

    # Runs
    failures = 0
    period = design["clocks"][0]["period_ns"]
    for number, plusargs in enumerate(design["bench"]["plusargs"]):
        name = plusargs.replace("+", "").replace(" ", ",")
        command = args.command.format(files=file_list, seed=args.seed + number)
        command += f" {plusargs} +period_ns={period}"
        log = os.path.join(args.out, f"run{number:02d}.log")
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT).returncode
        lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
        last = lines[-1] if lines else ""
        if status == 0 and last == "BENCH PASS":
            print(f"four_state PASS {name}")
        else:
            failures += 1
            print(f"four_state FAIL {name}: exit {status}, last line '{last[:120]}'")

    print(f"four_state: {len(design['bench']['plusargs']) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
