# Layers of two releases' GDS, level by level

import collections
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_cells import instance_key, own_shapes

# Base layers: the front end through M1, with the markers drawn in the cells and the die area. Names and
# numbers follow the platform's KLayout layer properties and layer map.
BASE_LAYERS = [
    ("WELL", 1, 0),
    ("WELL.PIN", 1, 251),
    ("FIN", 2, 0),
    ("P_SUB.PIN", 3, 251),
    ("GATE", 7, 0),
    ("GATE.LABEL", 7, 2),
    ("GATE.NET", 7, 3),
    ("GATE.PIN", 7, 251),
    ("DUMMY", 8, 0),
    ("GCUT", 10, 0),
    ("ACTIVE", 11, 0),
    ("NSELECT", 12, 0),
    ("PSELECT", 13, 0),
    ("LIG", 16, 0),
    ("LIG.LABEL", 16, 2),
    ("LIG.NET", 16, 3),
    ("LIG.BLOCKAGE", 16, 4),
    ("LIG.PIN", 16, 251),
    ("LISD", 17, 0),
    ("LISD.LABEL", 17, 2),
    ("LISD.NET", 17, 3),
    ("LISD.BLOCKAGE", 17, 4),
    ("LISD.PIN", 17, 251),
    ("V0", 18, 0),
    ("V0.BLOCKAGE", 18, 4),
    ("V0.PIN", 18, 251),
    ("V0.LABEL", 29, 0),
    ("M1", 19, 0),
    ("M1.LABEL", 19, 2),
    ("M1.NET", 19, 3),
    ("M1.BLOCKAGE", 19, 4),
    ("M1.PIN", 19, 251),
    ("SDT", 88, 0),
    ("SDT.BLOCKAGE", 88, 4),
    ("SLVT", 97, 0),
    ("LVT", 98, 0),
    ("SRAMDRC", 99, 0),
    ("BOUNDARY", 100, 0),
    ("TEXT", 101, 0),
    ("SRAMVT", 110, 0),
    ("DIEAREA", 235, 0),
    ("DIEAREA.OUTLINE", 235, 5),
]

# Routing layers: V1 and M2 up, each with its pin, label, net and blockage datatypes
ROUTING_LAYERS = [
    ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45), ("M5", 50), ("V5", 55),
    ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95),
]
METAL_DATATYPES = {0: "", 2: ".LABEL", 3: ".NET", 4: ".BLOCKAGE", 251: ".PIN"}
VIA_DATATYPES = {0: "", 4: ".BLOCKAGE", 251: ".PIN"}

LAYERS = {(layer, datatype): (name, True) for name, layer, datatype in BASE_LAYERS}
for name, layer in ROUTING_LAYERS:
    for datatype, suffix in (VIA_DATATYPES if name.startswith("V") else METAL_DATATYPES).items():
        LAYERS[(layer, datatype)] = (name + suffix, False)

FIRST_DIFFERENCES = 12

# Cells that the GDS writer makes of the DEF's vias; a via of V1 carries a pad on M1
VIA_CELL_PREFIX = "VIA_"


def progress(message):
    print(f"gds layers: {message}", flush=True)


def fail(message):
    progress(message)
    print(f"CHECK GDS LAYERS FAIL: {message}", flush=True)
    sys.exit(1)


def read(variable):
    path = os.environ.get(variable, "")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{variable} {path or '(not set)'} is missing or empty")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{variable} {path} can't be read: {error}")
    progress(f"read {path}, {layout.cells()} cells, in {time.time() - start:.1f} s")
    return layout


def layer_text(key):
    return f"{LAYERS.get(key, ('unknown', False))[0]} {key[0]}/{key[1]}"


def microns(layout, box):
    return str(box.to_dtype(layout.dbu))


