#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_sum  # noqa: E402
import scan_shift  # noqa: E402

LEVELS = ("daf_top", "daf_lane", "daf_assoc")
RAILS = ("VDD", "VSS")
INTERFACES = [
    ("core", ("core_clk", "core_rst_n")),
    ("fabric", ("fabric_clk", "fabric_rst_n")),
    ("detections in", ("det_*",)),
    ("merged out", ("mrg_*",)),
    ("AHB-Lite", ("ahb_*",)),
    ("test", ("scan_*",)),
]
EDGE_NAMES = {
    "south": "south", "east": "east", "notch_south": "notch, south edge",
    "notch_west": "notch, west edge", "north": "north", "west": "west",
}
STA_TIMEOUT = 900


class CannotRun(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}")
    return path


# FORMATTING
def um(value):
    return f"{value:,.3f}"


def point(x, y):
    return f"({um(x)}, {um(y)})"


def ps(value):
    return f"{value:,.1f}"


def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [str(cell) if str(cell) != "" else " " for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines)


def bits_of(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match[1], int(match[2])) if match else (name, None)


# Ports as buses where their bits run without a gap, else as single names.
def compress(names):
    singles, buses = [], {}
    for name in names:
        base, bit = bits_of(name)
        if bit is None:
            singles.append(name)
        else:
            buses.setdefault(base, set()).add(bit)
    words = list(singles)
    for base, bits in buses.items():
        if len(bits) > 1 and bits == set(range(min(bits), max(bits) + 1)):
            words.append(f"{base}[{max(bits)}:{min(bits)}]")
        else:
            words += [f"{base}[{bit}]" for bit in sorted(bits)]
    return ", ".join(f"`{word}`" for word in words)


def glob_regex(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern) + "$")


def interface_of(name):
    for label, patterns in INTERFACES:
        if any(glob_regex(pattern).match(name) for pattern in patterns):
            return label
    raise CannotRun(f"port {name} belongs to no interface")


# DEF
def def_statements(path, section):
    need(path)
    inside = False
    statement = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            if not statement:
                start = number
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield start, " ".join(statement)
                statement = []
    if not inside:
        raise CannotRun(f"{path}: no {section} section")
    raise CannotRun(f"{path}: {section} section has no END")


def def_header(path):
    need(path)
    units = die = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3].rstrip(";"))
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                die = tuple(int(value) for value in match.groups())
            if words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    if units is None:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise CannotRun(f"{path}: no rectangular DIEAREA")
    return units, tuple(value / units for value in die)


PIN_HEAD = re.compile(r"- (\S+) \+ NET \S+ (\+ SPECIAL )?\+ DIRECTION (\S+) \+ USE (\S+)")
PIN_SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_pins(path, units):
    pins = []
    for number, statement in def_statements(path, "PINS"):
        head = PIN_HEAD.match(statement)
        if not head:
            raise CannotRun(f"{path} line {number}: cannot read pin '{statement[:80]}'")
        name, special, direction, use = head.groups()
        if special:
            continue
        shapes = PIN_SHAPE.findall(statement)
        places = PIN_PLACE.findall(statement)
        if len(shapes) != 1 or len(places) != 1 or places[0][3] != "N":
            raise CannotRun(f"{path} line {number}: pin {name} is not one shape placed N")
        layer, *box = shapes[0]
        x, y = int(places[0][1]), int(places[0][2])
        x0, y0, x1, y1 = (int(value) for value in box)
        pins.append({"name": name, "direction": direction.lower(), "use": use, "layer": layer,
                     "x": x / units, "y": y / units,
                     "box": ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)})
    if not pins:
        raise CannotRun(f"{path}: no signal pins")
    return pins


COMPONENT = re.compile(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")


def read_components(path, units, masters):
    found = {}
    for number, statement in def_statements(path, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if not match:
            raise CannotRun(f"{path} line {number}: cannot read component '{statement[:80]}'")
        name, master, status, x, y, orientation = match.groups()
        if master not in masters:
            continue
        if x is None:
            raise CannotRun(f"{path} line {number}: {name} is not placed")
        found[name.replace("\\", "")] = {"master": master, "x": int(x) / units, "y": int(y) / units,
                                         "orientation": orientation}
    return found


def read_blockages(path, units):
    layers = []
    for number, statement in def_statements(path, "BLOCKAGES"):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT)( \+ SOFT)?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                         statement)
        if not match:
            raise CannotRun(f"{path} line {number}: cannot read blockage '{statement[:80]}'")
        box = tuple(int(value) / units for value in match.groups()[3:])
        if not match[3]:
            layers.append((match[2] or "placement", box))
    return layers


# Partition coordinates to the top's, for the orientations a mirror-only floorplan uses.
def to_top(component, size, x, y):
    width, height = size
    flips = {"N": (x, y), "FS": (x, height - y), "FN": (width - x, y), "S": (width - x, height - y)}
    if component["orientation"] not in flips:
        raise CannotRun(f"orientation {component['orientation']} is not a mirror of R0")
    local = flips[component["orientation"]]
    return component["x"] + local[0], component["y"] + local[1]


# OUTLINE AND PINS
def outline(die):
    x0, y0, x1, y1 = die
    if (x0, y0) != (0, 0):
        raise CannotRun(f"the top's die does not start at the origin: {die}")
    middle_x, middle_y = x1 / 2, y1 / 2
    corners = [(0, 0), (x1, 0), (x1, middle_y), (middle_x, middle_y), (middle_x, y1), (0, y1)]
    edges = list(zip(["south", "east", "notch_south", "notch_west", "north", "west"],
                     corners, corners[1:] + corners[:1]))
    return (middle_x, middle_y, x1, y1), edges


