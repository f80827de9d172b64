# Partition abstract with the cuts at its pins

import os
import sys

import klayout.db as db

# GDS layer of each routing metal and of the cut above it, as in the platform's layer map
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
CUTS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}
SUPPLIES = ("POWER", "GROUND")


def say(text):
    print(f"cut_obstructions: {text}", flush=True)


def fail(text):
    say(text)
    sys.exit(1)


# Signal pin shapes of the abstract, as (layer, x0, y0, x1, y1) in um
def read_pins(lines):
    pins = []
    pin = None
    use = None
    layer = None
    shapes = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use, shapes = words[1], None, []
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            shapes.append((layer, *(float(value) for value in words[1:5])))
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            if use not in SUPPLIES:
                pins.extend(shapes)
            pin = None
    return pins


def main():
    missing = [key for key in ("LEF_IN", "GDS", "LEF_OUT") if not os.environ.get(key)]
    if missing:
        fail(f"set {', '.join(missing)}")
    lef_in, gds, lef_out = (os.environ[key] for key in ("LEF_IN", "GDS", "LEF_OUT"))
    reach = float(os.environ.get("REACH_UM", "0.1"))
    for path in (lef_in, gds):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(lef_in) as handle:
        lines = handle.read().split("\n")
    pins = read_pins(lines)
    if not pins:
        fail(f"{lef_in} has no signal pin")

    # Read the partition's layout
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    to_um = db.CplxTrans(layout.dbu)
    grid = round(0.001 / layout.dbu)

    # Grow each pin by the reach on the cut layers below and above its metal
    zones = {name: db.Region() for name in CUTS}
    for layer, x0, y0, x1, y1 in pins:
        if layer not in METALS:
            fail(f"pin shape on {layer}, which has no cut layer here")
        level = int(layer[1:])
        box = db.DBox(x0 - reach, y0 - reach, x1 + reach, y1 + reach).to_itype(layout.dbu)
        for cut in (f"V{level - 1}", f"V{level}"):
            if cut in zones:
                zones[cut].insert(box)

    # Take the partition's own cuts inside those zones
    added = []
    for cut, zone in zones.items():
        if zone.is_empty():
            continue
        index = layout.find_layer(CUTS[cut], 0)
        if index is None:
            continue
        found = db.Region(top.begin_shapes_rec(index)).merged().interacting(zone)
        for polygon in found.each():
            box = polygon.bbox()
            if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
                fail(f"{cut} cut at {box.transformed(to_um)} lies off the 1 nm grid of the abstract")
            added.append((cut, box.transformed(to_um)))
        say(f"{cut}: {found.count()} cuts within {reach} um of a pin")

    # Write the abstract with the cuts as obstructions, at the end of its OBS section
    end = None
    in_obstruction = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            end = number
            break
    if end is None:
        fail(f"{lef_in} has no OBS section")
    extra = []
    for cut in CUTS:
        boxes = [box for name, box in added if name == cut]
        if boxes:
            extra.append(f"    LAYER {cut} ;")
            extra.extend(f"     RECT  {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} ;" for box in boxes)
    with open(lef_out, "w") as handle:
        handle.write("\n".join(lines[:end] + extra + lines[end:]))
    say(f"wrote {lef_out} with {len(added)} cut obstructions")


if __name__ == "__main__":
    main()
