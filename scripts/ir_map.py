#!/usr/bin/env python3
# ---------------------------------------------------------------
# ir_map.py  Static drop maps of both rails at 1.25 times power
# ---------------------------------------------------------------

import argparse
import struct
import sys
import zlib

import numpy

LIMIT_PCT = 3.0
SCALE     = 1.25
SUPPLY_V  = 0.7
RAILS     = {"VDD": SUPPLY_V, "VSS": 0.0}


def read_drops(path, nominal):
    # Rows are instance, terminal, layer, x, y, voltage; the first is a header.
    names, xs, ys, drops = [], [], [], []
    with open(path) as stream:
        next(stream)
        for line in stream:
            fields = line.rstrip("\n").split(",")
            if len(fields) < 4:
                continue
            x, y, volts = (float(value) for value in fields[-3:])
            names.append(fields[0].strip())
            xs.append(x)
            ys.append(y)
            drops.append(abs(volts - nominal))
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def colour(fraction):
    # Blue through green and yellow to red; 1.0 is the limit
    stops = numpy.array([[0, 0, 160], [0, 160, 80], [240, 220, 0], [220, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def render(path, xs, ys, percent, width_um, height_um, scale_px=2):
    width = max(1, int(round(width_um * scale_px)))
    height = max(1, int(round(height_um * scale_px)))
    worst = numpy.zeros((height, width))
    seen = numpy.zeros((height, width), dtype=bool)
    columns = numpy.clip((xs * scale_px).astype(int), 0, width - 1)
    rows = numpy.clip(((height_um - ys) * scale_px).astype(int), 0, height - 1)
    numpy.maximum.at(worst, (rows, columns), percent)
    seen[rows, columns] = True
    pixels = colour(worst / LIMIT_PCT)
    pixels[~seen] = (235, 235, 235)

    # Over the limit in white, so that a miss stands out
    pixels[seen & (worst > LIMIT_PCT)] = (255, 255, 255)
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv of each rail")
    parser.add_argument("--out", required=True, help="folder for the maps")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True)
    arguments = parser.parse_args()

    failed = False
    for rail, nominal in RAILS.items():
        try:
            names, xs, ys, drops = read_drops(f"{arguments.ir}/{rail}.voltage.csv", nominal)
        except (OSError, StopIteration, ValueError) as problem:
            print(f"ir_map {rail} FAIL cannot read the drops: {problem}")
            failed = True
            continue
        if len(drops) == 0:
            print(f"ir_map {rail} FAIL no pin in the drop file")
            failed = True
            continue

        percent = 100.0 * SCALE * drops / SUPPLY_V
        over = percent > LIMIT_PCT
        worst = int(numpy.argmax(percent))
        render(f"{arguments.out}/ir_{rail}.png", xs, ys, percent, *arguments.die)
        print(f"ir_map {rail} worst {percent[worst]:.2f}% ({1e3 * SCALE * drops[worst]:.2f} mV) "
              f"at {xs[worst]:.1f} {ys[worst]:.1f} um, {names[worst]}; {len(drops)} pins, "
              f"{int(over.sum())} over {LIMIT_PCT:.0f}%")
        if over.any():
            failed = True
            for index in numpy.argsort(-percent)[:5]:
                if percent[index] > LIMIT_PCT:
                    print(f"ir_map {rail} FAIL {names[index]} {percent[index]:.2f}%")

    print("ir_map FAIL" if failed else "ir_map PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