def pin_edge(pin, die):
    x0, y0, x1, y1 = pin["box"]
    width, height = die[2], die[3]
    tolerance = 1e-6
    if x0 <= tolerance:
        return "west"
    if y0 <= tolerance:
        return "south"
    if x1 >= width - tolerance:
        return "east" if y1 <= height / 2 + tolerance else "notch"
    if y1 >= height - tolerance:
        return "north" if x1 <= width / 2 + tolerance else "notch"
    if abs(x1 - width / 2) <= tolerance and y0 >= height / 2 - tolerance:
        return "notch_west"
    if abs(y1 - height / 2) <= tolerance and x0 >= width / 2 - tolerance:
        return "notch_south"
    raise CannotRun(f"pin {pin['name']} at {point(pin['x'], pin['y'])} lies on no edge of the outline")


def along(pin, edge):
    return pin["y"] if edge in ("west", "east", "notch_west") else pin["x"]


def describe_order(names):
    runs = []
    for name in names:
        base = bits_of(name)[0]
        if runs and runs[-1][0] == base:
            runs[-1][1].append(name)
        else:
            runs.append((base, [name]))
    if len(runs) > 8:
        counts = {}
        for base, members in runs:
            counts[base] = counts.get(base, 0) + len(members)
        kinds = ", ".join(f"`{base}` ({count})" for base, count in counts.items())
        return f"interleaved in {len(runs)} runs: {kinds}; first `{names[0]}`, last `{names[-1]}`"
    words = []
    for base, members in runs:
        if len(members) == 1:
            words.append(f"`{members[0]}`")
        else:
            words.append(f"`{base}` ({len(members)}, `{members[0]}` to `{members[-1]}`)")
    return ", ".join(words)


def pin_tables(die, pins, blockages, caption):
    notch, edges = outline(die)
    by_edge = {}
    for pin in pins:
        by_edge.setdefault(pin_edge(pin, die), []).append(pin)
    if "notch" in by_edge:
        raise CannotRun(f"pins in the notch: {', '.join(pin['name'] for pin in by_edge['notch'])}")

    # Outline
    width, height = die[2], die[3]
    notch_layers = [layer for layer, box in blockages
                    if all(abs(a - b) < 1e-6 for a, b in zip(box, notch))]
    rows = [
        ["bounding box", f"{point(0, 0)} to {point(width, height)}", f"{um(width)} x {um(height)} um"],
        ["notch (north-east quarter)", f"{point(*notch[:2])} to {point(*notch[2:])}",
         f"{um(notch[2] - notch[0])} x {um(notch[3] - notch[1])} um"],
        ["L", " to ".join(point(*corner) for _, corner, _ in edges), f"{width * height * 0.75:,.1f} um^2"],
        ["blocked over the notch", ", ".join(notch_layers) if notch_layers else "nothing", ""],
    ]
    parts = [table(f"Outline ({caption})", ["item", "coordinates (um)", "size"], rows)]

    # Edges
    rows = []
    for edge, start, end in edges:
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        rows.append([EDGE_NAMES[edge], point(*start), point(*end), um(length), len(by_edge.get(edge, []))])
    parts.append(table(f"Edges of the outline, counterclockwise ({caption})",
                       ["edge", "from (um)", "to (um)", "length (um)", "signal pins"], rows))

    # Interfaces along each edge
    rows = []
    for edge, _, _ in edges:
        ordered = sorted(by_edge.get(edge, []), key=lambda pin: along(pin, edge))
        segments = []
        for pin in ordered:
            label = interface_of(pin["name"])
            if segments and segments[-1][0] == label:
                segments[-1][1].append(pin)
            else:
                segments.append((label, [pin]))
        for label, members in segments:
            positions = [along(pin, edge) for pin in members]
            gaps = [b - a for a, b in zip(positions, positions[1:])]
            layers = sorted({pin["layer"] for pin in members}, key=lambda layer: (len(layer), layer))
            rows.append([label, EDGE_NAMES[edge], len(members), ", ".join(layers), um(positions[0]),
                         um(positions[-1]), um(min(gaps)) if gaps else "",
                         describe_order([pin["name"] for pin in members])])
    direction = "west to east along the south and north edges, south to north along the others"
    parts.append(table(f"Signal pins by interface, {direction} ({caption})",
                       ["interface", "edge", "pins", "layers", "from (um)", "to (um)", "closest pitch (um)",
                        "order along the edge"], rows))
    return parts, by_edge


# SIGN-OFF REPORTS
def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(path))
        report["figures"], report["checks"]
    except (ValueError, KeyError, TypeError):
        raise CannotRun(f"{path}: not a sign-off report")
    report["path"] = path
    return report


def figure(report, key):
    if key not in report["figures"]:
        raise CannotRun(f"{report['path']}: no figure {key}")
    return float(report["figures"][key])


def check_item(report, check, name):
    try:
        items = report["checks"][check]["items"]
    except (KeyError, TypeError):
        raise CannotRun(f"{report['path']}: no check {check}")
    for item in items:
        if item.get("name") == name:
            return item.get("text", "")
    raise CannotRun(f"{report['path']}: no item {check} {name}")


def check_note(report, check, pattern):
    notes = report["checks"].get(check, {}).get("notes", [])
    for note in notes:
        match = re.search(pattern, note)
        if match:
            return match
    raise CannotRun(f"{report['path']}: no {check} note like '{pattern}'")


def read_toml(path):
    try:
        return tomllib.load(open(need(path), "rb"))
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path}: {error}")


def limits(project, level):
    path = os.path.join(project, "signoff", f"{level}.limits.toml")
    data = read_toml(path)
    try:
        share = float(data["limits"]["ir_drop_pct"])
        macros = {name: float(value) for name, value in data.get("power", {}).get("macro_mw", {}).items()}
    except (KeyError, TypeError, ValueError):
        raise CannotRun(f"{path}: no [limits] ir_drop_pct")
    return share, macros


