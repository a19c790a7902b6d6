#!/usr/bin/env python3
# ---------------------------------------------------------------
# bench_case.py  One bench run and its required figures
# ---------------------------------------------------------------
"""Runs one bench test of a design in the simulator and prints its figures.

The run passes only when the simulator exits 0, the last line of its log is
BENCH PASS, and every figure named in --figures was printed with a number.
"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="take the RTL files from this folder instead")
    parser.add_argument("--command", required=True, help="simulator command, with {files} and {seed}")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--figures", default="", help="comma-separated figure names the run must print")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    design = json.load(open(args.design))
    rtl = design["files"]
    if args.rtl_dir:
        rtl = [os.path.join(args.rtl_dir, os.path.basename(name)) for name in rtl]
    models = ["tb/models/ICGx1_ASAP7_75t_L.sv"]
    files = rtl + models + design["bench"]["files"]
    name = args.plusargs.replace("+", "").replace(" ", ",")
    for path in files:
        if not os.path.isfile(path):
            print(f"{name} FAIL missing file {path}")
            return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # Run
    period = design["clocks"][0]["period_ns"]
    command = args.command.format(files=file_list, seed=args.seed)
    command += f" {args.plusargs} +period_ns={period}"
    log = os.path.join(args.out, "run.log")
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start

    # Figures and verdict
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    figures = {}
    problems = []
    for line in lines:
        words = line.split()
        if words[0] != "FIGURE":
            continue
        if len(words) != 3:
            problems.append(f"unparsed line '{line[:80]}'")
            continue
        try:
            figures[words[1]] = float(words[2])
        except ValueError:
            problems.append(f"unparsed line '{line[:80]}'")
            continue
        print(f"{name} FIGURE {words[1]} {words[2]}")

    required = [figure for figure in args.figures.split(",") if figure]
    problems += [f"no figure {figure}" for figure in required if figure not in figures]
    last = lines[-1] if lines else ""
    if status != 0:
        problems.append(f"exit {status}")
    if last != "BENCH PASS":
        problems.append(f"last line '{last[:120]}'")

    print(f"{name} run {seconds:.1f} s, log {log}")
    if problems:
        print(f"{name} FAIL " + "; ".join(problems))
        return 1
    print(f"{name} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
