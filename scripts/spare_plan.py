#!/usr/bin/env python3
# ---------------------------------------------------------------
# spare_plan.py  Where the spare cells go, and which kinds
# ---------------------------------------------------------------
# Reads a final DEF (the plan's reference layout, release 1.4's) and
# writes the spare plan as a Tcl file for flow/spare_place.tcl, and a
# summary. Clusters stand on a 20 um grid over the standard-cell area,
# each a basic cluster; a full cluster is added at the middle of each
# grid square where the control units' registers or the cells of the
# earlier ECOs are dense. No cluster stands over a macro or within its
# halo, in the band along the die's edges where the pins enter, or in
# the channels of the clock trunks. The mix and the rules are those of
# the specification's section on spare cells.

import argparse
import math
import re
import sys

PITCH_UM = 20.0
MACRO_KEEP_UM = 4.0     # macro outline plus its halo and a margin
EDGE_KEEP_UM = 10.0     # pin mouths: the band inside every die edge
NUDGE_UM = (0.0, 3.0, -3.0, 6.0, -6.0)  # steps tried around a refused point
CHANNEL_UM = (0.0, 4.0, -4.0, 8.0, -8.0)  # east-west steps into a channel between macros
TRUNK_KEEP_UM = 5.0     # either side of a clock trunk's line
WINDOW_UM = 20.0        # square judged around a full cluster's place

# Basic cluster: one of each kind that fixes most often need, on every
# grid point
BASIC = [
    "SDFHx1_ASAP7_75t_L",
    "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L",
    "INVx2_ASAP7_75t_L",
    "BUFx2_ASAP7_75t_L",
    "NAND2xp5_ASAP7_75t_L",
    "NOR2x1_ASAP7_75t_L",
    "AOI21x1_ASAP7_75t_L",
    "AND3x1_ASAP7_75t_L",
    "OR4x1_ASAP7_75t_L",
]

# Full cluster: the kinds of the earlier ECOs' patches, and drive 2 to 4
# for wire repair, where the control logic and the earlier fixes sit
FULL = [
    "SDFHx1_ASAP7_75t_L",
    "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L",
    "INVx2_ASAP7_75t_L", "INVx3_ASAP7_75t_L", "INVx4_ASAP7_75t_L",
    "BUFx2_ASAP7_75t_L", "BUFx3_ASAP7_75t_L", "BUFx4_ASAP7_75t_L",
    "NAND2xp5_ASAP7_75t_L",
    "AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L", "OR2x4_ASAP7_75t_L",
    "AND3x1_ASAP7_75t_L", "OR3x1_ASAP7_75t_L", "OR4x1_ASAP7_75t_L",
    "AOI21x1_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L",
    "AO32x1_ASAP7_75t_L", "AO332x1_ASAP7_75t_L", "OA332x1_ASAP7_75t_L",
    "XOR2xp5_ASAP7_75t_L",
]

CONTROL_UNITS = ("u_tx_dma.", "u_cfg_regs.", "u_axi_wr.", "u_axi_rd.", "u_page_alloc.", "u_xlate.")
# Data arrays inside those units are not control logic
CONTROL_SKIP = re.compile(r"entry_valid|m_axi_wdata|m_axi_wstrb|\.data|data_q|page_queue|free_list")