class Side:
    """One release's layout, with its instances and shape counts kept per cell"""

    def __init__(self, layout, name):
        self.layout = layout
        self.name = name
        self.keys = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.keys[index] = (info.layer, info.datatype)
        self.names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        self.placed = {}
        self.counts = {}

    def index(self, key):
        return self.layout.find_layer(key[0], key[1])

    def drawn(self):
        """Layers with at least one shape in any cell"""
        return {key for index, key in self.keys.items()
                if any(not cell.shapes(index).is_empty() for cell in self.layout.each_cell())}

    def instances(self, cell):
        """Each instance of the cell as its key and child name, and the number placed of each child"""
        if cell.cell_index() not in self.placed:
            listed = []
            children = collections.Counter()
            for instance in cell.each_inst():
                child = self.names[instance.cell_index]
                listed.append((instance_key(child, instance), child))
                children[instance.cell_index] += instance.cell_inst.size()
            self.placed[cell.cell_index()] = (listed, children)
        return self.placed[cell.cell_index()]

    def arrays(self, cell, positions):
        """Instances of the cell at the given positions of its instance list"""
        return [instance.cell_inst for position, instance in enumerate(cell.each_inst()) if position in positions]

    def shape_counts(self, cell, leave_out=()):
        """Shapes per layer of the cell with everything below it, but for the cells left out"""
        memo = (cell.cell_index(), tuple(leave_out))
        if memo not in self.counts:
            counts = collections.Counter()
            for index, key in self.keys.items():
                size = cell.shapes(index).size()
                if size:
                    counts[key] += size
            for child, number in self.instances(cell)[1].items():
                if self.names[child] in leave_out:
                    continue
                for key, size in self.shape_counts(self.layout.cell(child)).items():
                    counts[key] += number * size
            self.counts[memo] = counts
        return self.counts[memo]


def difference(side_before, side_after, regions, counts, texts):
    """Text of the difference between one layer's shapes in both releases, or None, and their XOR"""
    xor = regions[0] ^ regions[1]
    if counts[0] == counts[1] and xor.is_empty() and texts[0] == texts[1]:
        return None, xor
    text = f"{counts[0]} shapes in {side_before.name}, {counts[1]} in {side_after.name}"
    if not xor.is_empty():
        text += f", XOR {xor.count()} polygons within {microns(side_before.layout, xor.bbox())}"
    if texts[0] != texts[1]:
        text += ", labels differ"
    return text, xor


def take_in(differences, key, text, xor):
    """Keep the first text of a layer's differences and the XOR of all, if every XOR is known"""
    if key in differences:
        first, known = differences[key]
        differences[key] = (first, None if known is None or xor is None else known + xor)
    else:
        differences[key] = (text, xor)


def own_differences(side_before, side_after, cells):
    """Differences of the shapes drawn in the cell itself, by layer"""
    shapes = [own_shapes(side.layout, cell) for side, cell in zip((side_before, side_after), cells)]
    differences = {}
    for key in set(shapes[0]) | set(shapes[1]):
        regions = [found.get(key, (db.Region(), []))[0] for found in shapes]
        texts = [found.get(key, (db.Region(), []))[1] for found in shapes]
        counts = []
        for side, cell in zip((side_before, side_after), cells):
            index = side.index(key)
            counts.append(0 if index is None else cell.shapes(index).size())
        text, xor = difference(side_before, side_after, regions, counts, texts)
        if text:
            differences[key] = (f"own shapes: {text}", xor)
    return differences


def unmatched_differences(side_before, side_after, unmatched):
    """Differences of the instances found in one release only, flattened by layer"""
    flat = []
    for side, arrays in zip((side_before, side_after), unmatched):
        layout = side.layout
        cell = layout.create_cell("COMPARE_GDS_UNMATCHED")
        for array in arrays:
            cell.insert(array)
        layout.update()

        # Copy the shapes out, since the cell is deleted again before they are compared
        layers = {}
        for index, key in side.keys.items():
            region = db.Region()
            region.insert(cell.begin_shapes_rec(index))
            labels = sorted(str(text) for text in db.Texts(cell.begin_shapes_rec(index)).each())
            if not region.is_empty() or labels:
                layers[key] = (region, region.count() + len(labels), labels)
        layout.delete_cell(cell.cell_index())
        flat.append(layers)

    differences = {}
    for key in set(flat[0]) | set(flat[1]):
        found = [layers.get(key, (db.Region(), 0, [])) for layers in flat]
        text, xor = difference(side_before, side_after, [found[0][0], found[1][0]], [found[0][1], found[1][1]],
                               [found[0][2], found[1][2]])
        if text:
            differences[key] = (f"instances found in one release only: {text}", xor)
    return differences


