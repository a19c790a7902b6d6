#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_models.py  Liberty models against flat timing, by port
# ---------------------------------------------------------------

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

INTERFACES = [
    ("link", ["lrx_*", "ltx_*"]),
    ("axi", ["m_axi_*"]),
    ("queue", ["qdesc_*", "qcpl_*"]),
    ("scan", ["scan_in*", "scan_out*"]),
]

JUDGED = [name for name, _ in INTERFACES]

# The model leaves out exceptions given with -to, so the resets' bounds
# into the other clock's domain are not in it; the scan enable is held
# by case analysis in both modes. These are listed but not judged.
OTHER = "other"


class CheckError(Exception):
    pass


def interface_of(port):
    base = port.split("[")[0]
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return OTHER


# ---------------------------------------------------------------
# Wrapper netlist
# ---------------------------------------------------------------
def write_wrapper(netlist, out):
    text = Path(netlist).read_text()
    header = re.search(r"^module pbuf\s*\((.*?)\);\n", text, re.S | re.M)
    if not header:
        raise CheckError(f"{netlist}: no module pbuf")
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = []
    for line in text[header.end():].splitlines():
        if re.match(r"\s*(input|output)\b", line):
            declarations.append(line.strip())
        elif line.strip():
            break
    declared = {re.sub(r"[;\s]+$", "", line).split()[-1] for line in declarations}
    if declared != set(ports):
        raise CheckError(f"{netlist}: port list and declarations of pbuf differ")
    lines = [f"module pbuf_wrapper ({', '.join(ports)});"]
    lines += [f"  {line}" for line in declarations]
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    lines += [f"  pbuf u_model (\n    {connections});", "endmodule"]
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"check_models wrapper: {len(ports)} ports")


# ---------------------------------------------------------------
# Tables of the timing sessions
# ---------------------------------------------------------------
def number(text, where):
    if text in ("INF", "-INF", "-"):
        return None
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: not a number: {text}")
    if math.isinf(value) or abs(value) > 1e20:
        return None
    return value


def read_table(path, kind):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing table {path}")
    references = {}
    ports = {}
    widths = {"flat": 8, "model": 8}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "reference" and kind == "flat" and len(fields) == 5:
            references[fields[1]] = (number(fields[3], where), number(fields[4], where))
        elif fields[0] == "port" and len(fields) == widths[kind]:
            name, direction, clock = fields[1:4]
            if direction not in ("input", "output"):
                raise CheckError(f"{where}: unparsed line: {line}")
            values = [number(field, where) for field in fields[4:]]
            ports[name] = {"direction": direction, "clock": clock, "values": values}
        else:
            raise CheckError(f"{where}: unparsed line: {line}")
    if not ports:
        raise CheckError(f"{path}: no ports")
    if kind == "flat" and not references:
        raise CheckError(f"{path}: no reference register")
    return references, ports


# ---------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------
# The wrapper's budgets count from the clock at the model's pin, the
# flat block's from the reference register. A setup check at an input
# launches from the register's late arrival, a hold check from its
# early one; at an output setup captures on the early arrival and hold
# on the late one. The flat slacks are moved by those arrivals.
def expected(direction, slack_setup, slack_hold, early, late):
    if direction == "input":
        return (None if slack_setup is None else slack_setup + late,
                None if slack_hold is None else slack_hold - early)
    return (None if slack_setup is None else slack_setup - early,
            None if slack_hold is None else slack_hold + late)


def compare(flat_path, model_path, tolerance):
    references, flat = read_table(flat_path, "flat")
    _, model = read_table(model_path, "model")
    problems = []
    results = {}
    missing = sorted(set(flat) ^ set(model))
    for name in missing:
        side = "model" if name in flat else "flat block"
        problems.append(f"{name} missing in the {side}")
    for name in sorted(set(flat) & set(model)):
        interface = interface_of(name)
        if interface == OTHER:
            results.setdefault(OTHER, []).append(name)
            continue
        flat_port, model_port = flat[name], model[name]
        if flat_port["direction"] != model_port["direction"]:
            problems.append(f"{name} direction differs")
            continue
        if flat_port["clock"] != model_port["clock"]:
            problems.append(f"{name} clock {flat_port['clock']} in the flat block, {model_port['clock']} in the model")
            continue
        # setup, hold with pessimism removal; setup, hold without
        _, _, flat_setup, flat_hold = flat_port["values"]
        model_setup, model_hold, first, second = model_port["values"]
        untimed = flat_port["clock"] == "-"
        entry = results.setdefault(interface, {"ports": 0, "untimed": 0, "worst": 0.0, "where": "",
                                               "figures": {}})
        entry["ports"] += 1
        if untimed:
            if any(value is not None for value in (flat_setup, flat_hold, model_setup, model_hold)):
                problems.append(f"{name} is timed on one side only")
            entry["untimed"] += 1
            continue
        if flat_port["clock"] not in references:
            problems.append(f"{name} clock {flat_port['clock']} has no reference register")
            continue
        early, late = references[flat_port["clock"]]
        want_setup, want_hold = expected(flat_port["direction"], flat_setup, flat_hold, early, late)
        for check, want, got in (("setup", want_setup, model_setup), ("hold", want_hold, model_hold)):
            if (want is None) != (got is None):
                problems.append(f"{name} {check} is timed on one side only")
                continue
            if want is None:
                continue
            difference = got - want
            if abs(difference) > abs(entry["worst"]) or not entry["where"]:
                entry["worst"] = difference
                entry["where"] = f"{name} {check}"
            if abs(difference) > tolerance:
                problems.append(f"{name} {check} model {got:.1f} ps, flat {want:.1f} ps")
        figures = entry["figures"]
        if first is None or second is None:
            problems.append(f"{name} has no port figures")
            continue
        if flat_port["direction"] == "input":
            figures["setup"] = max(figures.get("setup", -math.inf), first)
            figures["hold"] = max(figures.get("hold", -math.inf), second)
        else:
            figures["latest"] = max(figures.get("latest", -math.inf), first)
            figures["earliest"] = min(figures.get("earliest", math.inf), second)
    for interface in JUDGED:
        if interface not in results:
            problems.append(f"interface {interface} has no ports")
    return results, problems, references


