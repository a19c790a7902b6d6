#!/usr/bin/env python3
# ---------------------------------------------------------------
# mutant_91_units.py  Mutant 91 proved unit by unit
# ---------------------------------------------------------------
"""Proves that mutant 91 leaves every port and macro pin of pbuf unchanged.

Three steps, each in its own folder under --out:
  equiv   axi_rd against the mutant's axi_rd by register correspondence;
          the only pairs left unproven must be the bits of stored_start
  axi_rd  at a push, stored_start equals the mutant's reloaded register,
          and a push follows a cycle out of reset with stored_ready high
  tx_dma  under such pushes, a stored record is read only after it was
          loaded at a push
Each proof has a cover run beside it that must reach every cover. A step
passes only on a proof and fails on a difference or a counterexample.
Anything else is an error, which no expectation accepts.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

UNITS = ["pbuf_pkg.sv", "clock_gate.sv", "axi_rd.sv", "tx_dma.sv"]
CELL_MODEL = "tb/models/ICGx1_ASAP7_75t_L.sv"


def patch(folder, patch_file):
    with open(patch_file) as handle:
        return subprocess.run(["patch", "-p1", "-s"], cwd=folder, stdin=handle).returncode == 0


def prepare(out, rtl_patch, mutant_patch):
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(os.path.join(out, "rtl"))
    os.makedirs(os.path.join(out, "tb", "models"))
    os.makedirs(os.path.join(out, "mutant_src", "rtl"))
    os.makedirs(os.path.join(out, "mutant"))
    for name in UNITS:
        shutil.copy(os.path.join("rtl", name), os.path.join(out, "rtl"))
    shutil.copy("rtl/axi_rd.sv", os.path.join(out, "mutant_src", "rtl"))
    shutil.copy(CELL_MODEL, os.path.join(out, "tb", "models"))
    shutil.copytree("formal", os.path.join(out, "formal"))
    if rtl_patch and not patch(out, os.path.abspath(rtl_patch)):
        return False
    if not patch(os.path.join(out, "mutant_src"), os.path.abspath(mutant_patch)):
        return False
    text = open(os.path.join(out, "mutant_src", "rtl", "axi_rd.sv")).read()
    text = re.sub(r"^module axi_rd\b", "module axi_rd_mutant", text, count=1, flags=re.M)
    open(os.path.join(out, "mutant", "axi_rd.sv"), "w").write(text)
    return True


def equiv_step(out):
    log = os.path.join(out, "equiv.log")
    status = subprocess.run(["yosys", "-q", "-l", "equiv.log", "-s", "formal/axi_rd_equiv.ys"],
                            cwd=out, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    counted = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven", text)
    if status != 0 or not counted:
        return "error", f"yosys exit {status}, no equiv_status in equiv.log"
    unproven = sorted(set(re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold ", text)))
    detail = f"{counted.group(2)} of {counted.group(1)} pairs proven, unproven: {' '.join(unproven) or 'none'}"
    return ("pass" if unproven == ["stored_start"] else "fail"), detail


def sby_step(out, task):
    status = subprocess.run(["sby", "-f", "-d", task, "formal/stored_start.sby", task], cwd=out,
                            stdout=open(os.path.join(out, f"{task}.log"), "w"), stderr=subprocess.STDOUT).returncode
    lines = [line for line in open(os.path.join(out, f"{task}.log"), errors="replace") if "DONE" in line]
    done = lines[-1].split("] ", 1)[-1].strip() if lines else "no DONE line"
    if status == 0 and done.startswith("DONE (PASS"):
        return "pass", f"sby exit {status}, {done}"
    if done.startswith("DONE (FAIL"):
        return "fail", f"sby exit {status}, {done}"
    return "error", f"sby exit {status}, {done}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutant-patch", default="tests/mutants/mutant_91.patch")
    parser.add_argument("--rtl-patch", help="applied to the reference units as a deliberate fault")
    parser.add_argument("--expect-fail", help="the step that must fail: equiv, axi_rd or tx_dma")
    parser.add_argument("--name", default="mutant_91")
    args = parser.parse_args()

    if not prepare(args.out, args.rtl_patch, args.mutant_patch):
        print(f"formal_91 {args.name} ERROR a patch did not apply")
        return 1

    # Steps
    # A cover run that misses a cover is an error, since the proof beside
    # it may then hold for want of reachable states.
    results = {}
    results["equiv"] = equiv_step(args.out)
    for unit in ["axi_rd", "tx_dma"]:
        proved, detail = sby_step(args.out, f"{unit}_prove")
        covered, cover_detail = sby_step(args.out, f"{unit}_cover")
        result = proved if covered == "pass" else "error"
        results[unit] = (result, f"prove: {detail}; cover: {cover_detail}")
    for step, (result, detail) in results.items():
        print(f"formal_91 {args.name} {step}: {result.upper()} {detail}")

    failed = [step for step, (result, _) in results.items() if result == "fail"]
    errors = [step for step, (result, _) in results.items() if result == "error"]
    if errors:
        print(f"formal_91 {args.name}: no answer from {' '.join(errors)}")
        return 1
    if args.expect_fail:
        if failed == [args.expect_fail]:
            print(f"formal_91 {args.name}: {args.expect_fail} failed as it must")
            return 0
        print(f"formal_91 {args.name}: expected {args.expect_fail} alone to fail, failed: {' '.join(failed) or 'none'}")
        return 1
    print(f"formal_91 {args.name}: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
