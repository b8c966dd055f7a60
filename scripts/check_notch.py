#!/usr/bin/env python3
import argparse
import os
import re
import sys
from fractions import Fraction

try:
    import klayout.db as kdb
except ImportError:
    python = os.environ.get("PYTHON_EXE", "")
    if python and os.path.realpath(python) != os.path.realpath(sys.executable):
        os.execv(python, [python, *sys.argv])
    print("NOTCH CANNOT JUDGE: no klayout module in this Python (set PYTHON_EXE)")
    sys.exit(2)

SHOWN = 8  # DEF objects listed for each kind, the rest counted

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "STYLES", "SLOTS",
            "COMPONENTMASKSHIFT", "BEGINEXT"}


class Unreadable(Exception):
    pass


class Notch:
    def __init__(self, die, units):
        x0, y0, x1, y1 = die
        self.die = die
        self.units = units
        self.box = (Fraction(x0 + x1, 2), Fraction(y0 + y1, 2), Fraction(x1), Fraction(y1))
        self.found = {}
        self.read = dict.fromkeys(("pin shapes", "cells", "strap shapes", "wire shapes", "fills", "GDS layers"), 0)

    def holds_point(self, point):
        nx, ny, x1, y1 = self.box
        return nx < point[0] < x1 and ny < point[1] < y1

    def meets_box(self, box):
        nx, ny, x1, y1 = self.box
        return box[0] < x1 and box[2] > nx and box[1] < y1 and box[3] > ny

    def meets_polygon(self, points):
        polygon = kdb.Region(kdb.Polygon([kdb.Point(int(x), int(y)) for x, y in points]))
        notch = kdb.Region(kdb.Box(*(int(value) for value in self.box)))
        return not (polygon & notch).is_empty()

    def count(self, kind, number=1):
        self.read[kind] = self.read.get(kind, 0) + number

    def report(self, kind, text, number=1):
        self.found.setdefault(kind, []).append((text, number))

    def box_text(self, layer, box):
        return f"{layer} ({' '.join(f'{float(v / self.units):.3f}' for v in box)}) um".lstrip()

    def point_text(self, point):
        return f"({float(point[0] / self.units):.3f} {float(point[1] / self.units):.3f}) um"


# DEF READING
def statements_of(path):
    # Statements end with ';', except a section's END, which comes as ["END", name].
    statement = []
    ending = False
    with open(path) as stream:
        for line in stream:
            for token in re.findall(r'"[^"]*"|[^\s;#]+|;|#', line):
                if token == "#":
                    break
                if ending:
                    yield ["END", token]
                    ending = False
                elif not statement and token == "END":
                    ending = True
                elif token == ";":
                    yield statement
                    statement = []
                else:
                    statement.append(token)
    if statement or ending:
        raise Unreadable(f"the DEF ends inside a statement: {' '.join(statement[:8])}")


def number(token):
    try:
        return int(token)
    except ValueError:
        try:
            return Fraction(token)
        except ValueError:
            raise Unreadable(f"'{token}' is not a number") from None


def points_of(words):
    points = []
    index = 0
    x = y = None
    while index < len(words):
        if words[index] != "(" or ")" not in words[index:]:
            raise Unreadable(f"expected a point at '{' '.join(words[index:index + 4])}'")
        end = words.index(")", index)
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            raise Unreadable(f"bad point '( {' '.join(values)} )'")
        x = x if values[0] == "*" else number(values[0])
        y = y if values[1] == "*" else number(values[1])
        if x is None or y is None:
            raise Unreadable("'*' in the first point of a list")
        points.append((x, y))
        index = end + 1
    return points


def options_of(statement):
    options = []
    for word in statement:
        if word == "+":
            options.append([])
        elif options:
            options[-1].append(word)
    return options


