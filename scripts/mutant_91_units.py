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

The units come from --rtl-dir. A tx_dma with the four-record queue of
release 1.0 takes formal/tx_dma_stored.sv, and a deeper queue (ECO 3 and
ECO 4, whose depth need not be a power of two) takes
formal/tx_dma_stored_deep.sv with the cover task of its depth and
a bounded run of the assertions past the full queue.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

UNITS = ["pbuf_pkg.sv", "clock_gate.sv", "axi_rd.sv", "tx_dma.sv"]
CELL_MODEL = "tb/models/ICGx1_ASAP7_75t_L.sv"
SHALLOW_DEPTH = 4
SHALLOW_SBY = "formal/stored_start.sby"
DEEP_SBY = "formal/stored_start_deep.sby"


def patch(folder, patch_file):
    with open(patch_file) as handle:
        return subprocess.run(["patch", "-p1", "-s"], cwd=folder, stdin=handle).returncode == 0


def prepare(out, rtl_dir, rtl_patch, mutant_patch):
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(os.path.join(out, "rtl"))
    os.makedirs(os.path.join(out, "tb", "models"))
    os.makedirs(os.path.join(out, "mutant_src", "rtl"))
    os.makedirs(os.path.join(out, "mutant"))
    for name in UNITS:
        shutil.copy(os.path.join(rtl_dir, name), os.path.join(out, "rtl"))
    shutil.copy(os.path.join(rtl_dir, "axi_rd.sv"), os.path.join(out, "mutant_src", "rtl"))

    # The level's own cell model where its sources carry one
    level_model = os.path.join(os.path.dirname(os.path.normpath(rtl_dir)), CELL_MODEL)
    shutil.copy(level_model if os.path.exists(level_model) else CELL_MODEL, os.path.join(out, "tb", "models"))
    shutil.copytree("formal", os.path.join(out, "formal"))
    if rtl_patch and not patch(out, os.path.abspath(rtl_patch)):
        return False
    if not patch(os.path.join(out, "mutant_src"), os.path.abspath(mutant_patch)):
        return False
    text = open(os.path.join(out, "mutant_src", "rtl", "axi_rd.sv")).read()
    text = re.sub(r"^module axi_rd\b", "module axi_rd_mutant", text, count=1, flags=re.M)
    open(os.path.join(out, "mutant", "axi_rd.sv"), "w").write(text)
    return True


def evaluate(text, sizes):
    """Value of a constant of integers and sizes, + - * /, comparisons and ?:."""
    tokens = re.findall(r"\d+|\w+|[<>=!]=|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or (expected and token != expected):
            raise ValueError(f"expected {expected or 'a term'}, found {token}")
        position += 1
        return token

    def term():
        token = take()
        if token == "(":
            value = conditional()
            take(")")
            return value
        if token.isdigit():
            return int(token)
        if token in sizes:
            return int(sizes[token])
        raise ValueError(f"cannot read {token}")

    def product():
        value = term()
        while peek() in ("*", "/"):
            operator = take()
            right = term()
            value = value * right if operator == "*" else value // right
        return value

    def total():
        value = product()
        while peek() in ("+", "-"):
            operator = take()
            right = product()
            value = value + right if operator == "+" else value - right
        return value

    def comparison():
        compare = {"<": int.__lt__, ">": int.__gt__, "<=": int.__le__,
                   ">=": int.__ge__, "==": int.__eq__, "!=": int.__ne__}
        value = total()
        if peek() in compare:
            operator = take()
            value = int(compare[operator](value, total()))
        return value

    def conditional():
        value = comparison()
        if peek() == "?":
            take("?")
            chosen = conditional()
            take(":")
            other = conditional()
            value = chosen if value else other
        return value

    value = conditional()
    if peek() is not None:
        raise ValueError(f"cannot read {peek()}")
    return value


def stored_depth(out):
    """STORED_DEPTH of tx_dma, with the sizes of pbuf_pkg put in."""
    sizes = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;",
                            open(os.path.join(out, "rtl", "pbuf_pkg.sv")).read()))
    found = re.search(r"localparam\s+int\s+STORED_DEPTH\s*=\s*([^;]+);",
                      open(os.path.join(out, "rtl", "tx_dma.sv")).read())
    if not found:
        return None
    try:
        return evaluate(found.group(1), sizes)
    except (ValueError, ZeroDivisionError):
        return None


def sby_tasks(sby_file):
    text = open(sby_file).read().split("[tasks]", 1)[-1].split("[", 1)[0]
    return {line.split()[0] for line in text.splitlines() if line.strip()}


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


def sby_step(out, task, sby_file=SHALLOW_SBY):
    status = subprocess.run(["sby", "-f", "-d", task, sby_file, task], cwd=out,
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
    parser.add_argument("--rtl-dir", default="rtl", help="folder of the units, as rtl or build/eco3/src/rtl")
    parser.add_argument("--mutant-patch", default="tests/mutants/mutant_91.patch")
    parser.add_argument("--rtl-patch", help="applied to the reference units as a deliberate fault")
    parser.add_argument("--expect-fail", help="the step that must fail: equiv, axi_rd or tx_dma")
    parser.add_argument("--name", default="mutant_91")
    args = parser.parse_args()

    if not prepare(args.out, args.rtl_dir, args.rtl_patch, args.mutant_patch):
        print(f"formal_91 {args.name} ERROR a patch did not apply")
        return 1

    # Harness for the queue depth
    depth = stored_depth(args.out)
    if depth is None:
        print(f"formal_91 {args.name} ERROR STORED_DEPTH of tx_dma not read")
        return 1
    tasks = {"axi_rd": ("axi_rd_prove", "axi_rd_cover", SHALLOW_SBY)}
    bounded = {}
    if depth == SHALLOW_DEPTH:
        tasks["tx_dma"] = ("tx_dma_prove", "tx_dma_cover", SHALLOW_SBY)
    else:
        bmc_task = f"tx_dma_bmc_{depth}"
        cover_task = f"tx_dma_cover_{depth}"
        deep_tasks = sby_tasks(os.path.join(args.out, DEEP_SBY))
        if bmc_task not in deep_tasks or cover_task not in deep_tasks:
            print(f"formal_91 {args.name} ERROR no harness for a stored queue of {depth} records")
            return 1
        tasks["tx_dma"] = ("tx_dma_prove", cover_task, DEEP_SBY)
        bounded["tx_dma"] = bmc_task
        print(f"formal_91 {args.name}: stored queue of {depth} records, {DEEP_SBY}")

    # Steps
    # A cover run that misses a cover is an error, since the proof beside
    # it may then hold for want of reachable states.
    results = {}
    results["equiv"] = equiv_step(args.out)
    # With a deep queue a bounded run to past the full queue stands beside
    # the proof: its counterexample fails the step whatever the induction
    # gave, and the step passes only if it passes too.
    for unit, (prove_task, cover_task, sby_file) in tasks.items():
        proved, detail = sby_step(args.out, prove_task, sby_file)
        covered, cover_detail = sby_step(args.out, cover_task, sby_file)
        result = proved if covered == "pass" else "error"
        detail = f"prove: {detail}; cover: {cover_detail}"
        if unit in bounded:
            checked, bmc_detail = sby_step(args.out, bounded[unit], sby_file)
            detail += f"; bounded to a full queue: {bmc_detail}"
            if checked == "fail":
                result = "fail"
            elif checked != "pass" and result == "pass":
                result = "error"
        results[unit] = (result, detail)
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
