#!/usr/bin/env python3
# ---------------------------------------------------------------
# gds_normalize.py  GDS copy with fixed library and cell dates
# ---------------------------------------------------------------

import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# Modification and access time, both 1970-01-01 00:00:00
FIXED_DATE = struct.pack(">12h", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)

source, target = sys.argv[1:3]
with open(source, "rb") as stream:
    data = bytearray(stream.read())

# Every other record is copied as it is.
offset = 0
stamped = {BGNLIB: 0, BGNSTR: 0}
ended = False
while offset + 4 <= len(data):
    length, kind = struct.unpack_from(">HH", data, offset)
    if length < 4:
        sys.exit(f"gds_normalize: record of {length} bytes at {offset}")
    if kind in stamped:
        if length != 4 + len(FIXED_DATE):
            sys.exit(f"gds_normalize: date record of {length} bytes at {offset}")
        data[offset + 4:offset + length] = FIXED_DATE
        stamped[kind] += 1
    offset += length
    if kind == ENDLIB:
        ended = True
        break

if not ended or stamped[BGNLIB] != 1:
    sys.exit(f"gds_normalize: {source} is cut short or holds {stamped[BGNLIB]} libraries")

# The stream may be padded after ENDLIB; the padding is kept.
with open(target, "wb") as stream:
    stream.write(data)
print(f"gds_normalize {target}: {stamped[BGNSTR]} structures, {len(data)} bytes")