# SUPPLY
def feed_points(project):
    path = os.path.join(project, "signoff", "daf_top.toml")
    configuration = read_toml(path)
    includes = configuration.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    sources, origin = {}, []
    for include in [None] + includes:
        data = configuration if include is None else read_toml(os.path.join(project, include))
        found = data.get("power", {}).get("sources", {})
        if found:
            sources.update(found)
            origin.append(include or "signoff/daf_top.toml")
    for rail in RAILS:
        if rail not in sources:
            raise CannotRun(f"{path} and its includes give no power.sources.{rail}")
        for entry in sources[rail]:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                raise CannotRun(f"{', '.join(origin)}: cannot read {rail} feed point {entry!r}")
    return sources, origin


def pads_of(points):
    pads = []
    for layer, x, y in sorted(points, key=lambda entry: (entry[1], entry[2])):
        last = pads[-1] if pads else None
        if last and last["x"] == x and last["layer"] == layer and y - last["ys"][-1] <= 3.2 + 1e-6:
            last["ys"].append(y)
        else:
            pads.append({"layer": layer, "x": x, "ys": [y]})
    return pads


def pitch(values):
    values = sorted(set(round(value, 4) for value in values))
    gaps = sorted(set(round(b - a, 4) for a, b in zip(values, values[1:])))
    if not gaps:
        return ""
    return um(gaps[0]) if len(gaps) == 1 else um(min(gaps)) + " at least"


def supply_tables(project, reports, caption):
    sources, origin = feed_points(project)
    top = reports["daf_top"]
    rows = []
    centres = {}
    for rail in RAILS:
        counted = int(check_note(top, "ir", rf"{rail} at the (\d+) points of power\.sources")[1])
        if counted != len(sources[rail]):
            raise CannotRun(f"{', '.join(origin)} holds {len(sources[rail])} {rail} points, the top's IR run "
                            f"fed {counted}")
        pads = pads_of(sources[rail])
        sizes = sorted({len(pad["ys"]) for pad in pads})
        spacing = sorted({round(b - a, 4) for pad in pads for a, b in zip(pad["ys"], pad["ys"][1:])})
        centres[rail] = [(pad["x"], sum(pad["ys"]) / len(pad["ys"])) for pad in pads]
        layers = sorted({pad["layer"] for pad in pads})
        xs = [x for x, _ in centres[rail]]
        ys = [y for _, y in centres[rail]]
        rows.append([rail, ", ".join(layers), len(pads), len(sources[rail]),
                     f"{'/'.join(str(size) for size in sizes)}, {'/'.join(um(value) for value in spacing)} um apart",
                     pitch(xs), pitch(ys), point(min(xs), min(ys)),
                     f"{um(max(xs))}, {um(max(ys))}"])
    offset = (centres["VSS"][0][0] - centres["VDD"][0][0], centres["VSS"][0][1] - centres["VDD"][0][1])
    parts = [table(f"Supply feed points of the top, one pad a group of points; VSS pads lie {um(offset[0])} um east "
                   f"and {um(offset[1])} um north of VDD pads ({caption['daf_top']}: {', '.join(origin)}, "
                   f"build/signoff/daf_top/report.json)",
                   ["rail", "layer", "pads", "points", "points a pad", "pad pitch x (um)", "pad pitch y (um)",
                    "first pad centre (um)", "last pad column x, row y (um)"], rows)]

    rows = []
    for level in LEVELS:
        for rail in RAILS:
            if level == "daf_top":
                fed = f"{len(sources[rail])} points on M9"
            else:
                match = check_note(reports[level], "ir", rf"{rail} over its (\d+) pin shapes on (M\d+)")
                fed = f"{match[1]} pin shapes on {match[2]}"
            rows.append([level, rail, fed])
    parts.append(table(f"Where each level's static drop analysis feeds its rails ({caption['all']}: "
                       "build/signoff/LEVEL/report.json)", ["level", "rail", "fed at"], rows))
    return parts


DROP = re.compile(r"\s*([0-9.]+)\s*% \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+?) \((-?[0-9.]+), (-?[0-9.]+)\)$")


def drop_tables(project, build, reports, caption, instances):
    rows = []
    measured = {}
    shares = {level: limits(project, level)[0] for level in LEVELS}
    for rail in RAILS:
        for level in LEVELS:
            text = check_item(reports[level], "ir", f"drop/{rail}")
            match = DROP.match(text)
            if not match:
                raise CannotRun(f"{reports[level]['path']}: cannot read drop/{rail} '{text}'")
            percent, limit, millivolts, where, x, y = match.groups()
            if abs(float(limit) - shares[level]) > 1e-9:
                raise CannotRun(f"{level}: sign-off judged {rail} against {limit} %, the limits file gives "
                                f"{shares[level]} %")
            measured[(level, rail)] = float(percent)
            rows.append([rail, level, f"{shares[level]:.2f}%", f"{float(percent):.2f}%",
                         f"{float(millivolts):.2f}", f"`{where}` at {point(float(x), float(y))}"])
    budget = shares["daf_top"] + max(shares["daf_lane"], shares["daf_assoc"])
    parts = [table(f"Static drop share of each level and its worst drop; a partition's own share and the top's add to "
                   f"{budget:.2f}% a rail ({caption['all']}: signoff/LEVEL.limits.toml, build/signoff/LEVEL/report.json)",
                   ["rail", "level", "share", "worst drop", "mV", "at (level coordinates, um)"], rows)]

    # The top's drop at each instance, as scripts/ir_sum.py takes it.
    folders = {level: os.path.join(build, "signoff", level) for level in LEVELS}
    lefs = [os.path.join(build, level, "views", f"{level}.lef") for level in ("daf_lane", "daf_assoc")]
    outlines = {}

    def outline_source():
        if not outlines:
            sizes = ir_sum.read_sizes(lefs)
            outlines.update(ir_sum.read_outlines(os.path.join(folders["daf_top"], "layout", "final.def"), sizes,
                                                 set(instances)))
        return outlines

    ir_sum.set_supply(ir_sum.corner_supply(tuple(os.path.join(project, path) for path in ir_sum.LIMITS))[1])
    rows = []
    for rail in RAILS:
        nodes = ir_sum.read_nodes(folders["daf_top"], rail)
        at = ir_sum.top_at_instances(nodes, list(instances), outline_source)
        for instance, level in instances.items():
            top_percent = at[instance][0][3]
            own = measured[(level, rail)]
            rows.append([rail, f"`{instance}`", level, f"{own:.2f}%", f"{top_percent:.2f}%",
                         f"{own + top_percent:.2f}%", f"{shares[level] + shares['daf_top']:.2f}%"])
    parts.append(table(f"Static drop summed at each partition instance: its own worst drop and the top's at the "
                       f"instance ({caption['all']}: build/signoff/LEVEL/report.json, "
                       f"build/signoff/daf_top/ir/RAIL.voltage.csv)",
                       ["rail", "instance", "level", "own", "top at the instance", "sum", "limit"], rows))
    return parts


