# Cut and short-edge gaps over a whole GDS

import os
import sys
import time

import klayout.db as db
import numpy as np

# Cut layers of the routing (GDS layer, datatype 0) and their spacing in nm, from the ASAP7 design rule
# manual's rules Vn.S. V4 to V9 take one Euclidean figure. V1 to V3 take 18 nm between cuts that face
# each other and 23 nm corner to corner, the smallest of the corner figures, so that a marker here is
# always a fault; the 27 and 30 nm cases, which depend on tracks and end caps, are left to the kit's deck.
CUT_LAYERS = [
    ("V1", 21, 18, 23),
    ("V2", 25, 18, 23),
    ("V3", 35, 18, 23),
    ("V4", 45, 33, 33),
    ("V5", 55, 33, 33),
    ("V6", 65, 45, 45),
    ("V7", 75, 45, 45),
    ("V8", 85, 57, 57),
    ("V9", 95, 57, 57),
]

# Metals whose spacing depends on the length of the facing edges (rules M2.S and M3.S of the manual), where
# the router draws. The kit's deck drops each of these markers that touches a short edge, so a line end or
# a pad side goes unchecked there. M1 holds the cells' own shapes and stays with the deck.
EDGE_METALS = [("M2", 20), ("M3", 30)]
CORNER_NM = 20

# Classes that the platform's stock block breaks too, counted and not judged, as the requirements allow for
# ASAP7: the flow's gcd design, routed by the stock flow and measured by this script in run r23, has M3 pad
# sides of 34 nm 21 nm from a wire, and wire ends on neighbouring M2 and M3 tracks 18.2 to 19.8 nm apart.
STOCK = {"M2.S.6", "M3.S.2", "M3.S.6"}
SHOWN = 20


class ReadError(Exception):
    pass


def in_um(box, dbu):
    return "(" + ", ".join(f"{value * dbu:.4f}" for value in box) + ")"


def say(name, text):
    print(f"check_gaps {name}: {text}", flush=True)


# Spacing rule of two facing metal edges by their lengths in nm
def edge_rule(first, second):
    if first > 36 and second > 36:
        return "S.1", 18
    if first > 36 or second > 36:
        return "S.2", 25
    if first <= 24 and second <= 24:
        return "S.4-5", 31
    return "S.3", 27


# Every cut of one layer as merged boxes (x0, y0, x1, y1) in database units; cuts that overlap or touch give one polygon
def read_cuts(top, layout, layer):
    index = layout.find_layer(layer, 0)
    if index is None:
        return np.zeros((0, 4), dtype=np.int64), []
    region = db.Region(top.begin_shapes_rec(index))
    boxes = []
    joined = []
    for polygon in region.each_merged():
        box = polygon.bbox()
        if not polygon.is_box():
            joined.append(box)
        boxes.append((box.left, box.bottom, box.right, box.top))
    return np.array(boxes, dtype=np.int64).reshape(-1, 4), joined


# Pairs of boxes whose lower-left corners lie in the same or a neighbouring bin, a block of first boxes at a time
def near_pairs(boxes, bin_size, block=200000):
    columns = boxes[:, 0] // bin_size
    rows = boxes[:, 1] // bin_size
    span = int(rows.max() - rows.min() + 3)
    keys = (columns - columns.min() + 1) * span + (rows - rows.min() + 1)
    order = np.argsort(keys, kind="stable")
    sorted_keys = keys[order]
    for begin in range(0, len(boxes), block):
        indices = np.arange(begin, min(begin + block, len(boxes)))
        for step_x, step_y in ((0, 0), (1, -1), (1, 0), (1, 1), (0, 1)):
            target = keys[indices] + step_x * span + step_y
            start = np.searchsorted(sorted_keys, target, "left")
            stop = np.searchsorted(sorted_keys, target, "right")
            counts = stop - start
            first = np.repeat(indices, counts)
            offsets = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
            second = order[np.repeat(start, counts) + offsets]
            if (step_x, step_y) == (0, 0):
                keep = second > first
                first, second = first[keep], second[keep]
            yield first, second


