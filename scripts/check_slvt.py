#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_slvt.py  SLVT share of a netlist's instances
# ---------------------------------------------------------------

import re
import sys
from collections import Counter

LIMIT_PCT = 25.0

netlist = sys.argv[1]
instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\(")

# Instances by threshold
flavours = Counter()
macros = 0
with open(netlist) as stream:
    for line in stream:
        found = instance.match(line)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell = found.group(1)
        if cell.startswith("fake"):
            macros += 1
            continue
        flavour = re.search(r"_ASAP7_75t_(\w+)$", cell)
        flavours[flavour.group(1) if flavour else "other"] += 1

total = sum(flavours.values()) + macros
if total == 0:
    print(f"check_slvt FAIL no instances read from {netlist}")
    sys.exit(1)

share = 100.0 * flavours["SL"] / total
for flavour, count in sorted(flavours.items()):
    print(f"check_slvt {flavour:5s} {count:7d} instances")
print(f"check_slvt macros {macros:6d} instances")

verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
print(f"check_slvt {verdict} SLVT {flavours['SL']} of {total} instances, {share:.1f}% against {LIMIT_PCT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
