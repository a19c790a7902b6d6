# ---------------------------------------------------------------
# layout_image.py  Pictures of the placed cells and routed wires
# ---------------------------------------------------------------

import os

import pya

WIDTH_PX = 800

# IMAGE_MODE is placed (cells by class), routed (signal wires by layer) or
# changed (cells against the layout of IMAGE_START, a DEF)
mode = os.environ.get("IMAGE_MODE", "placed")
if mode not in ("placed", "routed", "changed"):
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
classes = {"placed": CELL_CLASSES, "routed": WIRE_CLASSES, "changed": CHANGE_CLASSES}[mode]

start_cells = {}
if mode == "changed":
    import re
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


for inst in top.each_inst():
    master = inst.cell.name
    if "ASAP7" not in master and not master.startswith("fake"):
        continue
    if mode == "changed" and not master.startswith(("fake", "FILLER", "DECAP", "TAPCELL")):
        change = change_of(inst, master)
        if change:
            canvas.shapes(layers[change]).insert(inst.bbox())
            counts[change] += 1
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
outline = picture.layer(len(classes), 0, "die")
canvas.shapes(outline).insert(die)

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
    else:
        node.frame_color = 0xffffff
        node.dither_pattern = 1
    node.width = 1
    view.set_layer_properties(layer, node)
    layer.next()

view.zoom_box(die.to_dtype(picture.dbu))
height_px = round(WIDTH_PX * die.height() / die.width())
view.save_image(os.environ["IMAGE_FILE"], WIDTH_PX, height_px)
print(f"layout_image {mode} " + ", ".join(f"{count} {name}" for name, count in counts.items()))