MACRO_SIZES = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeram_256x64": (16.72, 42.0),
    "fakeregfile_64x64": (8.36, 28.0),
}
TRUNKS = re.compile(r"^clk_trunk_")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"spare_plan: FAIL no DIEAREA in {path}")
    die = [int(v) / units for v in die.groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"spare_plan: FAIL no COMPONENTS in {path}")
    cells = []
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
        name, master, x, y = found.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    if not cells:
        sys.exit(f"spare_plan: FAIL no placed component in {path}")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="reference final DEF")
    parser.add_argument("--tcl", required=True, help="plan for flow/spare_place.tcl")
    parser.add_argument("--report", required=True, help="summary of the plan")
    parser.add_argument("--dense-flops", type=int, default=24,
                        help="control-unit registers in a window that make it dense")
    parser.add_argument("--dense-eco", type=int, default=4,
                        help="earlier ECO cells in a window that make it dense")
    args = parser.parse_args()

    units, die, cells = read_def(args.def_path)
    x0, y0, x1, y1 = die
    macros = []
    trunk_points = []
    control = []
    eco = []
    for name, master, x, y in cells:
        if master in MACRO_SIZES:
            w, h = MACRO_SIZES[master]
            macros.append((x, y, x + w, y + h))
        elif TRUNKS.match(name):
            trunk_points.append((x, y))
        elif name.startswith(CONTROL_UNITS) and "$_" in name and not CONTROL_SKIP.search(name):
            control.append((x, y))
        elif name.startswith(("eco1_", "eco2_")):
            eco.append((x, y))
    if len(macros) != 12:
        sys.exit(f"spare_plan: FAIL {len(macros)} macros found, 12 expected")
    if not trunk_points:
        sys.exit("spare_plan: FAIL no clock trunk buffer found")

    # Trunk channels: the horizontal and vertical lines through the
    # trunk buffers, from the south-west clock pins to each buffer
    def in_trunk(px, py):
        for tx, ty in trunk_points:
            # a horizontal run from the west edge to the buffer at its height
            if abs(py - ty) < TRUNK_KEEP_UM and px <= tx + TRUNK_KEEP_UM:
                return True
            # a vertical run through the buffer's column
            if abs(px - tx) < TRUNK_KEEP_UM and py <= ty + TRUNK_KEEP_UM:
                return True
        return False

    def allowed(px, py):
        if px < x0 + EDGE_KEEP_UM or px > x1 - EDGE_KEEP_UM or py < y0 + EDGE_KEEP_UM or py > y1 - EDGE_KEEP_UM:
            return "edge"
        for mx0, my0, mx1, my1 in macros:
            if mx0 - MACRO_KEEP_UM <= px <= mx1 + MACRO_KEEP_UM and my0 - MACRO_KEEP_UM <= py <= my1 + MACRO_KEEP_UM:
                return "macro"
        if in_trunk(px, py):
            return "trunk"
        return ""

    def count(points, px, py):
        half = WINDOW_UM / 2
        return sum(1 for qx, qy in points if abs(qx - px) <= half and abs(qy - py) <= half)

    clusters = []
    refused = {"edge": 0, "macro": 0, "trunk": 0}
    nudged = 0
    nx = int(math.floor((x1 - x0) / PITCH_UM))
    ny = int(math.floor((y1 - y0) / PITCH_UM))
    # Basic clusters on the grid points
    for j in range(ny + 1):
        for i in range(nx + 1):
            px = x0 + PITCH_UM / 2 + i * PITCH_UM
            py = y0 + PITCH_UM / 2 + j * PITCH_UM
            if px > x1 or py > y1:
                continue
            why = allowed(px, py)
            place = None
            # a point over a macro moves east or west into a channel between
            # macros, within 8 um; one in a pin mouth or a trunk channel moves
            # to the nearest allowed place within 6 um
            for dy in (NUDGE_UM if why != "macro" else (0.0,)):
                for dx in (NUDGE_UM if why != "macro" else CHANNEL_UM):
                    if place is None and not allowed(px + dx, py + dy):
                        place = (px + dx, py + dy)
            if place is None:
                refused[why] += 1
                continue
            if why:
                nudged += 1
            clusters.append(("basic", place[0], place[1], BASIC, 0, 0))
    # Full clusters at the middles of the grid squares that are dense
    dense = 0
    for j in range(ny):
        for i in range(nx):
            px = x0 + PITCH_UM * (i + 1)
            py = y0 + PITCH_UM * (j + 1)
            if allowed(px, py):
                continue
            flops = count(control, px, py)
            fixes = count(eco, px, py)
            if flops >= args.dense_flops or fixes >= args.dense_eco:
                clusters.append(("full", px, py, FULL, flops, fixes))
                dense += 1

    clusters.sort(key=lambda c: (round(c[2], 3), round(c[1], 3)))
    kinds = {}
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/spare_plan.py from %s; do not edit\n" % args.def_path)
        tcl.write("# name kind x y (database units) masters\n")
        tcl.write("set spare_clusters {\n")
        for index, (kind, px, py, masters, flops, fixes) in enumerate(clusters):
            name = "spare_c%03d" % index
            tcl.write("  {%s %s %d %d {%s}}\n" % (name, kind, round(px * units), round(py * units), " ".join(masters)))
            for master in masters:
                kinds[master] = kinds.get(master, 0) + 1
        tcl.write("}\n")

    total = sum(kinds.values())
    with open(args.report, "w") as report:
        report.write("# Generated by scripts/spare_plan.py from %s\n" % args.def_path)
        report.write("spare_plan clusters %d basic %d full %d spares %d\n" % (
            len(clusters), len(clusters) - dense, dense, total))
        report.write("spare_plan grid points refused: edge band %d, macro %d, clock trunk %d; moved: %d\n" % (
            refused["edge"], refused["macro"], refused["trunk"], nudged))
        report.write("spare_plan dense rule: >= %d control-unit registers or >= %d earlier ECO cells in %.0f um square\n" % (
            args.dense_flops, args.dense_eco, WINDOW_UM))
        report.write("spare_plan control-unit registers %d, earlier ECO cells %d, macros %d, trunk buffers %d\n" % (
            len(control), len(eco), len(macros), len(trunk_points)))
        for master in sorted(kinds):
            report.write("spare_kind %-24s %d\n" % (master, kinds[master]))
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
