#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_pins.py  Pins and outline of a layout against a LEF view
# ---------------------------------------------------------------
"""Compare the signal pins and outline of a layout (DEF) with those of a
hand-off LEF view: every port, its direction, layer and shape, and the die
size. Equal shapes give an equal pin order on every edge. Exits 1 on any
difference, and on a file that cannot be read."""

import argparse
import re
import sys

SUPPLIES = {"VDD", "VSS"}


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if name in SUPPLIES:
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = tuple(round(float(value), 3) for value in words[1:5])
                shapes.append((layer, box))
        if not direction or not shapes:
            sys.exit(f"{path}: pin {name} has no direction or shape")
        pins[name] = (direction.group(1), sorted(shapes))
    return (round(float(size.group(1)), 3), round(float(size.group(2)), 3)), pins


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"{path}: no units, die area or pins")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    size = (round((x1 - x0) / scale, 3), round((y1 - y0) / scale, 3))
    pins = {}
    for entry in section.group(1).split(" ;\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        if name in SUPPLIES:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layer or not placed:
                sys.exit(f"{path}: pin {name} has no layer or placement")
            if placed.group(3) != "N":
                sys.exit(f"{path}: pin {name} has orientation {placed.group(3)}, which this check does not read")
            px, py = int(placed.group(1)), int(placed.group(2))
            lx, ly, ux, uy = (int(value) for value in layer.groups()[1:])
            box = tuple(round(value / scale, 3) for value in (px + lx - x0, py + ly - y0, px + ux - x0, py + uy - y0))
            shapes.append((layer.group(1), box))
        if not direction:
            sys.exit(f"{path}: pin {name} has no direction")
        pins[name] = (direction.group(1), sorted(shapes))
    return size, pins


def swap_pins(path, names, out):
    """Write a copy of the layout with the shapes of two pins swapped, as a bad input."""
    text = open(path).read()
    entries = {}
    for name in names:
        match = re.search(r"^    - " + re.escape(name) + r" \+ NET .*?\n(      \+ PORT\n.*? ;\n)", text, re.M | re.S)
        if not match:
            sys.exit(f"{path}: no pin {name} to swap")
        entries[name] = match
    first, second = (entries[name] for name in names)
    if first.start(1) > second.start(1):
        first, second = second, first
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    open(out, "w").write(text)
    print(f"check_pins: wrote {out} with {names[0]} and {names[1]} swapped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="layout to check")
    parser.add_argument("--lef", required=True, help="LEF view whose pins and outline hold")
    parser.add_argument("--swap", help="two pins, A,B: write a copy of the layout with them swapped and stop")
    parser.add_argument("--write", help="the copy that --swap writes")
    args = parser.parse_args()
    if args.swap:
        if not args.write:
            sys.exit("--swap needs --write")
        swap_pins(args.layout, args.swap.split(","), args.write)
        return
    lef_size, lef_pins = read_lef(args.lef)
    def_size, def_pins = read_def(args.layout)
    failures = []
    if lef_size != def_size:
        failures.append(f"outline {def_size[0]} x {def_size[1]} um, against {lef_size[0]} x {lef_size[1]} um")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} missing")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} is new")
    for name in sorted(set(lef_pins) & set(def_pins)):
        if lef_pins[name][0] != def_pins[name][0]:
            failures.append(f"pin {name} is {def_pins[name][0]}, against {lef_pins[name][0]}")
        if lef_pins[name][1] != def_pins[name][1]:
            failures.append(f"pin {name} at {def_pins[name][1]}, against {lef_pins[name][1]}")
    for line in failures[:40]:
        print(f"check_pins FAIL {line}")
    if len(failures) > 40:
        print(f"check_pins FAIL ... {len(failures) - 40} more")
    if failures:
        sys.exit(1)
    print(f"check_pins ok   {len(def_pins)} signal pins and the outline of {def_size[0]} x {def_size[1]} um "
          f"equal those of {args.lef}")


if __name__ == "__main__":
    main()
