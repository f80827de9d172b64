#!/usr/bin/env python3
# Pin table of the routed slice

import os
import re
import sys
import textwrap

EDGES = ("south", "north", "west", "east")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def fail(message):
    print(f"pin table: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"pin table: {message}", flush=True)


# Split the pins section into statements of (token, line number)
def statements(lines, first_number):
    current = []
    for number, line in enumerate(lines, first_number):
        for token in line.split():
            if token == ";":
                yield current
                current = []
            elif token.endswith(";"):
                current.append((token[:-1], number))
                yield current
                current = []
            else:
                current.append((token, number))
    if current:
        fail(f"line {current[0][1]}: pin statement without its closing ';'")


def point(tokens, at, number):
    try:
        opening, x, y, closing = (token for token, _ in tokens[at:at + 4])
        if opening != "(" or closing != ")":
            raise ValueError
        return int(x), int(y)
    except ValueError:
        fail(f"line {number}: expected a point '( x y )'")


# Read one pin with its ports, each a layer, shapes, a place and an orientation
def parse_pin(tokens):
    if not tokens:
        fail("an empty statement in the PINS section")
    name_line = tokens[0][1]
    if len(tokens) < 2 or tokens[0][0] != "-":
        fail(f"line {name_line}: a pin must start with '- NAME'")
    pin = {"name": tokens[1][0], "net": None, "use": "SIGNAL", "direction": None, "ports": []}
    port = None
    at = 2
    while at < len(tokens):
        token, number = tokens[at]
        if token != "+":
            fail(f"line {number}: unexpected '{token}' in pin {pin['name']}")
        if at + 1 >= len(tokens):
            fail(f"line {number}: '+' without a keyword in pin {pin['name']}")
        keyword = tokens[at + 1][0]
        at += 2

        # Pin attributes
        if keyword in ("NET", "DIRECTION", "USE"):
            if at >= len(tokens):
                fail(f"line {number}: {keyword} without a value in pin {pin['name']}")
            pin[keyword.lower()] = tokens[at][0]
            at += 1
        elif keyword == "SPECIAL":
            pass

        # Port shapes and place
        elif keyword == "PORT":
            port = {"layer": None, "rects": [], "location": None, "orientation": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"layer": None, "rects": [], "location": None, "orientation": None}
                pin["ports"].append(port)
            layer = tokens[at][0] if at < len(tokens) else None
            at += 1
            while at < len(tokens) and tokens[at][0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            if layer is None or port["layer"] not in (None, layer):
                fail(f"line {number}: pin {pin['name']} has shapes on more than one layer in one port")
            port["layer"] = layer
            low = point(tokens, at, number)
            high = point(tokens, at + 4, number)
            port["rects"].append((low, high))
            at += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                fail(f"line {number}: pin {pin['name']} is placed before any shape")
            port["location"] = point(tokens, at, number)
            orientation = tokens[at + 4][0] if at + 4 < len(tokens) else None
            if orientation not in ORIENTATIONS:
                fail(f"line {number}: pin {pin['name']} has no orientation after its place")
            port["orientation"] = orientation
            at += 5
        else:
            fail(f"line {number}: cannot read '+ {keyword}' in pin {pin['name']}")

    if not pin["ports"]:
        fail(f"line {name_line}: pin {pin['name']} has no shape")
    for port in pin["ports"]:
        if not port["rects"] or port["location"] is None:
            fail(f"line {name_line}: pin {pin['name']} has a port without a shape or a place")
    return pin


# Move a shape from the pin's own coordinates to the die's
def placed(rect, location, orientation):
    (x1, y1), (x2, y2) = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        x, y = {
            "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
        }[orientation]
        corners.append((x + location[0], y + location[1]))
    xs = sorted(c[0] for c in corners)
    ys = sorted(c[1] for c in corners)
    return xs[0], ys[0], xs[1], ys[1]


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    say(f"reading {path}")
    units = None
    die = None
    declared = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            # Header figures
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(words) < 4 or not words[3].isdigit():
                    fail(f"line {number}: cannot read the units")
                units = int(words[3])
            elif words[0] == "DIEAREA":
                found = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(found) != 2:
                    fail(f"line {number}: the die is not a rectangle")
                (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in found]
                die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

            # Pins section
            elif words[0] == "PINS":
                if len(words) < 2 or not words[1].isdigit():
                    fail(f"line {number}: cannot read the number of pins")
                declared = int(words[1])
                section = []
                first_number = number + 1
                for inner in handle:
                    if inner.split()[:2] == ["END", "PINS"]:
                        break
                    section.append(inner)
                else:
                    fail(f"the PINS section from line {number} has no END PINS")
                break
    if units is None:
        fail("no UNITS DISTANCE MICRONS line ahead of the pins")
    if die is None:
        fail("no DIEAREA ahead of the pins")
    if section is None:
        fail("no PINS section")
    pins = [parse_pin(tokens) for tokens in statements(section, first_number)]
    if len(pins) != declared:
        fail(f"the PINS section declares {declared} pins and holds {len(pins)}")
    return units, die, pins


def edge_of(pin, rect, die):
    touched = [edge for edge, touches in (
        ("west", rect[0] == die[0]), ("east", rect[2] == die[2]),
        ("south", rect[1] == die[1]), ("north", rect[3] == die[3])) if touches]
    if len(touched) != 1:
        fail(f"pin {pin['name']} touches {len(touched)} die edges, not one")
    return touched[0]


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Split one bus's pins on an edge, in order along it, where the pitch changes
def runs(pins):
    groups = []
    for pin in pins:
        group = groups[-1] if groups else None
        if group and (len(group) == 1 or pin["along"] - group[-1]["along"] == group[1]["along"] - group[0]["along"]):
            group.append(pin)
        else:
            groups.append([pin])
    return groups


# Bits in order along the edge, with rising or falling sequences as ranges
def bit_ranges(bits):
    if bits[0] is None:
        return ""
    ranges = [[bits[0], bits[0]]]
    for bit in bits[1:]:
        first, last = ranges[-1]
        step = bit - last
        if abs(step) == 1 and (first == last or step == (1 if last > first else -1)):
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(str(a) if a == b else f"{a} to {b}" for a, b in ranges)


def in_um(value, units):
    return f"{value / units:.3f}"


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}" if row[0] else "   * -")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines + [""]


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_table.py FINAL_DEF OUTPUT_RST")
    def_path, output = sys.argv[1], sys.argv[2]
    units, die, pins = read_def(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    say(f"die {in_um(width, units)} x {in_um(height, units)} um, {len(pins)} pins")

    # Place each signal pin on its edge
    signals = []
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0]["rects"]) != 1:
            fail(f"signal pin {pin['name']} has more than one shape")
        port = pin["ports"][0]
        rect = placed(port["rects"][0], port["location"], port["orientation"])
        pin["edge"] = edge_of(pin, rect, die)
        pin["along"] = (rect[0] + rect[2]) // 2 if pin["edge"] in ("south", "north") else (rect[1] + rect[3]) // 2
        pin["layer"] = port["layer"]
        pin["bus"], pin["bit"] = split_name(pin["name"])
        signals.append(pin)
    say(f"{len(signals)} signal pins, {len(supplies)} supply pins")

    # Group bus bits into runs of even pitch along each edge
    rows = []
    notes = []
    for edge in EDGES:
        on_edge = sorted((pin for pin in signals if pin["edge"] == edge), key=lambda pin: pin["along"])
        buses = {}
        for pin in on_edge:
            buses.setdefault(pin["bus"], []).append(pin)
        groups = sorted((group for bus_pins in buses.values() for group in runs(bus_pins)),
                        key=lambda group: group[0]["along"])
        for group in groups:
            layers = {pin["layer"] for pin in group}
            if len(layers) != 1:
                fail(f"{group[0]['bus']} on the {edge} edge uses layers {sorted(layers)} in one run")
            pitch = in_um(group[1]["along"] - group[0]["along"], units) if len(group) > 1 else ""
            rows.append([
                edge, f"``{group[0]['bus']}``", bit_ranges([pin["bit"] for pin in group]), str(len(group)),
                in_um(group[0]["along"], units), in_um(group[-1]["along"], units), pitch,
                layers.pop()])

            # Name the pins of other ports that sit inside this run
            for pin in on_edge:
                if pin in group or not group[0]["along"] < pin["along"] < group[-1]["along"]:
                    continue
                before = [member for member in group if member["along"] < pin["along"]][-1]
                after = [member for member in group if member["along"] > pin["along"]][0]
                notes.append(f"``{pin['name']}`` lies between ``{before['name']}`` and ``{after['name']}``.")
        say(f"{edge}: {len(on_edge)} pins in {len(groups)} rows")

    # Supply straps, one row per net
    supply_rows = []
    for pin in supplies:
        rects = [placed(rect, port["location"], port["orientation"]) for port in pin["ports"] for rect in port["rects"]]
        layers = {port["layer"] for port in pin["ports"]}
        if len(layers) != 1:
            fail(f"supply pin {pin['name']} is on layers {sorted(layers)}")
        vertical = all(r[3] - r[1] > r[2] - r[0] for r in rects)
        if not vertical and not all(r[2] - r[0] > r[3] - r[1] for r in rects):
            fail(f"supply pin {pin['name']} mixes vertical and horizontal straps")
        centres = sorted((r[0] + r[2]) // 2 if vertical else (r[1] + r[3]) // 2 for r in rects)
        pitches = {b - a for a, b in zip(centres, centres[1:])}
        widths = {(r[2] - r[0]) if vertical else (r[3] - r[1]) for r in rects}
        span = (min(r[1] for r in rects), max(r[3] for r in rects)) if vertical else \
            (min(r[0] for r in rects), max(r[2] for r in rects))
        supply_rows.append([
            f"``{pin['name']}``", layers.pop(), "vertical" if vertical else "horizontal", str(len(rects)),
            in_um(centres[0], units), in_um(centres[-1], units),
            ", ".join(in_um(p, units) for p in sorted(pitches)),
            ", ".join(in_um(w, units) for w in sorted(widths)),
            f"{in_um(span[0], units)} to {in_um(span[1], units)}"])
        say(f"{pin['name']}: {len(rects)} straps on {supply_rows[-1][1]}")

    # Write the tables
    lines = [
        ".. Generated by scripts/pin_table.py from the slice's final layout (make slice-pin-table); do not edit.",
        "",
        *textwrap.wrap(
            f"The die is {in_um(width, units)} x {in_um(height, units)} um. Pin positions are the "
            "centers of the pins, in um from the die's lower-left corner: x on the south and north edges, y on "
            "the west and east edges.", 100),
        "",
    ]
    lines += list_table(
        "Signal pins, in order along each edge",
        ["edge", "port", "bits, in order", "pins", "first (um)", "last (um)", "pitch (um)", "layer"], rows)
    lines += textwrap.wrap(" ".join(notes), 100) + [""] if notes else []
    edges_without = [edge for edge in EDGES if not any(pin["edge"] == edge for pin in signals)]
    if edges_without:
        lines += textwrap.wrap(f"The {' and '.join(edges_without)} "
                               f"{'edge has' if len(edges_without) == 1 else 'edges have'} no signal pin.", 100) + [""]
    lines += list_table(
        "Supply pins (x of vertical straps, y of horizontal ones)",
        ["net", "layer", "straps", "count", "first (um)", "last (um)", "pitch (um)", "width (um)", "span (um)"], supply_rows)
    temporary = f"{output}.new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(temporary, output)
    say(f"wrote {output}")


if __name__ == "__main__":
    main()
