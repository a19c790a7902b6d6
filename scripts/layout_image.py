# ---------------------------------------------------------------
# layout_image.py  Pictures of cells, wires, changes and spares
# ---------------------------------------------------------------

import os
import re

import pya

WIDTH_PX = 800

# IMAGE_MODE is placed (cells by class), routed (signal wires by layer),
# changed (cells against the layout of IMAGE_START, a DEF) or spares
# (spare cells by kind over the layout)
mode = os.environ.get("IMAGE_MODE", "placed")
if mode not in ("placed", "routed", "changed", "spares"):
    raise ValueError(f"layout_image: unknown mode {mode}")

# Class, fill colour and the masters that fall in it; the first match wins
CELL_CLASSES = [
    ("macros",  0x9a9a9a, ("fake",)),
    ("fill",    0x1c1c28, ("FILLER", "DECAP", "TAPCELL")),
    ("flops",   0x3d7be0, ("DFF", "SDF", "ICG", "DLL")),
    ("buffers", 0xf0a030, ("BUF", "HB")),
    ("logic",   0x40b060, ("",)),
]

# Routing layer and colour; the macros are drawn under the wires
WIRE_CLASSES = [
    ("macros", 0x5a5a5a, ("fake",)),
    ("M2",     0x3060d0, ()),
    ("M3",     0x30a050, ()),
    ("M4",     0xd0a020, ()),
    ("M5",     0xd04040, ()),
    ("M6",     0xb050c0, ()),
    ("M7",     0x40c0d0, ()),
]
# Cells of an ECO against its start: added, resized, moved, the rest
CHANGE_CLASSES = [
    ("macros",    0x9a9a9a, ("fake",)),
    ("fill",      0x101018, ("FILLER", "DECAP", "TAPCELL")),
    ("added",     0xe03030, ()),
    ("resized",   0xf0d030, ()),
    ("moved",     0xf08020, ()),
    ("unchanged", 0x2c3c58, ("",)),
]
# Spare cells by kind over the rest, which is dimmed
SPARE_CLASSES = [
    ("macros",      0x9a9a9a, ("fake",)),
    ("fill",        0x101018, ("FILLER", "DECAP", "TAPCELL")),
    ("spare flops", 0x30d0ff, ()),
    ("spare gates", 0x60f060, ()),
    ("tie cells",   0xff50d0, ()),
    ("other cells", 0x2c3c58, ("",)),
]
classes = {"placed": CELL_CLASSES, "routed": WIRE_CLASSES, "changed": CHANGE_CLASSES, "spares": SPARE_CLASSES}[mode]

# Drawn over the classes: name, colour, line width in pixels, filled. The
# die outline keeps the layer number that follows the classes.
MARKS = [
    ("die",     0xffffff, 1, False),
    ("frame",   0xffffff, 2, False),
    ("text",    0xffffff, 1, True),
    ("added",   0xff4040, 2, False),
    ("resized", 0xffe040, 2, False),
    ("moved",   0xff9020, 2, False),
    ("cluster", 0xffffff, 1, False),
]

# Sizes in pixels of the picture
TEXT_PX = 12
RING_PX = 3
INSET_RING_PX = 2

# Inset margins and scale bars
CHANGE_MARGIN_UM = 5.0
CLUSTER_MARGIN_UM = 1.0
SCALE_BARS_UM = (20, 10, 5, 2, 1, 0.5)

# Spare and tie cells by DEF name: spare_cNNN_MM, spare_cNNN_tieK
SPARE_NAME = re.compile(r"^spare_(c\d+)_(\d\d|tie\d+)$")

start_cells = {}
if mode == "changed":
    with open(os.environ["IMAGE_START"]) as handle:
        text = handle.read()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", section):
        start_cells[found.group(1).replace("\\", "")] = (found.group(2), int(found.group(3)), int(found.group(4)),
                                                          found.group(5))

lef_dir = os.environ["PLATFORM_DIR"] + "/lef/"
lef_names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef"]

# Each cell is its outline, with no pins or blockages, and the routed
# picture adds the signal wires without the supply grid or the vias. The
# cells name GDS views of their own (FOREIGN), so their outlines are
# taken from the LEF.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [lef_dir + name for name in lef_names]
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
lefdef.cell_outline_layer = "OUTLINE"
for switch in ("special_routing", "pins", "lef_pins", "obstructions", "blockages", "labels", "via_geometry"):
    setattr(lefdef, "produce_" + switch, False)
lefdef.produce_routing = mode == "routed"
lefdef.instance_property_name = 1

placed = pya.Layout()
placed.read(os.environ["IMAGE_DEF"], options)
top = placed.top_cell()

# ---------------------------------------------------------------
# One layer a class
# ---------------------------------------------------------------
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(index, 0, name) for index, (name, _, _) in enumerate(classes)}
counts = {name: 0 for name, _, _ in classes}
marked = []
clusters = {}
cluster_sizes = {}