def compare_cell(side_before, side_after, name, memo, leave_out=()):
    """Layers on which the cell with everything below it differs, but for the cells left out"""
    if not leave_out and name in memo:
        return memo[name]
    cells = (side_before.layout.cell(name), side_after.layout.cell(name))
    differences = own_differences(side_before, side_after, cells)

    # Match the instances by child, transformation and array
    listed = [[(position, key, child) for position, (key, child) in enumerate(side.instances(cell)[0])
               if child not in leave_out] for side, cell in zip((side_before, side_after), cells)]
    keys = [collections.Counter(entry[1] for entry in entries) for entries in listed]
    extra = [keys[0] - keys[1], keys[1] - keys[0]]
    matched = {entry[2] for entry in listed[0] if keys[1][entry[1]]}

    # Take in the differences inside the children placed alike in both. Their XOR is in the child's
    # coordinates, so the merged layer is not compared for them.
    for child in sorted(matched):
        for key, (text, _) in compare_cell(side_before, side_after, child, memo).items():
            take_in(differences, key, f"in {child}, {text}", None)

    # Flatten the instances of one release only and compare them layer by layer
    if extra[0] or extra[1]:
        first = next(iter(sorted(extra[0]) or sorted(extra[1])))
        progress(f"{name}: {sum(extra[0].values())} instances of {side_before.name} and {sum(extra[1].values())} "
                 f"of {side_after.name} without a match, first {first}")
        unmatched_children[name] = {key.split()[0] for side_extra in extra for key in side_extra}
        unmatched = []
        for side, cell, entries, remaining in zip((side_before, side_after), cells, listed, extra):
            remaining = collections.Counter(remaining)
            positions = set()
            for position, key, child in entries:
                if remaining[key] > 0:
                    remaining[key] -= 1
                    positions.add(position)
            unmatched.append(side.arrays(cell, positions))
        for key, (text, xor) in unmatched_differences(side_before, side_after, unmatched).items():
            take_in(differences, key, text, xor)

    if not leave_out:
        memo[name] = differences
    return differences


def merged_difference(side_before, side_after, cell_name, key, xor, leave_out):
    """Whether the layer merged over the whole cell differs where its shapes do"""
    if xor is None:
        return "the merged layer is not compared"
    if xor.is_empty():
        return "the merged layer is the same"
    merged = []
    for side in (side_before, side_after):
        region = db.Region()
        index = side.index(key)
        if index is not None:
            cell = side.layout.cell(cell_name)
            iterator = cell.begin_shapes_rec_overlapping(index, xor.bbox())
            iterator.unselect_cells([side.layout.cell(name).cell_index() for name in leave_out])
            region.insert(iterator)
        merged.append(region)
    changed = (merged[0] ^ merged[1]) & xor
    if changed.is_empty():
        return "the merged layer is the same"
    return f"the merged layer differs within {microns(side_before.layout, changed.bbox())}"


# Read both releases
top_name = os.environ.get("TOP", "")
partitions = os.environ.get("PARTITIONS", "").split()
report = os.environ.get("REPORT", "")
if not top_name or not partitions or not report:
    fail("TOP, PARTITIONS and REPORT must be set")
before = Side(read("BEFORE_GDS"), os.environ.get("BEFORE_NAME", "before"))
after = Side(read("AFTER_GDS"), os.environ.get("AFTER_NAME", "after"))
if before.layout.dbu != after.layout.dbu:
    fail(f"database units differ: {before.layout.dbu} and {after.layout.dbu}")
for name in [top_name] + partitions:
    for side in (before, after):
        if side.layout.cell(name) is None:
            fail(f"no cell {name} in the GDS of {side.name}")

# Stop on a layer that is neither base nor routing
unknown = sorted((before.drawn() | after.drawn()) - set(LAYERS))
if unknown:
    fail(f"layers neither base nor routing: {', '.join(f'{key[0]}/{key[1]}' for key in unknown)}")