# SDC
def sdc_commands(path):
    need(path)
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        yield number, line


def tcl_words(line, where):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        expand = line.startswith("{*}", position)
        if expand:
            position += 3
        start = position
        if line[position] in "{[":
            opening = line[position]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while True:
                if position >= len(line):
                    raise CannotRun(f"{where}: unbalanced {opening}")
                depth += {opening: 1, closing: -1}.get(line[position], 0)
                position += 1
                if depth == 0:
                    break
        else:
            while position < len(line) and not line[position].isspace():
                position += 1
        words.append(("expand" if expand else "word", line[start:position]))
    return words


class Sdc:
    IGNORED = {"set_clock_uncertainty", "set_driving_cell", "set_load", "set_timing_derate", "source",
               "set_propagated_clock"}

    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.variables = {}
        self.clocks = {}
        self.budgets = {}
        self.notes = {}
        for number, line in sdc_commands(path):
            self.run(f"{path} line {number}", line)

    def match_ports(self, patterns, where):
        found = []
        for pattern in patterns:
            expression = glob_regex(pattern)
            hits = [port for port in self.ports if expression.match(port)]
            if not hits:
                raise CannotRun(f"{where}: {pattern} matches no port of the top")
            found += [port for port in hits if port not in found]
        return found

    def value(self, kind, text, where):
        if text.startswith("["):
            words = [word for _, word in tcl_words(text[1:-1], where)]
            command, arguments = words[0], [word.strip("{}") for word in words[1:]]
            if command == "get_ports":
                return ("ports", self.match_ports(" ".join(arguments).split(), where))
            if command == "at_mean_arrival":
                return ("clock", ["-clock", arguments[0], "-reference", "mean"])
            if command in ("get_clocks", "get_pins", "get_cells", "get_lib_cells", "all_inputs", "all_outputs"):
                return ("other", text)
            raise CannotRun(f"{where}: cannot read '{text}'")
        if text.startswith("$"):
            if text[1:] not in self.variables:
                raise CannotRun(f"{where}: {text} is not set")
            return self.variables[text[1:]]
        if text.startswith("{"):
            return ("word", text[1:-1])
        return ("word", text)

    def arguments(self, words, where):
        found = []
        for kind, text in words:
            value = self.value(kind, text, where)
            if kind == "expand":
                if value[0] != "clock":
                    raise CannotRun(f"{where}: cannot expand {text}")
                found += [("word", word) for word in value[1]]
            else:
                found.append(value)
        return found

    def note(self, ports, text):
        for port in ports:
            self.notes.setdefault(port, [])
            if text not in self.notes[port]:
                self.notes[port].append(text)

    def delay(self, where, value):
        try:
            return float(value)
        except ValueError:
            raise CannotRun(f"{where}: cannot read delay '{value}'")

    def run(self, where, line):
        words = tcl_words(line, where)
        command = words[0][1]
        if command in self.IGNORED:
            return
        if command == "set":
            if len(words) != 3:
                raise CannotRun(f"{where}: cannot read '{line}'")
            self.variables[words[1][1]] = self.value(*words[2], where)
            return
        arguments = self.arguments(words[1:], where)
        options, plain, index = {}, [], 0
        while index < len(arguments):
            kind, text = arguments[index]
            if kind == "word" and text.startswith("-") and not re.match(r"-?[0-9.]+$", text):
                flag = text[1:]
                if flag in ("max", "min", "setup", "hold", "add_delay", "ignore_clock_latency", "rise", "fall"):
                    options[flag] = True
                else:
                    if index + 1 >= len(arguments):
                        raise CannotRun(f"{where}: {text} has no value")
                    options[flag] = arguments[index + 1]
                    index += 1
            else:
                plain.append(arguments[index])
            index += 1
        targets = [value for kind, value in plain if kind == "ports"]
        targets = targets[0] if targets else []
        numbers = [text for kind, text in plain if kind == "word"]
        if command == "create_clock":
            ports = [value for kind, value in plain if kind == "ports"]
            if "name" not in options or "period" not in options or not ports:
                raise CannotRun(f"{where}: cannot read '{line}'")
            self.clocks[options["name"][1]] = (self.delay(where, options["period"][1]), ports[0])
        elif command in ("set_input_delay", "set_output_delay"):
            if len(numbers) != 1 or "clock" not in options or not targets:
                raise CannotRun(f"{where}: cannot read '{line}'")
            value = self.delay(where, numbers[0])
            direction = "input" if command == "set_input_delay" else "output"
            sides = [side for side in ("max", "min") if side in options] or ["max", "min"]
            for port in targets:
                start = "register mean" if options.get("reference", ("", ""))[1] == "mean" else "edge"
                entry = self.budgets.setdefault(port, {"clock": (options["clock"][1], start), "direction": direction})
                for side in sides:
                    entry[side] = value
        elif command in ("set_max_delay", "set_min_delay"):
            if len(numbers) != 1:
                raise CannotRun(f"{where}: cannot read '{line}'")
            source = options.get("from")
            if source and source[0] == "ports":
                kind = "at most" if command == "set_max_delay" else "at least"
                latency = ", clock latency ignored" if "ignore_clock_latency" in options else ""
                self.note(source[1], f"paths {kind} {ps(self.delay(where, numbers[0]))} ps{latency}")
        elif command == "set_false_path":
            for side in ("from", "to"):
                found = options.get(side)
                if found and found[0] == "ports":
                    checks = "setup" if "setup" in options else "hold" if "hold" in options else "all"
                    self.note(found[1], f"{checks} checks cut")
        elif command == "set_case_analysis":
            if len(numbers) != 1 or not targets:
                raise CannotRun(f"{where}: cannot read '{line}'")
            self.note(targets, f"held at {numbers[0]}")
        else:
            raise CannotRun(f"{where}: command {command} is not read by this script")


