# Top of the slice unchanged between two releases

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_cells import instances, own_shapes


def fail(message):
    print(f"top unchanged: {message}", flush=True)
    print("CHECK TOP UNCHANGED: FAIL", flush=True)
    sys.exit(1)


def read(name):
    path = os.environ.get(name, "")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{name} {path or '(not set)'} is missing or empty")
    layout = db.Layout()
    layout.read(path)
    print(f"top unchanged: read {path}, {layout.cells()} cells", flush=True)
    return layout


top_name = os.environ.get("TOP", "")
if not top_name:
    fail("TOP is not set")
before = read("BEFORE_GDS")
after = read("AFTER_GDS")
cells = [layout.cell(top_name) for layout in (before, after)]
if None in cells:
    fail(f"no cell {top_name} in both layouts")
if before.dbu != after.dbu:
    fail(f"database units differ: {before.dbu} and {after.dbu}")

# Compare the top's own shapes layer by layer
shapes_before = own_shapes(before, cells[0])
shapes_after = own_shapes(after, cells[1])
faults = []
for key in sorted(set(shapes_before) | set(shapes_after)):
    if key not in shapes_before or key not in shapes_after:
        faults.append(f"layer {key[0]}/{key[1]} drawn in one layout only")
        continue
    region_before, texts_before = shapes_before[key]
    region_after, texts_after = shapes_after[key]
    changed = region_before ^ region_after
    if not changed.is_empty():
        faults.append(f"layer {key[0]}/{key[1]}: {changed.count()} shapes differ, first at {changed.bbox()}")
    if texts_before != texts_after:
        faults.append(f"layer {key[0]}/{key[1]}: labels differ")
print(f"top unchanged: {len(shapes_before)} layers of the top's own shapes compared", flush=True)

# Compare the placed instances of the top
placed_before = instances(before, cells[0])
placed_after = instances(after, cells[1])
if placed_before != placed_after:
    gone = sorted(set(placed_before) - set(placed_after))
    new = sorted(set(placed_after) - set(placed_before))
    faults.append(f"{len(gone)} instances of release {os.environ.get('BEFORE_NAME', 'before')} moved or removed"
                  f"{': ' + gone[0] if gone else ''}, {len(new)} new or moved{': ' + new[0] if new else ''}")
print(f"top unchanged: {len(placed_before)} instances of the top compared", flush=True)

# Name the cells below the top whose own content changed, which the comparison allows
def signature(layout, cell):
    layers = []
    for index in layout.layer_indexes():
        own = cell.shapes(index)
        if own.size():
            info = layout.get_info(index)
            layers.append((info.layer, info.datatype, own.size(), str(cell.bbox(index))))
    return instances(layout, cell), sorted(layers)


changed_cells = []
for cell in after.each_cell():
    old = before.cell(cell.name)
    if cell.name == top_name:
        continue
    if old is None:
        changed_cells.append(f"{cell.name} (new)")
    elif signature(before, old) != signature(after, cell):
        changed_cells.append(cell.name)
print(f"top unchanged: cells below the top that differ: {', '.join(changed_cells) or 'none'}", flush=True)

for fault in faults:
    print(f"top unchanged: {fault}", flush=True)
if faults:
    print("CHECK TOP UNCHANGED: FAIL", flush=True)
    sys.exit(1)
print("CHECK TOP UNCHANGED: PASS", flush=True)
