#!/usr/bin/env python3
# ---------------------------------------------------------------
# reset_edge.py  Runs of the high-phase core reset bench
# ---------------------------------------------------------------
"""Runs pbuf_tb_reset_edge on the RTL or on a patched copy of it.

A run passes when the simulator exits 0 and the last line of its log is
BENCH PASS, and fails when that line is BENCH FAIL. Any other end is an
error, whatever is expected. With --compare, the values that the bench
prints but does not check are compared line by line with the runs in
another folder.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

BENCH_TOP = "tb/pbuf_tb_reset_edge.sv"
MAIN_BENCH = "tb/pbuf_tb.sv"
CELL_MODELS = ["tb/models/ICGx1_ASAP7_75t_L.sv"]

EDGE_LINE = re.compile(r"^reset_edge: reset (\d+) edge (\d+), table pins ce (\S+) we (\S+) addr (\S+), "
                       r"awaddr (\S+) awvalid (\S+), araddr (\S+) arvalid (\S+)$")
FIELDS = ["table ce", "table we", "table address", "awaddr", "awvalid", "araddr", "arvalid"]


def bench_files(design, rtl_dir):
    rtl = design["files"]
    if rtl_dir:
        rtl = [os.path.join(rtl_dir, os.path.basename(name)) for name in rtl]
    bench = [name for name in design["bench"]["files"] if name != MAIN_BENCH]
    return rtl + CELL_MODELS + bench + [BENCH_TOP]


def run_seed(command, seed, out):
    log = os.path.join(out, f"seed{seed}.log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command.format(seed=seed)) + [f"+seed={seed}"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    last = lines[-1] if lines else ""
    if status == 0 and last == "BENCH PASS":
        return "pass", last
    if last.startswith("BENCH FAIL"):
        return "fail", last
    return "error", f"exit {status}, last line '{last[:120]}'"


def edge_values(log):
    values = {}
    for line in open(log, errors="replace"):
        match = EDGE_LINE.match(line.strip())
        if match:
            values[(int(match.group(1)), int(match.group(2)))] = match.groups()[2:]
    return values


# Counts, for each printed field and edge, the resets at which the two
# runs differ
def compare(seeds, out, other):
    differing = {}
    resets = 0
    for seed in seeds:
        ours = edge_values(os.path.join(out, f"seed{seed}.log"))
        theirs = edge_values(os.path.join(other, f"seed{seed}.log"))
        if not ours or set(ours) != set(theirs):
            print(f"reset_edge compare ERROR seed {seed}: the runs printed different edges")
            return False
        resets += len({number for number, _ in ours})
        for key in sorted(ours):
            for field, a, b in zip(FIELDS, ours[key], theirs[key]):
                if a != b:
                    differing.setdefault((field, key[1]), set()).add((seed, key[0]))
    if not differing:
        print(f"reset_edge compare: no printed value differs over {resets} resets")
    for (field, edge), where in sorted(differing.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"reset_edge compare: {field} differs at edge {edge} after the assertion in {len(where)} of {resets} resets")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="take the RTL files from this folder instead")
    parser.add_argument("--command", required=True, help="simulator command, with {files} and {seed}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--expect", choices=["pass", "fail", "either"], default="pass")
    parser.add_argument("--compare", help="folder of runs on another design with the same seeds")
    parser.add_argument("--name", default="rtl")
    args = parser.parse_args()

    design = json.load(open(args.design))
    files = bench_files(design, args.rtl_dir)
    for name in files:
        if not os.path.isfile(name):
            print(f"reset_edge {args.name} ERROR missing file {name}")
            return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")

    # Runs
    seeds = [int(seed) for seed in args.seeds.split(",")]
    command = args.command.replace("{files}", file_list)
    results = {}
    for seed in seeds:
        results[seed], detail = run_seed(command, seed, args.out)
        print(f"reset_edge {args.name} seed {seed}: {results[seed].upper()} {detail}")

    errors = sum(1 for result in results.values() if result == "error")
    failed = sum(1 for result in results.values() if result == "fail")
    passed = len(seeds) - errors - failed
    print(f"reset_edge {args.name}: {passed} passed, {failed} failed")
    if errors:
        return 1

    if args.compare and not compare(seeds, args.out, args.compare):
        return 1

    if args.expect == "pass" and failed:
        return 1
    if args.expect == "fail" and not failed:
        print(f"reset_edge {args.name}: no run failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