def mark_layer(name):
    """Layer of a mark, made when first drawn on."""
    index = [mark for mark, _, _, _ in MARKS].index(name)
    return picture.layer(len(classes) + index, 0, name)


# Vias come in as cells too, and are left out.
def change_of(inst, master):
    """Class of a cell against the start layout, from its DEF name."""
    old = start_cells.get(str(inst.property(1)).replace("\\", ""))
    if old is None:
        return "added"
    if old[0] != master:
        return "resized"
    box = inst.bbox()
    if (old[1], old[2]) != (box.left, box.bottom):
        return "moved"
    return None


def spare_of(inst, master):
    """Kind of a spare cell from its DEF name, and its cluster."""
    found = SPARE_NAME.match(str(inst.property(1)).replace("\\", ""))
    if not found:
        return None, None
    if found.group(2).startswith("tie"):
        return "tie cells", found.group(1)
    if master.startswith("SDFH"):
        return "spare flops", found.group(1)
    return "spare gates", found.group(1)


for inst in top.each_inst():
    master = inst.cell.name
    if "ASAP7" not in master and not master.startswith("fake"):
        continue
    if mode == "changed" and not master.startswith(("fake", "FILLER", "DECAP", "TAPCELL")):
        change = change_of(inst, master)
        if change:
            canvas.shapes(layers[change]).insert(inst.bbox())
            counts[change] += 1
            marked.append((change, inst.bbox()))
            continue
    if mode == "spares":
        kind, cluster = spare_of(inst, master)
        if kind:
            canvas.shapes(layers[kind]).insert(inst.bbox())
            counts[kind] += 1
            clusters[cluster] = clusters.get(cluster, pya.Box()) + inst.bbox()
            cluster_sizes[cluster] = cluster_sizes.get(cluster, 0) + 1
            continue
    for name, _, prefixes in classes:
        if prefixes and any(master.startswith(prefix) for prefix in prefixes):
            canvas.shapes(layers[name]).insert(inst.bbox())
            counts[name] += 1
            break

if mode == "routed":
    for index in placed.layer_indexes():
        name = placed.get_info(index).name
        if name in layers:
            canvas.shapes(layers[name]).insert(top.shapes(index))
            counts[name] = top.shapes(index).size()

die = top.bbox()
canvas.shapes(mark_layer("die")).insert(die)
extent = die.dup()

# ---------------------------------------------------------------
# Marks, inset and legend
# ---------------------------------------------------------------
# Database units a pixel, with the die across the picture's width
pixel = die.width() / WIDTH_PX
font = pya.TextGenerator.default_generator()
text_scale = TEXT_PX * pixel * picture.dbu / font.dheight()
row_height = round(1.8 * TEXT_PX * pixel)
gap = round(2 * TEXT_PX * pixel)


def label(string, left, bottom):
    """Text TEXT_PX high from its lower left corner."""
    glyphs = font.text(string, picture.dbu, text_scale)
    canvas.shapes(mark_layer("text")).insert(glyphs.moved(left, bottom))