def main_compare(arguments):
    tolerance = arguments.tolerance
    work = Path(arguments.work)
    worst = 0.0
    failed = []
    rows = []
    insertion = []
    for pair in arguments.pairs:
        mode, corner = pair.split("_")
        flat_path = work / f"flat_{pair}.tsv"
        model_path = Path(arguments.model_tables or work) / f"model_{pair}.tsv"
        try:
            results, problems, references = compare(flat_path, model_path, tolerance)
        except CheckError as error:
            print(f"check_models {mode} {corner} FAIL {error}")
            failed.append(pair)
            continue
        for interface in JUDGED:
            entry = results.get(interface)
            if not entry:
                continue
            timed = entry["ports"] - entry["untimed"]
            print(f"check_models {mode:5} {corner} {interface:5} {timed:4} ports  worst {entry['worst']:+6.2f} ps"
                  f"  {entry['where']}")
            worst = max(worst, abs(entry["worst"]))
            rows.append((mode, corner, interface, entry["figures"]))
        if OTHER in results:
            print(f"check_models {mode:5} {corner} {OTHER:5} {len(results[OTHER]):4} ports  not judged"
                  f"  {' '.join(results[OTHER])}")
        if arguments.models:
            for clock, early, late in model_insertion(Path(arguments.models) / f"pbuf_{pair}.lib", references):
                insertion.append((mode, corner, clock, early, late, *references[clock]))
        for problem in problems[:20]:
            print(f"check_models {mode} {corner} FAIL {problem}")
        if len(problems) > 20:
            print(f"check_models {mode} {corner} FAIL {len(problems) - 20} more")
        if problems:
            failed.append(pair)
    if arguments.figures:
        write_figures(arguments.figures, rows)
    if arguments.clocks:
        write_insertion(arguments.clocks, insertion)
    if failed:
        print(f"check_models FAIL {' '.join(failed)} against a tolerance of {tolerance:g} ps")
        return 1
    print(f"check_models PASS worst difference {worst:.2f} ps against a tolerance of {tolerance:g} ps")
    return 0


def write_figures(path, rows):
    lines = ["mode\tcorner\tinterface\tsetup_ps\thold_ps\tlatest_output_ps\tearliest_output_ps"]
    for mode, corner, interface, figures in rows:
        cells = [figures.get(key) for key in ("setup", "hold", "latest", "earliest")]
        lines.append("\t".join([mode, corner, interface] + ["-" if cell is None else f"{cell:.1f}" for cell in cells]))
    Path(path).write_text("\n".join(lines) + "\n")


def write_insertion(path, rows):
    lines = ["mode\tcorner\tclock\tmodel_early_ps\tmodel_late_ps\tflat_reference_early_ps\tflat_reference_late_ps"]
    for mode, corner, clock, *values in rows:
        lines.append("\t".join([mode, corner, clock] + [f"{value:.1f}" for value in values]))
    Path(path).write_text("\n".join(lines) + "\n")


# The clock tree delays of a model's clock pin, at the first index of
# the input transition, for the rising edge
def model_insertion(path, references):
    text = Path(path).read_text()
    found = []
    for clock in sorted(references):
        group = re.search(r'pin\("%s"\) \{(.*?)\n    pin\(' % re.escape(clock), text, re.S)
        if not group:
            raise CheckError(f"{path}: no pin {clock}")
        delays = []
        for side in ("min", "max"):
            arc = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([-\d.]+)" % side,
                            group.group(1))
            if not arc:
                raise CheckError(f"{path}: no {side}_clock_tree_path on {clock}")
            delays.append(float(arc.group(1)))
        found.append((clock, *delays))
    return found


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--work", required=True)
    check.add_argument("--model-tables")
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--figures")
    check.add_argument("--clocks")
    check.add_argument("--models")
    check.add_argument("pairs", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            write_wrapper(arguments.netlist, arguments.out)
            return 0
        return main_compare(arguments)
    except (CheckError, OSError) as error:
        print(f"check_models FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
