#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_windows.py  DRC windows that an ECO changed
# ---------------------------------------------------------------
# Compares the final DEF of the ECO with the DEF it started from. A
# window is listed where a cell was added, resized or moved, or where a
# wire of a net whose routing changed runs. Windows are named by column
# and row on the 10 um grid, as scripts/drc_windows.py names them.

import argparse
import re
import sys
from collections import defaultdict

WINDOW_UM = 10.0


def read_def(path):
    components = {}
    nets = {}
    units = 1000
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = int(found.group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"eco_windows: FAIL no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name] = (master, int(x), int(y), orient)
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit(f"eco_windows: FAIL no NETS in {path}")
    for entry in re.split(r"\n\s*-\s+", section.group(1)):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split()[0]
        wiring = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
        nets[name] = wiring
    return units, components, nets


def points_of(wiring, units):
    """Segments of a DEF wiring statement, in um, each with its layer
    and the text of its path, so that unchanged paths can be told apart."""
    segments = []
    for path in re.split(r"\bNEW\b", wiring):
        key = " ".join(path.split())
        previous = None
        for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", path):
            if previous is None:
                if x == "*" or y == "*":
                    continue
                point = (int(x) / units, int(y) / units)
            else:
                point = (previous[0] if x == "*" else int(x) / units,
                         previous[1] if y == "*" else int(y) / units)
            segments.append((key, previous or point, point))
            previous = point
    return segments


# Window pitch: 10 um, or with --die the die divided evenly into
# ceil(size / 10 um) windows a side, as scripts/drc_windows.py maps them
pitch_x = pitch_y = WINDOW_UM


def windows_of_segment(start, end):
    (x0, y0), (x1, y1) = start, end
    columns = range(int(min(x0, x1) // pitch_x), int(max(x0, x1) // pitch_x) + 1)
    rows = range(int(min(y0, y1) // pitch_y), int(max(y0, y1) // pitch_y) + 1)
    return {(column, row) for column in columns for row in rows}


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the start layout")
parser.add_argument("--final", required=True, help="DEF of the ECO's final layout")
parser.add_argument("--out", required=True, help="window list")
parser.add_argument("--frozen", help="the [frozen] table of the sign-off, listing removed and moved cells")
parser.add_argument("--frozen-start", default="build/flow/final.def")
parser.add_argument("--generator", default="make eco1-final", help="make target named in the frozen table")
parser.add_argument("--moved-by", default=" by the timing repair", help="what moved the cells, as the table says")
parser.add_argument("--reason", default="the patch removes the gates that no longer drive anything, and the timing repair "
                    "after routing moves cells beside its buffers and resized cells")
parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                    help="divide the die evenly, as scripts/drc_windows.py does")
args = parser.parse_args()
if args.die:
    pitch_x = args.die[0] / int(-(-args.die[0] // WINDOW_UM))
    pitch_y = args.die[1] / int(-(-args.die[1] // WINDOW_UM))

units, start_cells, start_nets = read_def(args.start)
_, final_cells, final_nets = read_def(args.final)

fill = re.compile(r"^(FILLER|TAP|DECAP)", re.I)
reasons = defaultdict(set)
counts = defaultdict(int)
removed = sorted(name for name, cell in start_cells.items() if name not in final_cells and not fill.match(cell[0]))
moved = []
for name, (master, x, y, orient) in final_cells.items():
    if fill.match(master):
        continue
    old = start_cells.get(name)
    if old is not None and old[1:] != (x, y, orient):
        moved.append(name)
    if old is None:
        kind = "added"
    elif old[0] != master:
        kind = "resized"
    elif old[1:] != (x, y, orient):
        kind = "moved"
    else:
        continue
    counts[kind] += 1
    for window in windows_of_segment((x / units, y / units), (x / units + 1.0, y / units + 0.27)):
        reasons[window].add(kind)

# Only the paths of a net that its start wiring lacks count, since the
# router keeps the wires of a net that only gains a load.
for name, wiring in final_nets.items():
    if start_nets.get(name) == wiring or not wiring:
        continue
    counts["rerouted"] += 1
    kept = {key for key, _, _ in points_of(start_nets.get(name, ""), units)}
    for key, start, end in points_of(wiring, units):
        if key in kept:
            continue
        for window in windows_of_segment(start, end):
            reasons[window].add("rerouted")

with open(args.out, "w") as out:
    out.write("# Generated by scripts/eco_windows.py from %s and %s\n" % (args.start, args.final))
    if args.die:
        out.write("# column row: what changed there (windows of %.3f x %.3f um)\n" % (pitch_x, pitch_y))
    else:
        out.write("# column row: what changed there (10 um windows)\n")
    for window in sorted(reasons):
        out.write("%d %d %s\n" % (window[0], window[1], ",".join(sorted(reasons[window]))))
if args.frozen:
    def quoted(name):
        return '  "%s",\n' % name.replace("\\", "\\\\")
    with open(args.frozen, "w") as out:
        out.write("# Generated by scripts/eco_windows.py (%s); do not edit\n" % args.generator)
        out.write("# %d cells removed by the patch, %d moved%s\n" % (len(removed), len(moved), args.moved_by))
        out.write("[frozen]\n")
        out.write('start  = "%s"\n' % args.frozen_start)
        out.write('keep   = ["ports", "pins", "pin_order", "outline", "placement"]\n')
        out.write('reason = "%s"\n' % args.reason)
        out.write("except = [\n%s]\n" % "".join(quoted(name) for name in sorted(removed + moved)))

print("eco_windows: %d cells removed, %d moved" % (len(removed), len(moved)))
print("eco_windows: %d windows; cells added %d, resized %d, moved %d; nets rerouted %d" % (
    len(reasons), counts["added"], counts["resized"], counts["moved"], counts["rerouted"]))
