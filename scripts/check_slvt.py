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

# Taps, fill, decap and tie cells carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")

# Instances by threshold
flavours = Counter()
logic = Counter()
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
        if not PHYSICAL.match(cell):
            logic[flavour.group(1) if flavour else "other"] += 1

total = sum(flavours.values()) + macros
if total == 0:
    print(f"check_slvt FAIL no instances read from {netlist}")
    sys.exit(1)

share = 100.0 * flavours["SL"] / total
for flavour, count in sorted(flavours.items()):
    print(f"check_slvt {flavour:5s} {count:7d} instances")
print(f"check_slvt macros {macros:6d} instances")

# Logic cells alone, without macros and physical-only cells
logic_total = sum(logic.values())
if logic_total == 0:
    print(f"check_slvt FAIL no logic cells read from {netlist}")
    sys.exit(1)
logic_share = 100.0 * logic["SL"] / logic_total
print(f"check_slvt logic {logic_total:7d} instances without taps, fill, decap, tie cells and macros")

verdict = "PASS" if share <= LIMIT_PCT and logic_share <= LIMIT_PCT else "FAIL"
print(f"check_slvt {verdict} SLVT {flavours['SL']} of {total} instances, {share:.1f}%, "
      f"and {logic['SL']} of {logic_total} logic cells, {logic_share:.1f}%, against {LIMIT_PCT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
