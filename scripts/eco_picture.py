# Picture of a metal ECO's wires at the top

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ROUTING = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7")


def fail(message):
    print(f"eco picture: {message}", flush=True)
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


# Top cell's own shapes on one layer, without the cells below it
def own_region(layout, cell, number):
    layer, datatype = map(int, number.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    iterator = cell.begin_shapes_rec(index)
    iterator.max_depth = 0
    return db.Region(iterator)


before_gds = input_file("BEFORE_GDS")
after_gds = input_file("AFTER_GDS")
technology_file = input_file("LYT")
top_name = setting("TOP")
images = setting("IMAGES").split()
boxes = [tuple(map(float, box.split(","))) for box in setting("BOXES").split()]
if len(images) != len(boxes):
    fail(f"{len(images)} images for {len(boxes)} boxes")
width = int(os.environ.get("IMAGE_WIDTH", "1200"))

# Layer numbers by name from the platform's layer map
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
layer_map = options.lefdef_config.layer_map.to_string()
numbers = dict(re.findall(r"'?([\w.]+) : (\d+/\d+)", layer_map))
for name in ROUTING + ("BOUNDARY", "DIEAREA"):
    if name not in numbers:
        fail(f"{technology_file} maps no layer {name}")

# Both releases' tops
layouts = {}
for key, path in (("before", before_gds), ("after", after_gds)):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top_name)
    if cell is None:
        fail(f"{path} has no cell {top_name}")
    layouts[key] = (layout, cell)
    print(f"eco picture: read {path}", flush=True)
layout, top = layouts["after"]
old_layout, old_top = layouts["before"]

# Wires that the ECO added and removed, from the difference of the top's own shapes
added_layer = layout.layer(db.LayerInfo("ECO_ADDED"))
removed_layer = layout.layer(db.LayerInfo("ECO_REMOVED"))
for name in ROUTING:
    after = own_region(layout, top, numbers[name])
    before = own_region(old_layout, old_top, numbers[name])
    added = after - before
    removed = before - after
    top.shapes(added_layer).insert(added)
    top.shapes(removed_layer).insert(removed)
    print(f"eco picture: {name} {after.count()} shapes, {added.count()} added, {removed.count()} removed", flush=True)
if top.bbox_per_layer(added_layer).empty():
    fail("the two tops have the same wires, so there is nothing to draw")

# Offscreen view on a white ground
view = lay.LayoutView()
view.show_layout(layout, False)
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false",
                   "cell-box-visible": "false", "ghost-cells-visible": "false"}.items():
    view.set_config(key, value)
view.max_hier_levels = 10
view.clear_layers()


def draw(source, color, levels=None, solid=True, transparent=False, line=1):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if solid else 1
    properties.transparent = transparent
    properties.width = line
    if levels:
        properties.set_lower_hier_level(levels[0], False)
        properties.set_upper_hier_level(levels[1], False)
    view.insert_layer(view.end_layers(), properties)


# Cell rows, the top's own wiring faint, then the ECO's wires on top
draw(numbers["BOUNDARY"], 0xfaf4e4, levels=(1, 2))
for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
    draw(numbers[name], 0xdedede, levels=(0, 1), transparent=True)
draw(numbers["DIEAREA"], 0x000000, levels=(0, 2), solid=False, line=2)
draw("ECO_REMOVED", 0x2060ff, solid=False, line=2)
draw("ECO_ADDED", 0xd00000, line=2)

# One image a box, in um
for image, (x0, y0, x1, y1) in zip(images, boxes):
    area = db.DBox(x0, y0, x1, y1)
    height = round(width * area.height() / area.width())
    os.makedirs(os.path.dirname(os.path.abspath(image)), exist_ok=True)
    view.save_image_with_options(image, width, height, 0, 2, 0, area, False)
    if not os.path.isfile(image) or os.path.getsize(image) == 0:
        fail(f"no image written to {image}")
    print(f"eco picture: wrote {image}, {width} x {height} px of {area}", flush=True)
