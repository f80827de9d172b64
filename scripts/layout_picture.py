# Layout picture of the routed slice

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"picture: {message}", flush=True)
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def input_file(name):
    path = setting(name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{name} {path} is missing or empty")
    return path


def macro_sizes(lef):
    with open(lef) as source:
        text = source.read()
    sizes = {}
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
        if size is None:
            fail(f"{lef}: macro {name} has no SIZE")
        x, y = (-float(origin[1]), -float(origin[2])) if origin else (0.0, 0.0)
        sizes[name] = db.DBox(x, y, x + float(size[1]), y + float(size[2]))
    if not sizes:
        fail(f"{lef} holds no macro")
    return sizes


def placements(cell):
    if cell.cell_index() == top.cell_index():
        return 1
    return sum(placements(layout.cell(parent.parent_cell_index())) for parent in cell.each_parent_inst())


gds = input_file("GDS")
technology_file = input_file("LYT")
lefs = setting("MACRO_LEFS").split()
for lef in lefs:
    if not os.path.isfile(lef) or os.path.getsize(lef) == 0:
        fail(f"MACRO_LEFS {lef} is missing or empty")
image = setting("IMAGE")
width = int(os.environ.get("IMAGE_WIDTH", "1400"))

# Look up the drawn layers by name in the platform's layer map
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
layer_map = options.lefdef_config.layer_map.to_string()
numbers = dict(re.findall(r"'?([\w.]+) : (\d+/\d+)", layer_map))
for name in ("BOUNDARY", "M6", "M7", "DIEAREA"):
    if name not in numbers:
        fail(f"{technology_file} maps no layer {name}")

# Read the slice
layout = db.Layout()
layout.read(gds)
top = layout.cell(setting("TOP"))
if top is None:
    fail(f"{gds} has no cell {os.environ['TOP']}")
indexes = {}
for name in ("BOUNDARY", "M6", "M7", "DIEAREA"):
    layer, datatype = map(int, numbers[name].split("/"))
    indexes[name] = layout.find_layer(layer, datatype)
    if indexes[name] is None or top.bbox_per_layer(indexes[name]).empty():
        fail(f"{gds} has no shape on {name} ({numbers[name]}) under {top.name}")
outline = top.dbbox_per_layer(indexes["DIEAREA"])
print(f"picture: read {gds}, {top.name} {outline.width():g} x {outline.height():g} um", flush=True)

# Find the partitions as the placed cells that carry a die area of their own
partitions = []
for instance in top.each_inst():
    if not instance.cell.bbox_per_layer(indexes["DIEAREA"]).empty():
        name = instance.property(1) or instance.cell.name
        partitions.append((name, instance.dbbox_per_layer(indexes["DIEAREA"])))
if not partitions:
    fail(f"{top.name} places no partition with a die area")
partitions.sort(key=lambda item: item[1].left)
print(f"picture: partitions {', '.join(name for name, _ in partitions)}", flush=True)

# Draw each SRAM outline into its empty cell from the LEF size
sram = layout.layer(db.LayerInfo("PICTURE_SRAM"))
for lef in lefs:
    for name, box in macro_sizes(lef).items():
        cell = layout.cell(name)
        if cell is None:
            fail(f"{gds} has no cell {name} from {lef}")
        count = placements(cell)
        if count == 0:
            fail(f"{name} is not placed under {top.name}")
        cell.shapes(sram).insert(box)
        print(f"picture: {name} {box.width():g} x {box.height():g} um, {count} placed", flush=True)

# Write each partition name on a plate in the north strip
# The view draws texts in a fixed font of about 17 pixels a character at font size 4, so the plate is sized from that.
label = layout.layer(db.LayerInfo("PICTURE_LABEL"))
plate = layout.layer(db.LayerInfo("PICTURE_PLATE"))
scale = outline.width() / width
strip = db.DBox(outline.left, max(box.top for _, box in partitions), outline.right, outline.top)
for name, box in partitions:
    middle = db.DPoint(box.center().x, strip.center().y)
    text = db.DText(name, db.DTrans(middle - db.DPoint()))
    text.halign = db.DText.HAlignCenter
    text.valign = db.DText.VAlignCenter
    top.shapes(label).insert(text)
    half = db.DVector((len(name) + 2) * 17 * scale / 2, 11 * scale)
    top.shapes(plate).insert(db.DBox(middle - half, middle + half))

# Set up an offscreen view on a white ground
view = lay.LayoutView()
view.show_layout(layout, False)
for key, value in {
    "background-color": "#ffffff",
    "grid-visible": "false",
    "text-visible": "true",
    "text-color": "#000000",
    "default-font-size": "4",
    "text-lazy-rendering": "false",
    "ghost-cells-visible": "false",
}.items():
    view.set_config(key, value)
view.max_hier_levels = 10
view.clear_layers()


def draw(source, color, levels=None, solid=True, transparent=False, frame=None, line=1):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color if frame is None else frame
    properties.dither_pattern = 0 if solid else 1
    properties.transparent = transparent
    properties.width = line
    if levels:
        properties.set_lower_hier_level(levels[0], False)
        properties.set_upper_hier_level(levels[1], False)
    view.insert_layer(view.end_layers(), properties)


# Stack the layers from the cell rows up to the outlines
# Hierarchy level 1 holds the top's cells and the partitions' own wiring, level 2 the partitions' cells.
boundary, metal6, metal7, die = (numbers[name] for name in ("BOUNDARY", "M6", "M7", "DIEAREA"))
draw(boundary, 0xf2e4c0, levels=(1, 2))
draw(boundary, 0xe2e2e2, levels=(2, 3))
draw("PICTURE_SRAM", 0xcfe8cf)
draw(metal6, 0xe09090, levels=(1, 10), transparent=True)
draw(metal6, 0xb00000, levels=(0, 1))
draw(metal7, 0xb4c4f0, transparent=True)
draw("PICTURE_SRAM", 0x1d6b1d, solid=False, line=2)
draw(die, 0x000000, levels=(1, 2), solid=False, line=2)
draw(die, 0x000000, levels=(0, 1), solid=False, line=1)
draw("PICTURE_PLATE", 0xffffff, frame=0x000000)
draw("PICTURE_LABEL", 0x000000, solid=False)

# Render the die with a thin margin at its own aspect
margin = 4 * scale
area = outline.enlarged(margin, margin * outline.height() / outline.width())
height = round(width * area.height() / area.width())
os.makedirs(os.path.dirname(os.path.abspath(image)), exist_ok=True)
view.save_image_with_options(image, width, height, 0, 2, 0, area, False)
if not os.path.isfile(image) or os.path.getsize(image) == 0:
    fail(f"no image written to {image}")
print(f"picture: wrote {image}, {width} x {height} px, {os.path.getsize(image) // 1024} kB", flush=True)