# Cut gaps under the rule: facing cuts against one figure, cuts that face on neither axis against the corner figure
def measure_cuts(boxes, facing_limit, corner_limit, bin_size):
    found = [(np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64), np.zeros(0))]
    if len(boxes) < 2:
        return found[0]
    for first, second in near_pairs(boxes, bin_size):
        a = boxes[first]
        b = boxes[second]
        gap_x = np.maximum(0, np.maximum(b[:, 0] - a[:, 2], a[:, 0] - b[:, 2]))
        gap_y = np.maximum(0, np.maximum(b[:, 1] - a[:, 3], a[:, 1] - b[:, 3]))
        facing = (gap_x == 0) | (gap_y == 0)
        square = gap_x * gap_x + gap_y * gap_y
        limit = np.where(facing, facing_limit, corner_limit)
        under = square < limit * limit
        found.append((first[under], second[under], np.sqrt(square[under])))
    return tuple(np.concatenate(part) for part in zip(*found))


# Whether two edges run side by side over some length
def overlap(first, second):
    if first.dx() == 0 and second.dx() == 0:
        low, high = max(min(first.y1, first.y2), min(second.y1, second.y2)), min(max(first.y1, first.y2), max(second.y1, second.y2))
        return high > low
    if first.dy() == 0 and second.dy() == 0:
        low, high = max(min(first.x1, first.x2), min(second.x1, second.x2)), min(max(first.x1, first.x2), max(second.x1, second.x2))
        return high > low
    return False


# Metal gaps under the rule of their edges, and corner gaps under the corner figure, as (rule, gap, edges, place)
def measure_metal(top, layout, layer, per_nm):
    index = layout.find_layer(layer, 0)
    if index is None:
        return [], 0
    region = db.Region(top.begin_shapes_rec(index))
    found = []
    for pair in region.space_check(31 * per_nm, True, db.Metrics.Projection, None, None, None).each():
        first, second = pair.first.length() / per_nm, pair.second.length() / per_nm
        rule, limit = edge_rule(first, second)
        gap = pair.distance() / per_nm
        if gap < limit:
            found.append((rule, gap, (first, second), pair.bbox().center()))
    for pair in region.space_check(CORNER_NM * per_nm, False, db.Metrics.Euclidian, None, None, None).each():
        if not overlap(pair.first, pair.second):
            found.append(("S.6", pair.distance() / per_nm, None, pair.bbox().center()))
    return found, region.count()


# Row of the pending list under a key, or None
def pending_row(path, key):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        for line in handle:
            if line.split()[:1] == [key]:
                return line.strip()
    return None