def budget_table(modes, top_ports, clock_ports, caption, unit):
    def scaled(entry, side):
        return ps(entry[side] * unit) if entry and side in entry else ""

    groups = {}
    order = []
    for port in top_ports:
        key = [interface_of(port)]
        for sdc in modes.values():
            entry = sdc.budgets.get(port)
            key += [entry["direction"] if entry else "", entry["clock"] if entry else "",
                    scaled(entry, "max"), scaled(entry, "min"), "; ".join(sdc.notes.get(port, []))]
        key = tuple(key)
        if key not in groups:
            groups[key] = []
            order.append(key)
        groups[key].append(port)
    rows = []
    labels = [label for label, _ in INTERFACES]
    for key in sorted(order, key=lambda key: labels.index(key[0])):
        names = groups[key]
        if all(name in clock_ports for name in names) and not any(key[1:]):
            continue
        direction = key[1] or key[6]
        row = [key[0], compress(names), direction]
        for offset in (1, 6):
            clock, high, low, notes = key[offset + 1:offset + 5]
            budget = f"{high} / {low}" if high or low else "none"
            row += [f"{budget} from the `{clock[0]}` {clock[1]}" if clock else budget, notes]
        rows.append(row)
    names = list(modes)
    return table(f"Budgets of the top's ports: delay outside the engine, -max / -min in ps ({caption})",
                 ["interface", "ports", "direction", f"{names[0]}", f"{names[0]} exceptions",
                  f"{names[1]}", f"{names[1]} exceptions"], rows)


# CLOCKS
def signoff_session(build):
    script = need(os.path.join(build, "signoff", "daf_top", "timing", "func", "SS", "sta.tcl"))
    text = open(script).read()
    found = {}
    for key in ("libs", "odb", "spef", "sdc"):
        match = re.search(rf"^set ::so::{key} (.+)$", text, re.M)
        if not match:
            raise CannotRun(f"{script}: no ::so::{key}")
        found[key] = re.findall(r'"([^"]+)"', match[1])
        if not found[key]:
            raise CannotRun(f"{script}: cannot read ::so::{key}")
    for key in ("odb", "spef"):
        found[key] = need(found[key][0])
    for path in found["libs"] + found["sdc"]:
        need(path)
    return script, found


# The sign-off's timing facts leave out the clock at block pins, so one session of the
# signed-off database gives them, with the same views, parasitics and constraints.
STA_SCRIPT = """
suppress_message STA 1212
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {{{odb}}}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {{{spef}}}] 1]
read_spef {{{spef}}}
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach file {{{sdc}}} {{ source $file }}
foreach clock [all_clocks] {{ if {{![$clock is_virtual]}} {{ set_propagated_clock $clock }} }}
sta::set_analysis_type_cmd on_chip_variation
set_cmd_units -time ps
puts "ARRIVAL MEAN core_clk [mean_clock_arrival core_clk]"
foreach name {{{pins}}} {{
  set pin [get_pins $name]
  puts "ARRIVAL PIN $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}}
"""


def pin_arrivals(build, project, pins, threads):
    script, session = signoff_session(build)
    text = STA_SCRIPT.format(libs=" ".join(session["libs"]), odb=session["odb"], spef=session["spef"],
                             sdc=" ".join(session["sdc"]), pins=" ".join(pins))
    with tempfile.TemporaryDirectory(prefix="integration_tables_") as work:
        path = os.path.join(work, "arrivals.tcl")
        open(path, "w").write(text)
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), path],
                                    cwd=project, capture_output=True, text=True, timeout=STA_TIMEOUT)
        except FileNotFoundError:
            raise CannotRun("openroad is not on PATH")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the timing session ran past {STA_TIMEOUT} s")
    mean = None
    arrivals = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:2] == ["ARRIVAL", "MEAN"] and len(words) == 4:
            mean = float(words[3])
        elif words[:2] == ["ARRIVAL", "PIN"] and len(words) == 5:
            try:
                arrivals[words[2]] = (float(words[3]), float(words[4]))
            except ValueError:
                raise CannotRun(f"timing session: cannot read '{line}'")
    missing = [pin for pin in pins if pin not in arrivals]
    if result.returncode or mean is None or missing:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        raise CannotRun(f"timing session on {session['odb']} gave no arrival for {missing or 'the mean'}:\n{tail}")
    return script, session, mean, arrivals


def read_latency(path):
    need(path)
    for line in open(path):
        match = re.match(r"core_clk ([0-9.]+)$", line.strip())
        if match:
            return float(match[1])
    raise CannotRun(f"{path}: no core_clk latency")


