#!/usr/bin/env python3
# ---------------------------------------------------------------
# shift_setup.py  Model copy with one setup arc moved
# ---------------------------------------------------------------
# The check must reject a copy of a model whose setup arc at one input
# is later by some picoseconds, here lrx_valid by 20 ps.

import argparse
import re
import sys
from pathlib import Path


def shift_values(match, shift):
    numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                     lambda number: f"{float(number.group(0)) + shift:g}", match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", default="lrx_valid")
    parser.add_argument("--shift", type=float, default=20.0)
    parser.add_argument("model")
    parser.add_argument("out")
    arguments = parser.parse_args()

    text = Path(arguments.model).read_text()
    pin = re.search(r'\n    pin\("%s"\) \{\n.*?(?=\n    (?:pin|bus)\(|\n  \}\n)' % re.escape(arguments.pin), text, re.S)
    if not pin:
        sys.exit(f"shift_setup: no pin {arguments.pin} in {arguments.model}")
    group = pin.group(0)
    arc = re.search(r"timing\(\) \{[^{}]*timing_type : setup_rising;.*?\n      \}", group, re.S)
    if not arc:
        sys.exit(f"shift_setup: no setup arc on {arguments.pin}")
    moved, count = re.subn(r'(_constraint\(\w+\) \{\s*values\()(.*?)(\);)',
                           lambda match: shift_values(match, arguments.shift), arc.group(0), flags=re.S)
    if count == 0:
        sys.exit(f"shift_setup: no constraint table on {arguments.pin}")
    group = group[:arc.start()] + moved + group[arc.end():]
    Path(arguments.out).write_text(text[:pin.start()] + group + text[pin.end():])
    print(f"shift_setup: {count} setup tables of {arguments.pin} moved by {arguments.shift:g} ps")


if __name__ == "__main__":
    main()
