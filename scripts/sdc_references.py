#!/usr/bin/env python3
# ---------------------------------------------------------------
# sdc_references.py  Port budgets and reference pins of SDC files
# ---------------------------------------------------------------

import argparse
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]\s*$")
UNITS = {"ps": 1.0, "ns": 1000.0}


def statements(path):
    text = ""
    with open(path) as stream:
        for line in stream:
            if line.rstrip().endswith("\\"):
                text += line.rstrip()[:-1] + " "
                continue
            yield text + line.strip()
            text = ""


def budgets(path, unit):
    """{(port, direction, side): (clock, value_ps, reference)}"""
    found = {}
    for line in statements(path):
        match = DELAY.match(line)
        if not match:
            continue
        direction, value, rest = match.groups()
        side = "min" if " -min" in rest else "max" if " -max" in rest else "both"
        clock = CLOCK.search(rest)
        reference = REFERENCE.search(rest)
        ports = PORTS.search(rest)
        if not ports:
            sys.exit(f"sdc_references: no port in {path}: {line[:120]}")
        entry = (clock.group(1) if clock else "", round(float(value) * UNITS[unit], 3),
                 reference.group(1) if reference else "")
        for port in ports.group(1).split():
            for each in (["min", "max"] if side == "both" else [side]):
                found[(port, direction, each)] = entry
    if not found:
        sys.exit(f"sdc_references: no port delay in {path}")
    return found


def arrivals(path):
    """({clock: reference}, {clock: mean_ps}, {(clock, pin): arrival_ps})"""
    references, means, times = {}, {}, {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if line.startswith("#"):
                if words[2] == "reference":
                    references[words[1]] = words[3]
                elif words[2] == "mean":
                    means[words[1]] = None if words[3] == "none" else float(words[3])
                continue
            clock, pin, time = line.rstrip("\n").split("\t")
            times[(clock, pin)] = None if time == "none" else float(time)
    return references, means, times


def references_of(found):
    result = {}
    for clock, value, reference in found.values():
        result.setdefault(clock, {}).setdefault(reference, 0)
        result[clock][reference] += 1
    return result


def main():
    parser = argparse.ArgumentParser(description="Compare the port budgets of SDC files and their reference arrivals.")
    parser.add_argument("--sdc", nargs=3, action="append", required=True, metavar=("LABEL", "PATH", "UNIT"),
                        help="an SDC file and its time unit (ps or ns)")
    parser.add_argument("--base", required=True, help="the label that the others are compared with")
    parser.add_argument("--arrivals", nargs=2, action="append", default=[], metavar=("LABEL", "TSV"),
                        help="register arrivals of one session (scripts/reference_arrivals.tcl)")
    args = parser.parse_args()

    files = {label: budgets(path, unit) for label, path, unit in args.sdc}
    if args.base not in files:
        sys.exit(f"sdc_references: no SDC labelled {args.base}")

    # Reference pins of each file
    print("Reference pins")
    for label, found in files.items():
        for clock, pins in sorted(references_of(found).items()):
            for pin, count in sorted(pins.items()):
                print(f"  {label:<16} {clock:<5} {count:>5} delays  {pin or '(none)'}")

    # Differences against the base, port by port
    print(f"\nAgainst {args.base}")
    base = files[args.base]
    differ = 0
    for label, found in files.items():
        if label == args.base:
            continue
        keys = set(base) | set(found)
        missing = [key for key in keys if key not in base or key not in found]
        pins = {key[0] for key in keys if key in base and key in found and base[key][2] != found[key][2]}
        values = {key[0] for key in keys if key in base and key in found and base[key][:2] != found[key][:2]}
        ports = {key[0] for key in keys}
        print(f"  {label:<16} {len(ports):>5} ports  {len(pins):>5} with another reference pin  "
              f"{len(values):>5} with another clock or value  {len(missing):>3} delays in one file only")
        for key in sorted(key for key in keys if key in base and key in found and base[key][:2] != found[key][:2])[:5]:
            print(f"    {key}: {base[key][:2]} against {found[key][:2]}")
        differ += bool(pins or values or missing)

    # Arrival of each file's reference pins in each session
    for label, path in args.arrivals:
        references, means, times = arrivals(path)
        print(f"\nArrivals in {label} (ps)")
        for clock in sorted(references):
            own = times.get((clock, references[clock]))
            mean = means.get(clock)
            print(f"  {clock:<5} mean {mean if mean is None else format(mean, '.1f')}  "
                  f"reference {references[clock]}  {own if own is None else format(own, '.1f')}")
            for sdc_label, found in files.items():
                for pin in sorted(references_of(found).get(clock, {})):
                    time = times.get((clock, pin))
                    if time is None or own is None:
                        print(f"    {sdc_label:<16} {pin}  no rising clock")
                        continue
                    print(f"    {sdc_label:<16} {pin}  {time:.1f}  {time - own:+.1f} from the reference"
                          f"  {time - mean:+.1f} from the mean")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
