# Close picture of M4, V4 and M5 around one place of a GDS

import os
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, fill colour and frame colour of each layer drawn, bottom first
LAYERS = [("M4", 40, 0x5b8fd9, 0x2b5fa9), ("M5", 50, 0xd95b5b, 0xa92b2b), ("V4", 45, 0x202020, 0x000000)]


def fail(message):
    print(f"zoom picture: {message}", flush=True)
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


gds = setting("GDS")
if not os.path.isfile(gds):
    fail(f"no GDS at {gds}")
x, y = (float(value) for value in setting("CENTER").split(","))
half = float(os.environ.get("HALF_UM", "0.4"))
image = setting("IMAGE")
width = int(os.environ.get("IMAGE_WIDTH", "700"))

# Copy the shapes of the window, flat, into a small layout of their own
layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
window = db.DBox(x - half, y - half, x + half, y + half)
part = db.Layout()
part.dbu = layout.dbu
cell = part.create_cell("window")
for name, number, _, _ in LAYERS:
    index = layout.find_layer(number, 0)
    target = part.layer(number, 0, name)
    if index is None:
        continue
    shapes = db.Region(tops[0].begin_shapes_rec_touching(index, window)) & db.Region(window.to_itype(layout.dbu))
    cell.shapes(target).insert(shapes)
    print(f"zoom picture: {name} {shapes.count()} shapes in the window", flush=True)

# Draw the window
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(part)
view.cellview(index).set_cell_name("window")
for name, number, fill, frame in LAYERS:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if name == "V4" else 5
    view.insert_layer(view.end_layers(), node)
view.zoom_box(window)
view.max_hier()
view.save_image(image, width, width)
print(f"zoom picture: wrote {image}, {width} x {width} px, {2 * half:.2f} um square at ({x}, {y}) um", flush=True)