def bounding(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def until_option(words, index):
    end = index
    while end < len(words) and words[end] != "+":
        end += 1
    return end


# PINS
def check_pin(statement, notch):
    name = statement[1]
    ports = [{"shapes": [], "place": None}]
    for option in options_of(statement):
        keyword, words = option[0], option[1:]
        if keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON"):
            index = 1
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            ports[-1]["shapes"].append((keyword, words[0], points_of(words[index:])))
        elif keyword == "VIA":
            ports[-1]["shapes"].append((keyword, words[0], points_of(words[1:])))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            ports[-1]["place"] = (points_of(words[:4])[0], words[4])
    for port in ports:
        if port["place"] is None:
            continue
        origin, orient = port["place"]
        if orient not in ORIENTATIONS:
            raise Unreadable(f"pin {name} has orientation '{orient}'")
        a, b, c, d = ORIENTATIONS[orient]
        for kind, layer, points in port["shapes"]:
            moved = [(origin[0] + a * x + b * y, origin[1] + c * x + d * y) for x, y in points]
            notch.count("pin shapes")
            if kind == "VIA":
                inside = notch.holds_point(moved[0])
            elif kind == "LAYER":
                inside = notch.meets_box(bounding(moved))
            else:
                inside = notch.meets_polygon(moved)
            if inside:
                notch.report("pin", f"{name}: {notch.box_text(layer, bounding(moved))}")


# COMPONENTS
# A cell counts by its origin here. Its body is judged in the layout.
def check_component(statement, notch):
    for option in options_of(statement):
        if option[0] in ("PLACED", "FIXED", "COVER"):
            point = points_of(option[1:5])[0]
            notch.count("cells")
            if notch.holds_point(point):
                notch.report("cell", f"{statement[1]} ({statement[2]}) at {notch.point_text(point)}")


# WIRING
def path_boxes(points, width, extensions):
    half = Fraction(width, 2)
    boxes = []
    for (start, end), (ext_start, ext_end) in zip(zip(points, points[1:]), zip(extensions, extensions[1:])):
        (xa, ya), (xb, yb) = start, end
        if ya == yb:
            low, high = sorted([(xa, ext_start), (xb, ext_end)])
            boxes.append((low[0] - low[1], ya - half, high[0] + high[1], ya + half))
        elif xa == xb:
            low, high = sorted([(ya, ext_start), (yb, ext_end)])
            boxes.append((xa - half, low[0] - low[1], xa + half, high[0] + high[1]))
        else:
            boxes.append(bounding([start, end]))
    return boxes


def read_routing(words, special):
    # One ROUTED, FIXED, COVER, SHIELD or NOSHIELD wiring, up to the next option, as runs of points with
    # their patches and vias. A special wire's ends are flush unless a point gives its extension, as the
    # layout's DEF reader has it. A regular wire is judged by its centre line, and its ends in the layout.
    runs = []
    index = 0
    while index < len(words):
        layer = words[index]
        index += 1
        width = 0
        if special:
            width = number(words[index])
            index += 1
            while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
        else:
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if words[index] == "TAPER" else 2
        run = {"layer": layer, "width": width, "points": [], "ext": [], "rects": [], "vias": []}
        runs.append(run)
        x = y = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                run = dict(run, points=[], ext=[], rects=[], vias=[])
                runs.append(run)
                index += 1
            elif word == "RECT":
                end = words.index(")", index)
                values = [number(v) for v in words[index + 2:end]]
                if len(values) != 4 or x is None:
                    raise Unreadable(f"bad wire patch '{' '.join(words[index:end + 1])}'")
                run["rects"].append((x + values[0], y + values[1], x + values[2], y + values[3]))
                index = end + 1
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) not in (2, 3):
                    raise Unreadable(f"bad point '( {' '.join(values)} )'")
                x = x if values[0] == "*" else number(values[0])
                y = y if values[1] == "*" else number(values[1])
                if x is None or y is None:
                    raise Unreadable("'*' in the first point of a wire")
                run["points"].append((x, y))
                run["ext"].append(number(values[2]) if len(values) == 3 else 0)
                index = end + 1
            else:
                if x is None:
                    raise Unreadable(f"via '{word}' before any point")
                run["vias"].append((word, (x, y)))
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    index += 1
                if index < len(words) and words[index] == "DO":
                    index += 6
                run = dict(run, layer=f"beyond {word}", points=[(x, y)], ext=[0], rects=[], vias=[])
                runs.append(run)
        if index < len(words) and words[index] == "+":
            return runs, index
        index += 1
    return runs, index