def clock_tables(build, project, top_def, by_edge, reports, modes, unit, partitions, sizes, clock_pins,
                 caption, threads):
    # Entry points
    clock_names = {name for sdc in modes.values() for name in sdc.clocks}
    rows = []
    top = reports["daf_top"]
    for clock in sorted(clock_names):
        periods = []
        for mode, sdc in modes.items():
            if clock not in sdc.clocks:
                raise CannotRun(f"{sdc.path}: no clock {clock}")
            periods.append(f"{ps(sdc.clocks[clock][0] * unit)} ps in {mode}")
        ports = modes["func"].clocks[clock][1]
        for port in ports:
            pin = next((pin for edge, members in by_edge.items() for pin in members if pin["name"] == port), None)
            if pin is None:
                raise CannotRun(f"{top_def}: no pin {port}")
            edge = next(edge for edge, members in by_edge.items() if pin in members)
            means = [ps(figure(top, f"clock_arrival_{clock}_func_{corner}_ns") * 1000) for corner in ("SS", "TT", "FF")]
            rows.append([f"`{clock}`", f"`{port}`", EDGE_NAMES[edge], point(pin["x"], pin["y"]), pin["layer"],
                         ", ".join(periods), " / ".join(means)])
    parts = [table(f"Clock entry points ({caption['daf_top']}: build/daf_top/final.def, sdc/daf_top_func.sdc, "
                   "sdc/daf_top_shift.sdc, build/signoff/daf_top/report.json)",
                   ["clock", "port", "edge", "position (um)", "layer", "period",
                    "mean arrival at the top's registers, SS / TT / FF (ps)"], rows)]

    # Partition clock pins
    script, session, mean, arrivals = pin_arrivals(build, project, [f"{name}/core_clk" for name in partitions],
                                                   threads)
    signed = figure(top, "clock_arrival_core_clk_func_SS_ns") * 1000
    if abs(mean - signed) > 0.1:
        raise CannotRun(f"the timing session's register mean {mean:.2f} ps differs from sign-off's {signed:.2f} ps")
    latencies = {level: read_latency(os.path.join(build, level, "views", f"{level}_slow.latency"))
                 for level in ("daf_lane", "daf_assoc")}
    rows = []
    for name, component in partitions.items():
        level = component["master"]
        early, late = arrivals[f"{name}/core_clk"]
        middle = (early + late) / 2
        registers = middle + latencies[level]
        x, y = to_top(component, sizes[level], *clock_pins[level])
        rows.append([f"`{name}`", level, component["orientation"], point(x, y), ps(early), ps(late), ps(middle),
                     ps(latencies[level]), ps(registers), f"{registers - mean:+.1f}"])
    parts.append(table(f"Partition clock pins at the top, func mode, SS: arrival from the `core_clk` port, the "
                       f"partition's own mean latency behind its pin, and their sum against the top's register mean of "
                       f"{ps(mean)} ps ({caption['daf_top']}: build/signoff/daf_top/layout/final.odb and "
                       f"parasitics/SS.spef with the sign-off's views and constraints; {caption['partitions']}: "
                       f"build/LEVEL/final.def, build/LEVEL/views/LEVEL_slow.latency)",
                       ["instance", "level", "orientation", "clock pin (um)", "arrival early (ps)",
                        "arrival late (ps)", "arrival mean (ps)", "own latency (ps)", "register mean (ps)",
                        "against the top (ps)"], rows))
    return parts


# PARTITIONS AND SCAN
def partition_table(partitions, sizes, caption):
    rows = []
    for name, component in partitions.items():
        width, height = sizes[component["master"]]
        rows.append([f"`{name}`", component["master"], component["orientation"],
                     point(component["x"], component["y"]),
                     point(component["x"] + width, component["y"] + height), f"{um(width)} x {um(height)}"])
    return table(f"Partitions in the outline ({caption})",
                 ["instance", "level", "orientation", "lower left (um)", "upper right (um)", "size (um)"], rows)


def scan_table(build, modes, unit, by_edge, partitions, caption):
    netlist = need(os.path.join(build, "signoff", "daf_top", "layout", "final.v"))
    paths = {level: need(os.path.join(build, level, "final_scan_chains.txt")) for level in LEVELS}
    try:
        chains = {level: scan_shift.read_chains(path) for level, path in paths.items()}
        modules = scan_shift.read_netlist([netlist])
        module = modules[scan_shift.top_module(modules, "daf_top")]
        listed = [dict(chain, block="daf_top") for chain in chains["daf_top"]]
        for level in ("daf_lane", "daf_assoc"):
            listed += scan_shift.block_chains(module, level, chains[level])
    except scan_shift.Unreadable as reason:
        raise CannotRun(str(reason))
    stale = [flop for chain in chains["daf_top"] for flop in chain["flops"] if flop not in module["instances"]]
    if stale:
        raise CannotRun(f"{paths['daf_top']} lists {len(stale)} flops that are not in {netlist}, first {stale[0]}")
    listed.sort(key=lambda chain: scan_shift.port_bits(chain["in"])[1] or 0)
    ports = [pin["name"] for members in by_edge.values() for pin in members]
    for chain in listed:
        for end in ("in", "out"):
            if chain[end] not in ports:
                raise CannotRun(f"chain {chain['index']}: {chain[end]} is not a pin of the top")
    shift = modes["shift"].clocks
    period = {clock: shift[clock][0] * unit for clock in shift}
    rows = []
    for chain in listed:
        level = "daf_top" if chain["block"] == "daf_top" else partitions[chain["block"]]["master"]
        rows.append([f"`{chain['in']}`", f"`{chain['out']}`", f"`{chain['clock']}`",
                     "top" if chain["block"] == "daf_top" else f"`{chain['block']}`", level, f"{chain['length']:,}",
                     f"{chain['length'] * period[chain['clock']] / 1e6:,.2f}"])
    longest = max(chain["length"] for chain in listed)
    clocks = ", ".join(f"`{clock}` {ps(value)} ps" for clock, value in sorted(period.items()))
    return table(f"Scan chains: {len(listed)} chains, the longest {longest:,} flops, shifted at {clocks} with "
                 f"`scan_en` and `scan_mode` at 1 ({caption}: build/LEVEL/final_scan_chains.txt, "
                 f"build/signoff/daf_top/layout/final.v, sdc/daf_top_shift.sdc)",
                 ["scan in", "scan out", "clock", "instance", "level", "flops", "one load (us)"], rows)