def main():
    missing = [key for key in ("NAME", "GDS", "REPORT") if not os.environ.get(key)]
    if missing:
        print(f"check_gaps: set {', '.join(missing)}", flush=True)
        print("CHECK GAPS: FAIL, not measured")
        sys.exit(1)
    name, gds, report = (os.environ[key] for key in ("NAME", "GDS", "REPORT"))
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    pending = os.environ.get("PENDING", os.path.join(root, "signoff", "pending"))
    started = time.monotonic()
    faults = []
    stock = {}
    try:
        if not os.path.isfile(gds):
            raise ReadError(f"no GDS at {gds}")
        layout = db.Layout()
        layout.read(gds)
        per_nm = round(0.001 / layout.dbu)
        if per_nm < 1 or abs(per_nm * layout.dbu - 0.001) > 1e-12:
            raise ReadError(f"{gds} has a database unit of {layout.dbu} um, not a whole fraction of 1 nm")
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ReadError(f"{gds} has {len(tops)} top cells")
        top = tops[0]
        say(name, f"read {gds} (top cell {top.name}), pending list {pending}")

        # Measure each cut layer over the whole die
        total_cuts = 0
        for layer_name, layer, facing_nm, corner_nm in CUT_LAYERS:
            boxes, joined = read_cuts(top, layout, layer)
            total_cuts += len(boxes)

            # Bins as wide as the largest cut and the rule, so that every pair under the rule meets in one
            largest = int((boxes[:, 2:] - boxes[:, :2]).max()) if len(boxes) else 0
            bin_size = largest + max(facing_nm, corner_nm) * per_nm + 1
            first, second, gaps = measure_cuts(boxes, facing_nm * per_nm, corner_nm * per_nm, bin_size)
            gaps = gaps / per_nm
            summary = f"{layer_name}: {len(boxes)} cuts, {len(gaps) + len(joined)} gaps under {facing_nm} nm"
            if corner_nm != facing_nm:
                summary += f" facing or {corner_nm} nm at a corner"
            if len(joined):
                summary += f" ({len(joined)} where cuts overlap or touch)"
            if len(gaps):
                summary += f", smallest {gaps.min():.1f} nm"
            say(name, summary)
            for index in np.argsort(gaps, kind="stable"):
                a = boxes[first[index]]
                b = boxes[second[index]]
                x = (min(a[2], b[2]) + max(a[0], b[0])) * layout.dbu / 2
                y = (min(a[3], b[3]) + max(a[1], b[1])) * layout.dbu / 2
                faults.append(f"{layer_name} gap {gaps[index]:.1f} nm at ({x:.4f}, {y:.4f}) um, cuts "
                              f"{in_um(a, layout.dbu)} {in_um(b, layout.dbu)} um")
            for box in joined:
                corners = (box.left, box.bottom, box.right, box.top)
                faults.append(f"{layer_name} gap 0.0 nm at ({box.center().x * layout.dbu:.4f}, "
                              f"{box.center().y * layout.dbu:.4f}) um, joined cuts in {in_um(corners, layout.dbu)} um")
        if total_cuts == 0:
            raise ReadError(f"{gds} holds no cut on V1 to V9")

        # Measure the metals whose rule follows the length of the edges
        for layer_name, layer in EDGE_METALS:
            found, shapes = measure_metal(top, layout, layer, per_nm)
            counts = {}
            for rule, gap, edges, place in sorted(found, key=lambda each: each[1]):
                where = f"({place.x * layout.dbu:.4f}, {place.y * layout.dbu:.4f}) um"
                text = f"{layer_name}.{rule} gap {gap:.1f} nm at {where}"
                if edges:
                    text += f", edges of {edges[0]:.0f} and {edges[1]:.0f} nm"
                if f"{layer_name}.{rule}" in STOCK:
                    stock[f"{layer_name}.{rule}"] = stock.get(f"{layer_name}.{rule}", 0) + 1
                else:
                    faults.append(text)
                counts[rule] = counts.get(rule, 0) + 1
            listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
            say(name, f"{layer_name}: {shapes} shapes, gaps under the rule of their edges: {listed}")
    except (ReadError, RuntimeError) as error:
        say(name, f"cannot run: {error}")
        print(f"CHECK GAPS {name}: FAIL, not measured")
        sys.exit(1)

    # Write every fault, and show the first ones
    with open(report, "w") as handle:
        handle.write("".join(line + "\n" for line in faults))
    for line in faults[:SHOWN]:
        say(name, f"  {line}")
    if len(faults) > SHOWN:
        say(name, f"  {len(faults) - SHOWN} more in {report}")
    for rule, count in sorted(stock.items()):
        say(name, f"{rule}: {count} gaps of the stock block's class, not judged")
    say(name, f"took {time.monotonic() - started:.1f} s")
    figures = f"{len(faults)} gaps under the rule, {sum(stock.values())} of the stock block's classes"
    if faults:
        key = f"gds_gaps_{name}"
        row = pending_row(pending, key)
        if row is None:
            say(name, f"{len(faults)} gaps under the rule, which {pending} does not list under {key}")
            print(f"CHECK GAPS {name}: FAIL, {figures}")
            sys.exit(1)
        say(name, f"{len(faults)} gaps under the rule, listed as pending: {row}")
    print(f"CHECK GAPS {name}: PASS, {figures}")


if __name__ == "__main__":
    main()
