#!/usr/bin/env python3
# ---------------------------------------------------------------
# ir_map.py  Static drop maps of both rails at 1.25 times power
# ---------------------------------------------------------------

import argparse
import json
import os
import struct
import sys
import tomllib
import zlib

import klayout.db
import numpy

LIMIT_PCT = 3.0
SCALE     = 1.25
SUPPLY_V  = 0.7
RAILS     = {"VDD": SUPPLY_V, "VSS": 0.0}
WORST     = 10

# The flow's names of tap, fill and decap instances, which draw no current
PHYSICAL_PREFIXES = ("FILLER_", "TAP_", "PHY_", "DECAP_")

BACKGROUND = (235, 235, 235)
INK        = (20, 20, 20)
OVER       = (230, 0, 230)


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


# ---------------------------------------------------------------
# Labels
# ---------------------------------------------------------------
# KLayout's stock font has capitals only, so labels are written in them.
def draw_text(pixels, text, left, top, height_px, ink=INK):
    glyphs = klayout.db.TextGenerator.default_generator().text(text.upper(), 1.0, height_px)
    box = glyphs.bbox()
    if box.empty():
        return
    columns, rows = box.width() + 1, box.height() + 1
    cover = glyphs.rasterize(klayout.db.Point(box.left, box.bottom), klayout.db.Vector(1, 1), columns, rows)
    for row in range(rows):
        for column in range(columns):
            y, x = top + rows - 1 - row, left + column
            if cover[row][column] > 0.4 and 0 <= y < pixels.shape[0] and 0 <= x < pixels.shape[1]:
                pixels[y, x] = ink


def legend(width, text_px):
    # A colour bar from 0 to 1.25 times the limit, with the limit marked
    bar_px = 14
    pixels = numpy.full((bar_px + 3 * text_px, width, 3), 255, dtype=numpy.uint8)
    left, right = 20, width - 20
    top_limit = LIMIT_PCT * 1.25
    span = numpy.linspace(0.0, top_limit, right - left)
    bar = colour(span / LIMIT_PCT)
    bar[span > LIMIT_PCT] = OVER
    pixels[4:4 + bar_px, left:right] = bar[None, :, :]
    pixels[4, left:right] = INK
    pixels[3 + bar_px, left:right] = INK
    pixels[4:4 + bar_px, left] = INK
    pixels[4:4 + bar_px, right - 1] = INK
    for percent in range(int(LIMIT_PCT) + 1):
        x = left + int(round(percent / top_limit * (right - left - 1)))
        pixels[4 + bar_px:8 + bar_px, x] = INK
        label = f"{percent} %" if percent < LIMIT_PCT else f"{percent} % limit"
        draw_text(pixels, label, x - 3, 10 + bar_px, text_px)

    # The limit as a heavy line across the bar
    x = left + int(round(LIMIT_PCT / top_limit * (right - left - 1)))
    pixels[1:6 + bar_px, x - 1:x + 2] = INK
    return pixels


def render(path, rail, xs, ys, percent, width_um, height_um, worst, scale_px=2):
    width = max(1, int(round(width_um * scale_px)))
    height = max(1, int(round(height_um * scale_px)))
    drops = numpy.zeros((height, width))
    seen = numpy.zeros((height, width), dtype=bool)
    columns = numpy.clip((xs * scale_px).astype(int), 0, width - 1)
    rows = numpy.clip(((height_um - ys) * scale_px).astype(int), 0, height - 1)
    numpy.maximum.at(drops, (rows, columns), percent)
    seen[rows, columns] = True
    pixels = colour(drops / LIMIT_PCT)
    pixels[~seen] = BACKGROUND

    # Over the limit in magenta, so that a miss stands out
    pixels[seen & (drops > LIMIT_PCT)] = OVER

    # Worst point, ringed
    ring_y, ring_x = numpy.ogrid[:height, :width]
    distance = numpy.hypot(ring_y - rows[worst], ring_x - columns[worst])
    pixels[(distance >= 5) & (distance < 7)] = INK

    # Title, map and colour bar
    text_px = 11
    margin = 20
    canvas_width = max(width + 2 * margin, 560)
    title = numpy.full((3 * text_px + 14, canvas_width, 3), 255, dtype=numpy.uint8)
    draw_text(title, f"{rail} static drop at {SCALE:g} x workload power, estimate", margin, 4, text_px)
    draw_text(title, f"worst {percent[worst]:.2f} % at {xs[worst]:.1f} {ys[worst]:.1f} um (ringed), "
                     "SRAM power assumed", margin, 8 + text_px + 4, text_px)
    body = numpy.full((height + 2, canvas_width, 3), 255, dtype=numpy.uint8)
    body[:, margin - 1:margin + width + 1] = INK
    body[1:height + 1, margin:margin + width] = pixels
    write_png(path, numpy.concatenate([title, body, legend(canvas_width, text_px)]))