# The time scan_en needs ahead of the tester's edge, as scripts/scan_enable.tcl measured it on each level's
# sign-off outputs. A figure whose files have changed since is refused.
SCAN_ENABLE_KEYS = ("needed_ps", "pin", "clock", "period_ps", "transition", "scan_flops", "clock_gates")


def scan_enable_figures(results, build, project, level):
    path = need(os.path.join(results, f"{level}.tsv"))
    found, files = {}, set()
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "file" and len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit():
            name = os.path.join(project, fields[1])
            if not os.path.isfile(name) or os.path.getsize(name) != int(fields[2]) or \
                    int(os.path.getmtime(name)) != int(fields[3]):
                raise CannotRun(f"{path}: {fields[1]} has changed since it was measured (make scan-enable)")
            files.add(os.path.realpath(name))
        elif len(fields) == 2 and fields[0] in SCAN_ENABLE_KEYS and fields[0] not in found:
            found[fields[0]] = fields[1]
        else:
            raise CannotRun(f"{path} line {number}: cannot read '{line.strip()}'")
    missing = [key for key in SCAN_ENABLE_KEYS if key not in found]
    if missing:
        raise CannotRun(f"{path}: no {', '.join(missing)}")
    covered = LEVELS if level == "daf_top" else (level,)
    wanted = {os.path.realpath(os.path.join(project, "sdc", f"{level}_shift.sdc"))}
    for name in covered:
        folder = os.path.join(build, "signoff", name)
        wanted |= {os.path.realpath(os.path.join(folder, "layout", "final.v")),
                   os.path.realpath(os.path.join(folder, "parasitics", "SS.spef"))}
    if files != wanted:
        raise CannotRun(f"{path}: measured on {', '.join(sorted(files))}, not on {', '.join(sorted(wanted))}")
    try:
        needed, period = float(found["needed_ps"]), float(found["period_ps"])
        flops, gates = int(found["scan_flops"]), int(found["clock_gates"])
    except ValueError:
        raise CannotRun(f"{path}: cannot read its figures")
    if found["transition"] not in ("rise", "fall"):
        raise CannotRun(f"{path}: cannot read transition {found['transition']}")
    return found, needed, period, flops, gates


def scan_enable_table(results, build, project, caption):
    places = {"daf_top": "the top's pins, through every partition instance", "daf_lane": "the lane's own pins",
              "daf_assoc": "the association's own pins"}
    rows = []
    for level in LEVELS:
        found, needed, period, flops, gates = scan_enable_figures(results, build, project, level)
        rows.append([level, places[level], ps(needed), f"`{found['clock']}`, {ps(period)}", f"`{found['pin']}`",
                     f"{found['transition']}ing", f"{flops:,} / {gates:,}"])
    return table(f"Time that `scan_en` needs ahead of the tester's next clock edge: its arrival at a test enable pin "
                 f"and the pin's setup time, less the clock's arrival at the register, plus the setup uncertainty, "
                 f"the largest over the level's pins at SS with 5% OCV and extracted parasitics ({caption}: "
                 f"build/signoff/LEVEL/layout/final.v and parasitics/SS.spef, sdc/LEVEL_shift.sdc, "
                 f"{results}/LEVEL.tsv)",
                 ["level", "timed from", "time needed (ps)", "tester clock, period (ps)", "worst test enable pin",
                  "`scan_en` edge", "scan flops / clock gates"], rows)


# SRAMS
def ir_watts(folder, rail):
    path = need(os.path.join(folder, "ir", f"{rail}.tcl"))
    for line in open(path):
        if line.startswith("set ::so::watts [list "):
            words = re.findall(r'"([^"]*)"', line)
            if len(words) % 2:
                raise CannotRun(f"{path}: odd ::so::watts list")
            try:
                return {name.replace("\\", ""): float(value) for name, value in zip(words[::2], words[1::2])}
            except ValueError:
                raise CannotRun(f"{path}: cannot read ::so::watts")
    raise CannotRun(f"{path}: no ::so::watts")