def legend(entries, left, top, columns, column_width):
    """Swatches and their texts, row by row."""
    swatch = round(TEXT_PX * pixel)
    for index, (fill, ring, string) in enumerate(entries):
        x = left + (index % columns) * column_width
        y = top - (index // columns + 1) * row_height
        box = pya.Box(x, y, x + swatch, y + swatch)
        if fill:
            canvas.shapes(layers[fill]).insert(box)
        if ring:
            canvas.shapes(mark_layer(ring)).insert(box.enlarged(round(RING_PX * pixel)))
        label(string, x + 2 * swatch, y)
    return top - ((len(entries) + columns - 1) // columns) * row_height


def inset(window, rings, entries, title):
    """Window drawn magnified beneath the die, legend beside it; the panel's bottom."""
    magnification = min(0.6 * die.height() / window.height(), 0.55 * die.width() / window.width())
    width = round(window.width() * magnification)
    height = round(window.height() * magnification)
    left = min(max(window.center().x - width // 2, die.left + gap), die.right - gap - width)
    panel = pya.Box(left, die.bottom - gap - height, left + width, die.bottom - gap)
    zoom = pya.ICplxTrans(magnification, 0, False, pya.Vector(panel.left, panel.bottom)) * \
        pya.ICplxTrans(pya.Vector(-window.left, -window.bottom))
    # A pixel off each side keeps abutting cells apart, if they are large
    for name, _, _ in classes:
        for shape in canvas.shapes(layers[name]).each_overlapping(window):
            cell = zoom * (shape.box & window)
            if min(cell.width(), cell.height()) > 6 * pixel:
                cell = cell.enlarged(-round(pixel))
            canvas.shapes(layers[name]).insert(cell)
    for mark, box in rings:
        canvas.shapes(mark_layer(mark)).insert((zoom * box).enlarged(round(INSET_RING_PX * pixel)))

    # Window, panel and the lines between them
    frame = canvas.shapes(mark_layer("frame"))
    frame.insert(window)
    frame.insert(panel)
    frame.insert(pya.Path([pya.Point(window.left, window.bottom), pya.Point(panel.left, panel.top)], 0))
    frame.insert(pya.Path([pya.Point(window.right, window.bottom), pya.Point(panel.right, panel.top)], 0))
    bar_um = next((length for length in SCALE_BARS_UM if length * magnification / picture.dbu <= width / 3),
                  SCALE_BARS_UM[-1])
    bar = round(bar_um / picture.dbu * magnification)
    bar_y = panel.bottom - gap // 2
    frame.insert(pya.Path([pya.Point(panel.left, bar_y), pya.Point(panel.left + bar, bar_y)], 0))
    label(f"{bar_um:g} um", panel.left + bar + gap // 2, bar_y - round(TEXT_PX * pixel / 2))

    if panel.left - die.left > die.right - panel.right:
        legend_left = die.left + gap
    else:
        legend_left = panel.right + 2 * gap
    bottom = legend(entries, legend_left, panel.top, 1, 0)
    shown = window.to_dtype(picture.dbu)
    for line in (title, f"x{magnification:.1f} of ({shown.left:.1f}, {shown.bottom:.1f})",
                 f"to ({shown.right:.1f}, {shown.top:.1f}) um"):
        bottom -= row_height
        label(line, legend_left, bottom)
    print(f"layout_image inset x{magnification:.2f} window ({shown.left:.3f}, {shown.bottom:.3f})"
          f" ({shown.right:.3f}, {shown.top:.3f}) um")
    return min(bottom, bar_y - row_height)


if mode == "changed":
    window = pya.Box()
    for _, box in marked:
        window += box
    window = window.enlarged(round(CHANGE_MARGIN_UM / picture.dbu))
    local = not window.empty() and window.width() <= die.width() / 3 and window.height() <= die.height() / 3
    entries = [(name, name if local else None, f"{name} {counts[name]}") for name in ("added", "resized", "moved")]
    entries.append(("unchanged", None, "unchanged"))
    if local:
        # Rings around the changed cells, and an inset of them
        for change, box in marked:
            canvas.shapes(mark_layer(change)).insert(box.enlarged(round(RING_PX * pixel)))
        bottom = inset(window, marked, entries, "inset of the changes")
    else:
        bottom = legend(entries, die.left + gap, die.bottom - gap // 2, 4, die.width() // 4)
    extent += pya.Box(die.left, bottom - gap // 2, die.right, die.bottom)

if mode == "spares":
    # One ring a cluster, around its spare and tie cells
    for box in clusters.values():
        canvas.shapes(mark_layer("cluster")).insert(box.enlarged(round(RING_PX * pixel)))
    counts["clusters"] = len(clusters)
    entries = [(name, None, f"{name} {counts[name]}") for name in ("spare flops", "spare gates", "tie cells")]
    entries += [(None, "cluster", f"clusters {len(clusters)}"), ("other cells", None, "other cells"),
                ("macros", None, "macros")]
    if clusters:
        # The inset shows the tightest of the largest clusters
        chosen = min(clusters, key=lambda cluster: (-cluster_sizes[cluster], clusters[cluster].area(), cluster))
        window = clusters[chosen].enlarged(round(CLUSTER_MARGIN_UM / picture.dbu))
        bottom = inset(window, [("cluster", clusters[chosen])], entries, f"inset of cluster {chosen}")
    else:
        bottom = legend(entries, die.left + gap, die.bottom - gap // 2, 3, die.width() // 3)
    extent += pya.Box(die.left, bottom - gap // 2, die.right, die.bottom)

# ---------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------
# Classes go through a GDS beside the picture, which the view reads
stem = os.path.splitext(os.environ["IMAGE_FILE"])[0]
picture.write(stem + ".gds")

view = pya.LayoutView()
view.load_layout(stem + ".gds", True)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current().dup()
    number = node.source_layer
    if number < len(classes):
        node.fill_color = classes[number][1]
        node.frame_color = classes[number][1]
        node.dither_pattern = 0
        node.width = 1
    else:
        _, color, width, filled = MARKS[number - len(classes)]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0 if filled else 1
        node.width = width
    view.set_layer_properties(layer, node)
    layer.next()

view.zoom_box(extent.to_dtype(picture.dbu))
height_px = round(WIDTH_PX * extent.height() / extent.width())
view.save_image(os.environ["IMAGE_FILE"], WIDTH_PX, height_px)
print(f"layout_image {mode} " + ", ".join(f"{count} {name}" for name, count in counts.items()))
