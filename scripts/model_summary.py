#!/usr/bin/env python3
# ---------------------------------------------------------------
# model_summary.py  Clock insertion and worst port of each interface
# ---------------------------------------------------------------
"""Read timing models (Liberty) and print, per model, the insertion delay of
each clock (min and max clock tree path) and, per interface, the worst input
setup and hold and the latest and earliest clock to output. Each figure is
the table's first entry: the smallest input slew and the smallest load. An
unreadable model, or one with no clock tree path or no checks, fails."""

import argparse
import re
import sys

INTERFACES = [("Link", ("lrx_", "ltx_")), ("AXI", ("m_axi_",)), ("Queue", ("qdesc_", "qcpl_")),
              ("Scan", ("scan_",))]


def first_value(body, group):
    values = []
    for match in re.finditer(group + r'\(\w*\)\s*\{\s*values\("([-\d.eE+]+)', body):
        values.append(float(match.group(1)))
    return values


def pins(text):
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        yield match.group(1), match.group(2)


def timings(body):
    for match in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
        block = match.group(1)
        kind = re.search(r'timing_type\s*:\s*(\w+)', block)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
        yield (kind.group(1) if kind else "combinational"), (related.group(1) if related else ""), block


def summary(path):
    text = open(path).read()
    clocks = {}
    ports = {name: {"setup": [], "hold": [], "out": []} for name, _ in INTERFACES}
    for name, body in pins(text):
        interface = next((label for label, prefixes in INTERFACES if name.startswith(prefixes)), None)
        for kind, _related, block in timings(body):
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = first_value(block, "cell_rise")
                if values:
                    clocks.setdefault(name, {})[kind] = values[0]
            elif interface and kind == "setup_rising":
                ports[interface]["setup"] += first_value(block, "rise_constraint") + first_value(block, "fall_constraint")
            elif interface and kind == "hold_rising":
                ports[interface]["hold"] += first_value(block, "rise_constraint") + first_value(block, "fall_constraint")
            elif interface and kind == "rising_edge":
                ports[interface]["out"] += first_value(block, "cell_rise") + first_value(block, "cell_fall")
    if not clocks:
        sys.exit(f"{path}: no clock tree path")
    return clocks, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    for path in args.models:
        clocks, ports = summary(path)
        print(f"== {path}")
        for clock in sorted(clocks):
            figures = clocks[clock]
            print(f"clock {clock:5s} insertion {figures.get('min_clock_tree_path', float('nan')):7.1f} to "
                  f"{figures.get('max_clock_tree_path', float('nan')):7.1f} ps")
        for interface, _ in INTERFACES:
            figures = ports[interface]
            if not figures["setup"] or not figures["out"]:
                sys.exit(f"{path}: no checks or outputs for {interface}")
            print(f"port  {interface:6s} setup {max(figures['setup']):7.1f}  hold {max(figures['hold']):7.1f}  "
                  f"clock to output {max(figures['out']):7.1f} max  {min(figures['out']):7.1f} min  ps")


if __name__ == "__main__":
    main()