def liberty_power(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    found = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise CannotRun(f"{path}: header {header} is not {expected}")
        for fields in reader:
            if len(fields) != len(expected):
                raise CannotRun(f"{path} line {reader.line_num}: cannot read {fields!r}")
            try:
                found[fields[0].replace("\\", "")] = (fields[1], float(fields[5]))
            except ValueError:
                raise CannotRun(f"{path} line {reader.line_num}: cannot read {fields!r}")
    return found


def sram_table(project, build, partitions, caption):
    per_level = {}
    runs = set()
    for level in LEVELS:
        text = check_item(read_report(os.path.join(build, "signoff", level)), "power", "total")
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", text)
        if not match:
            raise CannotRun(f"build/signoff/{level}/report.json: cannot read power total '{text}'")
        runs.add(match.groups())
        folder = os.path.join(build, "signoff", level)
        _, macros = limits(project, level)
        if not macros:
            raise CannotRun(f"signoff/{level}.limits.toml: no [power] macro_mw")
        power = liberty_power(folder)
        watts = {rail: ir_watts(folder, rail) for rail in RAILS}
        found = []
        for name, (cell, total) in sorted(power.items()):
            if cell not in macros:
                continue
            used = [watts[rail].get(name) for rail in RAILS]
            if None in used:
                raise CannotRun(f"{level}: {name} has no power in the IR runs")
            if abs(used[0] - used[1]) > 1e-12:
                raise CannotRun(f"{level}: {name} draws {used[0]} W for VDD and {used[1]} W for VSS")
            found.append((name, cell, total, macros[cell], used[0]))
        if not found:
            raise CannotRun(f"{level}: no SRAM of {', '.join(macros)} in its power report")
        per_level[level] = found
    rows = []
    places = [("", "daf_top")] + [(name + "/", component["master"]) for name, component in partitions.items()]
    for prefix, level in places:
        for name, cell, total, added, used in per_level[level]:
            rows.append([f"`{prefix}{name}`", cell, f"{total * 1000:.2f}", f"{added:.2f}", f"{used * 1000:.2f}"])
    if len(runs) != 1:
        raise CannotRun(f"the levels' power comes from different runs: {sorted(runs)}")
    bench, mode, corner = runs.pop()
    count = len(rows)
    total = sum(float(row[4]) for row in rows)
    rows.append([f"all {count} SRAMs", "", "", "", f"{total:.2f}"])
    return table(f"SRAMs by instance, with the power that the static drop analysis draws from each: its Liberty power "
                 f"in the bench run {bench}, mode {mode}, at {corner}, plus the stated IR figure ({caption}: build/signoff/LEVEL/power/instances.tsv, "
                 f"build/signoff/LEVEL/ir/VDD.tcl and VSS.tcl, signoff/LEVEL.limits.toml)",
                 ["instance", "macro", "Liberty (mW)", "stated for IR (mW)", "used for IR (mW)"], rows)


# TABLES
def tables(arguments):
    build, project = arguments.build, arguments.project
    runs = {"daf_top": arguments.run_top, "daf_lane": arguments.run_lane, "daf_assoc": arguments.run_assoc}
    caption = {level: f"{level} run {run}" for level, run in runs.items()}
    caption["partitions"] = f"daf_lane run {runs['daf_lane']}, daf_assoc run {runs['daf_assoc']}"
    caption["all"] = ", ".join(caption[level] for level in LEVELS)

    # Top layout
    top_def = arguments.top_def
    signed_def = os.path.join(build, "signoff", "daf_top", "layout", "final.def")
    if os.path.getsize(need(top_def)) != os.path.getsize(need(signed_def)) or \
            open(top_def, "rb").read() != open(signed_def, "rb").read():
        raise CannotRun(f"{top_def} is not the DEF that was signed off ({signed_def})")
    units, die = def_header(top_def)
    pins = read_pins(top_def, units)
    blockages = read_blockages(top_def, units)
    partitions = read_components(top_def, units, {"daf_lane", "daf_assoc"})
    partitions = dict(sorted(partitions.items(), key=lambda item: (item[1]["master"] != "daf_lane", item[0])))
    instances = {name: component["master"] for name, component in partitions.items()}

    # Partition layouts
    sizes, clock_pins = {}, {}
    for level in ("daf_lane", "daf_assoc"):
        path = os.path.join(build, level, "final.def")
        level_units, level_die = def_header(path)
        sizes[level] = (level_die[2] - level_die[0], level_die[3] - level_die[1])
        clock = [pin for pin in read_pins(path, level_units) if pin["name"] == "core_clk"]
        if not clock:
            raise CannotRun(f"{path}: no core_clk pin")
        clock_pins[level] = (clock[0]["x"], clock[0]["y"])

    # Constraints
    top_ports = [pin["name"] for pin in pins]
    modes = {"func": Sdc(arguments.top_sdc, top_ports), "shift": Sdc(arguments.top_shift_sdc, top_ports)}
    reports = {level: read_report(os.path.join(build, "signoff", level)) for level in LEVELS}
    period = figure(reports["daf_top"], "period_core_clk_ns") * 1000
    if "core_clk" not in modes["func"].clocks:
        raise CannotRun(f"{arguments.top_sdc}: no core_clk")
    unit = period / modes["func"].clocks["core_clk"][0]
    clock_ports = {port for sdc in modes.values() for _, ports in sdc.clocks.values() for port in ports}

    parts, by_edge = pin_tables(die, pins, blockages, f"{caption['daf_top']}: {top_def}")
    parts.append(partition_table(partitions, sizes, f"{caption['daf_top']}: {top_def}; {caption['partitions']}: "
                                                    f"build/LEVEL/final.def"))
    parts += supply_tables(project, reports, caption)
    parts += drop_tables(project, build, reports, caption, instances)
    parts.append(sram_table(project, build, partitions, caption["all"]))
    parts.append(scan_table(build, modes, unit, by_edge, partitions, caption["all"]))
    parts.append(scan_enable_table(arguments.scan_enable or os.path.join(build, "scan_enable"), build, project,
                                   caption["all"]))
    parts.append(budget_table(modes, top_ports, clock_ports,
                              f"{caption['daf_top']}: {arguments.top_sdc}, {arguments.top_shift_sdc}", unit))
    parts += clock_tables(build, project, top_def, by_edge, reports, modes, unit, partitions, sizes, clock_pins,
                          caption, arguments.threads)
    return parts


def main():
    parser = argparse.ArgumentParser(description="Tables of the integration notes, from the build outputs.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--project", default=".")
    parser.add_argument("--top-def", default="build/daf_top/final.def")
    parser.add_argument("--top-sdc", default="sdc/daf_top_func.sdc")
    parser.add_argument("--top-shift-sdc", default="sdc/daf_top_shift.sdc")
    parser.add_argument("--run-top", default="RUN_TOP")
    parser.add_argument("--run-lane", default="RUN_LANE")
    parser.add_argument("--run-assoc", default="RUN_ASSOC")
    parser.add_argument("--scan-enable", help="scan enable results, default BUILD/scan_enable")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", help="file to write, instead of standard output")
    arguments = parser.parse_args()
    try:
        parts = tables(arguments)
    except (CannotRun, ir_sum.CannotJudge, scan_shift.Unreadable) as reason:
        print(f"INTEGRATION TABLES CANNOT RUN: {reason}", file=sys.stderr)
        return 2
    text = ".. Written by scripts/integration_tables.py from the build outputs.\n\n" + "\n\n".join(parts) + "\n"
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        partial = arguments.out + ".partial"
        open(partial, "w").write(text)
        os.replace(partial, arguments.out)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
