#!/usr/bin/env python3
# ---------------------------------------------------------------
# die_size.py  Die width and height of a DEF in microns
# ---------------------------------------------------------------

import re
import sys

text = open(sys.argv[1]).read(200000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
x0, y0, x1, y1 = (int(value) for value in box.groups())
print(f"{(x1 - x0) / units:.3f} {(y1 - y0) / units:.3f}")