def check_net(statement, notch, special):
    kind = "strap" if special else "wire"
    name = statement[1]
    words = statement[2:]
    index = 0
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        index += 2
        if keyword == "SUBNET":
            raise Unreadable(f"net {name} has a SUBNET")
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            if index >= len(words) or words[index] == "+":
                continue
            runs, used = read_routing(words[index:], special)
            index += used
            for run in runs:
                boxes = run["rects"]
                if len(run["points"]) > 1:
                    boxes = boxes + path_boxes(run["points"], run["width"], run["ext"])
                for box in boxes:
                    notch.count(f"{kind} shapes")
                    if notch.meets_box(box):
                        notch.report(kind, f"{name}: {notch.box_text(run['layer'], box)}")
                for via, point in run["vias"]:
                    notch.count(f"{kind} shapes")
                    if notch.holds_point(point):
                        notch.report(kind, f"{name}: via {via} at {notch.point_text(point)}")
        elif keyword in ("SHAPE", "MASK"):
            index += 1
        elif special and keyword in ("RECT", "POLYGON"):
            end = until_option(words, index)
            points = points_of(words[index + 1:end])
            notch.count(f"{kind} shapes")
            box = bounding(points)
            if notch.meets_box(box) if keyword == "RECT" else notch.meets_polygon(points):
                notch.report(kind, f"{name}: {notch.box_text(words[index], box)}")
            index = end
        elif special and keyword == "VIA":
            end = until_option(words, index)
            rest = words[index + 1:end]
            if rest and rest[0] in ORIENTATIONS:
                rest = rest[1:]
            for point in points_of(rest):
                notch.count(f"{kind} shapes")
                if notch.holds_point(point):
                    notch.report(kind, f"{name}: via {words[index]} at {notch.point_text(point)}")
            index = end


# FILLS
def check_fill(statement, notch):
    words = [word for word in statement[1:] if word not in ("+", "OPC")]
    if words[0] == "LAYER":
        layer = words[1]
        index = 2
        while index < len(words) and words[index] == "MASK":
            index += 2
        while index < len(words):
            shape = words[index]
            end = index + 1
            while end < len(words) and words[end] not in ("RECT", "POLYGON"):
                end += 1
            points = points_of(words[index + 1:end])
            notch.count("fills")
            box = bounding(points)
            if notch.meets_box(box) if shape == "RECT" else notch.meets_polygon(points):
                notch.report("fill", notch.box_text(layer, box))
            index = end
    elif words[0] == "VIA":
        rest = words[2:]
        while rest and rest[0] == "MASK":
            rest = rest[2:]
        for point in points_of(rest):
            notch.count("fills")
            if notch.holds_point(point):
                notch.report("fill", f"via {words[1]} at {notch.point_text(point)}")
    else:
        raise Unreadable(f"FILLS entry '{' '.join(statement[:4])}'")


def read_def(path):
    checks = {"PINS": check_pin, "COMPONENTS": check_component, "FILLS": check_fill,
              "SPECIALNETS": lambda statement, notch: check_net(statement, notch, special=True),
              "NETS": lambda statement, notch: check_net(statement, notch, special=False)}
    name = units = notch = None
    complete = False
    current = None
    for statement in statements_of(path):
        if not statement:
            continue
        head = statement[0]
        if current:
            if statement == ["END", current]:
                current = None
            elif current in checks:
                if head != "-":
                    raise Unreadable(f"'{' '.join(statement[:4])}' inside {current}")
                checks[current](statement, notch)
            continue
        if head in SECTIONS:
            if notch is None and head in checks:
                raise Unreadable(f"section {head} before DIEAREA")
            current = head
        elif head == "DESIGN":
            name = statement[1]
        elif head == "UNITS":
            units = int(statement[3])
        elif head == "DIEAREA":
            if units is None:
                raise Unreadable("DIEAREA before UNITS")
            notch = Notch(bounding(points_of(statement[1:])), units)
        elif statement == ["END", "DESIGN"]:
            complete = True
    if current:
        raise Unreadable(f"section {current} has no END")
    if name is None or notch is None or not complete:
        raise Unreadable("the DEF lacks DESIGN, DIEAREA or END DESIGN")
    return name, notch