# Compare the partitions with everything below them, then the top without them. A base layer of the top whose
# drawn shapes differ passes only where the merged layer, the mask, is the same and every instance found in one
# release only is a via: a new V1 via's M1 pad lies inside M1 that was there, which leaves the M1 mask as it was.
memo = {}
unmatched_children = {}
faults = []
notes = []
rows = []
changed_routing = []
for level in partitions + [top_name]:
    start = time.time()
    leave_out = partitions if level == top_name else ()
    progress(f"comparing {level}" + (f" without {', '.join(partitions)}" if leave_out else ""))
    differences = compare_cell(before, after, level, memo, leave_out)
    counts = [side.shape_counts(side.layout.cell(level), leave_out) for side in (before, after)]
    for key in sorted(set(counts[0]) | set(counts[1]) | set(differences)):
        name, base = LAYERS[key]
        changed = key in differences
        mask = changed
        if changed and level != top_name:
            faults.append((f"{level} {layer_text(key)}", differences[key][0]))
        elif changed and base:
            merged = merged_difference(before, after, level, key, differences[key][1], leave_out)
            others = sorted(child for child in unmatched_children.get(level, ()) if not child.startswith(VIA_CELL_PREFIX))
            if merged == "the merged layer is the same" and not others:
                mask = False
                notes.append((f"{level} {layer_text(key)}", f"{differences[key][0]}, {merged}, and every instance "
                               f"found in one release only is a via"))
            else:
                faults.append((f"{level} {layer_text(key)}", f"{differences[key][0]}, {merged}"
                               + (f", instances of {', '.join(others[:3])} found in one release only" if others else "")))
        elif changed:
            changed_routing.append(name)
        rows.append((level, name, f"{key[0]}/{key[1]}", counts[0][key], counts[1][key], changed, mask, base))
        progress(f"{level} {name:<16} {key[0]:>3}/{key[1]:<3} {counts[0][key]:>10} {counts[1][key]:>10}  "
                 f"{'changed' if changed else 'same'}{'' if changed == mask else ', mask the same'}"
                 f"{'' if base else ', routing'}")
    listed = len(set(counts[0]) | set(counts[1]) | set(differences))
    progress(f"{level}: {len(differences)} of {listed} layers changed, in {time.time() - start:.1f} s")

# Compare the placements of the partitions in the top
placements = []
for side in (before, after):
    entries = side.instances(side.layout.cell(top_name))[0]
    placements.append(collections.Counter(entry[0] for entry in entries if entry[1] in partitions))
for name in partitions:
    if not any(key.startswith(name + " ") for key in placements[0]):
        faults.append((f"{top_name} placement of {name}", f"not placed in the top of {before.name}"))
for side, missing in zip((before, after), (placements[0] - placements[1], placements[1] - placements[0])):
    for key in sorted(missing):
        faults.append((f"{top_name} placement of {key.split()[0]} in {side.name} only", key))
progress(f"{top_name}: {sum(placements[0].values())} partition placements compared")

# Write every layer of every level
os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
with open(report, "w") as output:
    output.write("level\tlayer\tgds_layer\tshapes_before\tshapes_after\tshapes_changed\tmask_changed\tbase\n")
    for level, name, number, count_before, count_after, changed, mask, base in rows:
        output.write(f"{level}\t{name}\t{number}\t{count_before}\t{count_after}\t"
                     f"{'yes' if changed else 'no'}\t{'yes' if mask else 'no'}\t{'yes' if base else 'no'}\n")
progress(f"wrote {report}, {len(rows)} layers")

# Print the notes, the first differences and the verdict
for where, text in notes:
    progress(f"{where}: {text}")
for where, text in faults[:FIRST_DIFFERENCES]:
    progress(f"{where}: {text}")
if len(faults) > FIRST_DIFFERENCES:
    progress(f"and {len(faults) - FIRST_DIFFERENCES} more differences")
if faults:
    named = [where for where, _ in faults]
    print(f"CHECK GDS LAYERS FAIL: {before.name} against {after.name}, {len(faults)} differences: "
          f"{', '.join(named[:8])}{', ...' if len(named) > 8 else ''}", flush=True)
    sys.exit(1)
print(f"CHECK GDS LAYERS PASS: {before.name} against {after.name}, {' and '.join(partitions)} unchanged, "
      f"{top_name}'s base layers and partition placements unchanged"
      + (f" as masks ({', '.join(where.split()[1] for where, _ in notes)} only in via pads)" if notes else "")
      + f", routing layers changed: {', '.join(changed_routing) or 'none'}", flush=True)
