#!/usr/bin/env python3
"""Group the endpoints that scripts/failing_endpoints.tcl wrote into classes.

A class is the startpoint's kind (an input port by interface, or a
register's unit and register name without its index) and the endpoint's
(an output port by interface, or a register's unit and name, or a clock
gate's enable). Each class line gives the count, the worst slack and one
example. An unparsed line fails the script.
"""
import argparse
import re
import sys
from collections import defaultdict

INTERFACES = [("lrx_", "link"), ("ltx_", "link"), ("m_axi_", "axi"), ("qdesc_", "queue"),
              ("qcpl_", "queue"), ("scan_", "scan"), ("rst_n", "reset"), ("qrst_n", "reset")]


def port_class(name):
    for prefix, kind in INTERFACES:
        if name.startswith(prefix):
            bus = re.sub(r"\[.*", "", name)
            return f"{kind} port {bus}"
    return None


def pin_class(name):
    if "/" not in name:
        kind = port_class(name)
        if kind is None:
            raise ValueError(f"unknown port {name}")
        return kind
    inst, pin = name.rsplit("/", 1)
    inst = inst.replace("\\", "")
    if "u_icg" in inst:
        return re.sub(r"\[\d+\]", "[]", inst) + "/" + pin
    base = re.sub(r"\$_.*$", "", inst)
    base = re.sub(r"\[\d+\]", "[]", base)
    return base


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=40, help="classes to print")
    args = parser.parse_args()
    classes = defaultdict(list)
    count = 0
    with open(args.report) as handle:
        header = handle.readline()
        if not header.startswith("# slack_ps"):
            sys.exit(f"{args.report}: no header")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{args.report}:{number}: unparsed line: {line.strip()}")
            slack, start, end, _depth = float(fields[0]), fields[1], fields[2], fields[3]
            classes[(pin_class(start), pin_class(end))].append((slack, start, end))
            count += 1
    print(header.strip())
    print(f"{count} endpoints in {len(classes)} classes")
    order = sorted(classes.items(), key=lambda item: min(s for s, _, _ in item[1]))
    for (start, end), items in order[:args.top]:
        worst = min(items)
        print(f"{len(items):5d} {worst[0]:8.1f}  {start}  ->  {end}")
    if len(order) > args.top:
        print(f"... {len(order) - args.top} more classes")


if __name__ == "__main__":
    main()