# GDS READING
def layer_names():
    names = {}
    tech = os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt")
    if os.path.isfile(tech):
        with open(tech) as stream:
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", stream.read()):
                names.setdefault((int(layer), int(datatype)), name)
    return names


def check_gds(path, design, notch):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}") from None
    top = layout.cell(design)
    if top is None or top.bbox().empty():
        raise Unreadable(f"{path} has no cell {design}, or it is empty")
    scale = Fraction(1, notch.units) / Fraction(layout.dbu).limit_denominator(10 ** 9)
    corners = [value * scale for value in notch.box]
    if any(value.denominator != 1 for value in corners):
        raise Unreadable(f"the notch is off the GDS grid of {layout.dbu} um")
    box = kdb.Box(*(int(value) for value in corners))
    region = kdb.Region(box)
    names = layer_names()

    def micrometres(bounds):
        return [f"{value * layout.dbu:.3f}" for value in (bounds.left, bounds.bottom, bounds.right, bounds.top)]

    # A polygon is judged by its area, so the L outline and the shapes along the notch's edges pass.
    # Anything else, a text among them, by its bounding box, which for a text is a point.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        label = f"{info.layer}/{info.datatype}"
        if (info.layer, info.datatype) in names:
            label = f"{names[(info.layer, info.datatype)]} ({label})"
        notch.count("GDS layers")
        inside = 0
        first = ""
        shapes = top.begin_shapes_rec_touching(index, box)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
                polygon = shape.polygon.transformed(shapes.trans())
                hit = not (kdb.Region(polygon) & region).is_empty()
                where = f"({' '.join(micrometres(polygon.bbox()))}) um"
            else:
                bounds = shape.bbox().transformed(shapes.trans())
                hit = (bounds.left < box.right and bounds.right > box.left and bounds.bottom < box.top
                       and bounds.top > box.bottom)
                if shape.is_text():
                    where = f"text '{shape.text_string}' at ({' '.join(micrometres(bounds)[:2])}) um"
                else:
                    where = f"shape at ({' '.join(micrometres(bounds))}) um"
            if hit:
                inside += 1
                first = first or where
            shapes.next()
        if inside:
            notch.report("gds", f"{label}: {inside} shape{'' if inside == 1 else 's'}, first {first}", inside)


def main():
    parser = argparse.ArgumentParser(description="Nothing of the design may lie in the north-east quarter of its die.")
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    arguments = parser.parse_args()
    for path in (arguments.gds, arguments.def_file):
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")

    design, notch = read_def(arguments.def_file)
    print(f"NOTCH die {notch.box_text('', notch.die)}, notch {notch.box_text('', notch.box)}")
    check_gds(arguments.gds, design, notch)
    summary = ", ".join(f"{number} {kind}" for kind, number in notch.read.items())

    total = 0
    for kind, found in notch.found.items():
        total += sum(number for _, number in found)
        shown = len(found) if kind == "gds" else SHOWN
        for text, _ in found[:shown]:
            print(f"NOTCH FAIL {kind} {text}")
        if len(found) > shown:
            print(f"NOTCH FAIL {kind}: {len(found) - shown} more")
    if total:
        print(f"NOTCH FAIL: {total} objects in the notch ({summary} read)")
        return 1
    print(f"NOTCH PASS: nothing in the notch ({summary} read)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"NOTCH CANNOT JUDGE: {type(error).__name__}: {error}")
        sys.exit(2)
