# DEF and LEF reading

import os

ROTATED = ("E", "W", "FE", "FW")
ORIENTATIONS = ("N", "S", "FN", "FS") + ROTATED
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class ReadError(Exception):
    pass


class Cell:
    __slots__ = ("name", "kind", "width", "height", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}


class Component:
    __slots__ = ("name", "cell", "x", "y", "orientation")

    def __init__(self, name, cell, x, y, orientation):
        self.name = name
        self.cell = cell
        self.x = x
        self.y = y
        self.orientation = orientation


class Net:
    __slots__ = ("name", "connections", "use")

    def __init__(self, name, connections, use):
        self.name = name
        self.connections = connections
        self.use = use


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.nets = []
        self.net_count = 0


def read_lefs(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError(f"no LEF at {path}")
        with open(path) as handle:
            cell = None
            pin = None
            definitions = False
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]

                # Property definitions name MACRO too
                if definitions or keyword == "PROPERTYDEFINITIONS":
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                    continue

                # Macro and pin blocks
                if cell is None:
                    if keyword == "MACRO":
                        if len(words) < 2:
                            raise ReadError(f"{path} line {number}: MACRO without a name")
                        cell = Cell(words[1])
                    continue
                if pin is not None:
                    if keyword == "DIRECTION" and len(words) >= 2:
                        cell.pins[pin] = words[1].rstrip(";")
                    elif keyword == "END" and len(words) >= 2 and words[1] == pin:
                        pin = None
                    continue
                if keyword == "PIN" and len(words) >= 2:
                    pin = words[1]
                    cell.pins.setdefault(pin, None)
                elif keyword == "CLASS" and len(words) >= 2:
                    cell.kind = words[1].rstrip(";")
                elif keyword == "SIZE":
                    try:
                        if len(words) < 4 or words[2] != "BY":
                            raise ValueError
                        cell.width = float(words[1])
                        cell.height = float(words[3].rstrip(";"))
                    except ValueError:
                        raise ReadError(f"{path} line {number}: cannot read the size of {cell.name}")
                elif keyword == "END" and len(words) >= 2 and words[1] == cell.name:
                    cells[cell.name] = cell
                    cell = None
            if cell is not None:
                raise ReadError(f"{path}: macro {cell.name} has no END")
    return cells


class Lines:
    def __init__(self, handle):
        self.handle = handle
        self.number = 0

    def __iter__(self):
        for line in self.handle:
            self.number += 1
            yield line


# Split a section into statements ending at ';', with the line number each starts on
def statements(lines, section):
    current = []
    start = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not current and words[0] == "END":
            if words[1:2] != [section]:
                raise ReadError(f"line {lines.number}: '{line.strip()}' inside the {section} section")
            return
        if not current:
            start = lines.number
        for word in words:
            if word == ";":
                yield current, start
                current = []
                start = lines.number
            elif word.endswith(";"):
                current.append(word[:-1])
                yield current, start
                current = []
                start = lines.number
            else:
                current.append(word)
    raise ReadError(f"the {section} section has no END {section}")


def read_component(words, number):
    if len(words) < 3 or words[0] != "-":
        raise ReadError(f"line {number}: a component must start with '- NAME CELL'")
    x = y = orientation = None
    at = 3
    while at < len(words):
        if words[at] != "+":
            raise ReadError(f"line {number}: unexpected '{words[at]}' in component {words[1]}")
        keyword = words[at + 1] if at + 1 < len(words) else None
        if keyword in PLACEMENTS:
            try:
                opening, left, bottom, closing, orientation = words[at + 2:at + 7]
                if opening != "(" or closing != ")" or orientation not in ORIENTATIONS:
                    raise ValueError
                x, y = int(left), int(bottom)
            except ValueError:
                raise ReadError(f"line {number}: cannot read the place of component {words[1]}")
            at += 7
        else:
            at += 2
            while at < len(words) and words[at] != "+":
                at += 1
    return Component(words[1], words[2], x, y, orientation)


# Read the connections and use of every net, keeping the nets that keep() accepts
def read_nets(lines, keep):
    nets = []
    count = 0
    name = None
    connections = []
    use = "SIGNAL"
    mode = None
    for line in lines:

        # Routing lines carry neither a connection nor an attribute
        if mode == "routing" and "+" not in line and ";" not in line:
            continue
        words = line.split()
        if not words:
            continue
        number = lines.number
        if name is None and words[0] == "END":
            if words[1:2] != ["NETS"]:
                raise ReadError(f"line {number}: '{line.strip()}' inside the NETS section")
            return nets, count
        at = 0
        while at < len(words):
            word = words[at]
            closing = word.endswith(";")
            if closing:
                word = word[:-1]

            # Name, then connections, then attributes and routing
            if name is None:
                if word != "-" or at + 1 >= len(words):
                    raise ReadError(f"line {number}: a net must start with '- NAME' on one line")
                name = words[at + 1]
                mode = "connections"
                at += 2
                continue
            if word == "+":
                keyword = words[at + 1].rstrip(";") if at + 1 < len(words) else ""
                mode = "routing" if keyword in ROUTING else "attribute"
                if keyword == "USE" and at + 2 < len(words):
                    use = words[at + 2].rstrip(";")
                at += 2
                continue
            if word == "(" and mode == "connections":
                if at + 2 >= len(words):
                    raise ReadError(f"line {number}: a connection of net {name} is split over lines")
                connections.append((words[at + 1], words[at + 2]))
                at += 3
                while at < len(words) and words[at] != ")":
                    at += 1
                if at == len(words):
                    raise ReadError(f"line {number}: a connection of net {name} has no ')'")
                at += 1
                continue
            if closing or word == "":
                count += 1
                if keep(connections):
                    nets.append(Net(name, connections, use))
                name = None
                connections = []
                use = "SIGNAL"
                mode = None
            elif mode == "connections":
                raise ReadError(f"line {number}: unexpected '{word}' in net {name}")
            at += 1
    raise ReadError("the NETS section has no END NETS")


def read_def(path, keep_net=None):
    if not os.path.isfile(path):
        raise ReadError(f"no DEF at {path}")
    layout = Layout(path)
    found = set()
    with open(path) as handle:
        lines = Lines(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            # Header figures
            if keyword == "DESIGN" and len(words) >= 2:
                layout.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(words) < 4 or not words[3].isdigit():
                    raise ReadError(f"line {lines.number}: cannot read the units")
                layout.units = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [word for word in words[1:] if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise ReadError(f"line {lines.number}: the die is not a rectangle")
                x1, y1, x2, y2 = map(int, numbers)
                layout.die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

            # Components, each listed once
            elif keyword == "COMPONENTS":
                found.add(keyword)
                components = layout.components
                for words, start in statements(lines, "COMPONENTS"):
                    component = read_component(words, start)
                    if component.name in components:
                        raise ReadError(f"line {start}: component {component.name} is listed twice")
                    components[component.name] = component

            # Connections of the nets
            elif keyword == "NETS":
                found.add(keyword)
                if keep_net is None:
                    break
                layout.nets, layout.net_count = read_nets(lines, keep_net)

    for section in ("COMPONENTS",) + (("NETS",) if keep_net is not None else ()):
        if section not in found:
            raise ReadError(f"no {section} section in {path}")
    if layout.units is None:
        raise ReadError(f"no UNITS DISTANCE MICRONS in {path}")
    if layout.die is None:
        raise ReadError(f"no DIEAREA in {path}")
    return layout


# Box of a placed cell in DEF units
def box(component, cell, units):
    width = round(cell.width * units)
    height = round(cell.height * units)
    if component.orientation in ROTATED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height