# ---------------------------------------------------------------
# Worst instances
# ---------------------------------------------------------------
def worst_instances(names, xs, ys, percent, count):
    # Each instance at its worst pin, physical-only cells left out
    best = {}
    for index in numpy.argsort(-percent, kind="stable"):
        name = names[int(index)]
        if name.startswith(PHYSICAL_PREFIXES) or name in best:
            continue
        best[name] = int(index)
        if len(best) == count:
            break
    return list(best.values())


def write_worst(path, results, run, report, macro_mw, layout_path):
    power_mw = float(report["figures"]["power_mw"])
    # An ECO level's report also names the final layout it started from,
    # so the layout is the one given, or else the only final.def named.
    layouts = {name: digest for name, digest in report["inputs"].items() if name.endswith("final.def")}
    if layout_path:
        layout = layouts.get(os.path.normpath(layout_path))
    else:
        layout = next(iter(layouts.values())) if len(layouts) == 1 else None
    if layout is None:
        raise ValueError("the run's report names no single final.def among its inputs: %s" % sorted(layouts))
    rule = "# " + "-" * 63
    assumed = ", ".join(f"{mw:.1f} mW a {macro}" for macro, mw in sorted(macro_mw.items()))
    lines = [
        rule,
        "# ir_worst.txt  Worst static drop of each rail at 1.25 times power",
        rule,
        "# Generated by make ir-views (scripts/ir_map.py) from the ir folder of",
        f"# '{run}',",
        f"# on the final layout (final.def, sha256 {layout}).",
        "# Every figure is an estimate, since the SRAM power is an assumed",
        "# figure added to their Liberty power:",
        f"# {assumed}.",
        f"# Drops are those of the run's workload power ({power_mw:.1f} mW) times {SCALE:g},",
        f"# against a limit of {LIMIT_PCT:g}% of {SUPPLY_V:g} V ({1e3 * LIMIT_PCT / 100 * SUPPLY_V:.1f} mV).",
        "",
    ]
    for rail, (names, xs, ys, drops, percent, points, worst) in results.items():
        top = int(numpy.argmax(percent))
        lines.append(f"{rail}: worst {percent[top]:.2f}% ({1e3 * SCALE * drops[top]:.2f} mV) at "
                     f"{xs[top]:.2f} {ys[top]:.2f} um, {names[top]}; {points} pins, "
                     f"{int((percent > LIMIT_PCT).sum())} over {LIMIT_PCT:g}%")
        lines.append("")
        lines.append(f"{'Rank':<5} {'Instance':<56} {'X (um)':>9} {'Y (um)':>9} {'Drop (mV)':>10} {'Drop (%)':>9}")
        for rank, index in enumerate(worst, 1):
            lines.append(f"{rank:<5} {names[index]:<56} {xs[index]:>9.3f} {ys[index]:>9.3f} "
                         f"{1e3 * SCALE * drops[index]:>10.2f} {percent[index]:>9.2f}")
        lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv of each rail")
    parser.add_argument("--out", required=True, help="folder for the maps")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True)
    parser.add_argument("--worst", help="text file for the worst instances of each rail")
    parser.add_argument("--run", help="the sign-off run that wrote the ir folder, for the text")
    parser.add_argument("--report", help="that run's report.json, for its workload power")
    parser.add_argument("--limits", help="limits file with the assumed SRAM power")
    parser.add_argument("--layout", help="the final DEF that the run judged, as its report names it")
    arguments = parser.parse_args()
    if arguments.worst and not (arguments.run and arguments.report and arguments.limits):
        parser.error("--worst needs --run, --report and --limits")

    failed = False
    results = {}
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
        render(f"{arguments.out}/ir_{rail}.png", rail, xs, ys, percent, *arguments.die, worst)
        results[rail] = (names, xs, ys, drops, percent, len(drops), worst_instances(names, xs, ys, percent, WORST))
        print(f"ir_map {rail} worst {percent[worst]:.2f}% ({1e3 * SCALE * drops[worst]:.2f} mV) "
              f"at {xs[worst]:.1f} {ys[worst]:.1f} um, {names[worst]}; {len(drops)} pins, "
              f"{int(over.sum())} over {LIMIT_PCT:.0f}%")
        if over.any():
            failed = True
            for index in numpy.argsort(-percent)[:5]:
                if percent[index] > LIMIT_PCT:
                    print(f"ir_map {rail} FAIL {names[index]} {percent[index]:.2f}%")

    if arguments.worst and results:
        with open(arguments.report) as stream:
            report = json.load(stream)
        with open(arguments.limits, "rb") as stream:
            macro_mw = tomllib.load(stream)["power"]["macro_mw"]
        write_worst(arguments.worst, results, arguments.run, report, macro_mw, arguments.layout)

    print("ir_map FAIL" if failed else "ir_map PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
