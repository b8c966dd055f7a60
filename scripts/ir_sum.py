#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import math
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
ASSOCIATION = "u_assoc"


class CannotJudge(Exception):
    pass


# SUPPLY
# Every level's drop is judged at the corner that its limits name under [power], and the supply is
# that corner's nominal voltage in the kit's Liberty files.
LIMITS = ("signoff/daf_lane.limits.toml", "signoff/daf_assoc.limits.toml", "signoff/daf_top.limits.toml")
supply = None


def corner_supply(limits=LIMITS, platform=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")):
    corners = set()
    for path in limits:
        try:
            corners.add(tomllib.load(open(path, "rb"))["power"]["corner"])
        except (OSError, tomllib.TOMLDecodeError, KeyError) as reason:
            raise CannotJudge(f"{path}: no [power] corner ({reason})")
    if len(corners) != 1:
        raise CannotJudge(f"the levels' [power] corners differ: {sorted(corners)}")
    corner = corners.pop()
    libraries = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_*.lib")))
    if not libraries:
        raise CannotJudge(f"no RVT sequential Liberty file for corner {corner} under {platform}")
    for line in open(libraries[0]):
        match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)\s*;", line)
        if match:
            return corner, float(match.group(1))
    raise CannotJudge(f"{libraries[0]}: no nom_voltage")


def set_supply(volts):
    global supply
    supply = volts


# VOLTAGE FILES
def drop_percent(rail, volts):
    if supply is None:
        raise CannotJudge("no supply set")
    drop = supply - volts if rail == "VDD" else volts
    return 100.0 * drop / supply


def read_nodes(folder, rail):
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise CannotJudge(f"missing {path}")
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CannotJudge(f"{path}: header {header} is not {HEADER}")
        for fields in reader:
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                x, y, volts = (float(field) for field in fields[3:6])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise CannotJudge(f"{path} line {reader.line_num}: cannot read {','.join(fields)!r}")
            nodes.append((fields[0].replace("\\", ""), x, y, drop_percent(rail, volts)))
    if not nodes:
        raise CannotJudge(f"{path}: no nodes")
    return nodes


def worst(nodes):
    return max(nodes, key=lambda node: node[3])


# SIGN-OFF FIGURE
# A worst drop that disagrees with the one in report.json means the csv was read wrongly, so the
# check stops. A scratch copy of the csv files has no report and is not compared.
def signoff_figure(folder, rail):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None
    try:
        report = json.load(open(path))
        items = report["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError):
        raise CannotJudge(f"{path}: no checks.ir items")
    for item in items:
        if item.get("name") == f"drop/{rail}":
            match = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
            if not match:
                raise CannotJudge(f"{path}: cannot read drop/{rail} text {item.get('text')!r}")
            return float(match.group(1))
    raise CannotJudge(f"{path}: no drop/{rail} item")


# OUTLINES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotJudge(f"missing {path}")
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_outlines(def_path, sizes, names):
    if not os.path.isfile(def_path):
        raise CannotJudge(f"missing {def_path}")
    units = None
    outlines = {}
    statement = ""
    inside = False
    placement = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for line in open(def_path):
        words = line.split()
        if not inside:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        match = placement.match(statement.strip())
        statement = ""
        if not match or match.group(1) not in names:
            continue
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            raise CannotJudge(f"no SIZE for {master} ({name}) in the partition LEF files")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        outlines[name] = (left, bottom, left + width, bottom + height)
    if units is None:
        raise CannotJudge(f"{def_path}: no UNITS DISTANCE MICRONS")
    return outlines


# TOP AT EACH INSTANCE
# The top's solver reports a partition as one node named after the instance, which carries the
# partition's whole current. Its voltage is below that of every grid node under the partition's
# pins, so it is the top's worst at that instance. Where no such row exists, the worst node
# inside the placed outline stands in for it.
def top_at_instances(top_nodes, instances, outline_source):
    found = {}
    for instance in instances:
        rows = [node for node in top_nodes if node[0] == instance]
        if rows:
            found[instance] = (worst(rows), "instance row")
    missing = [instance for instance in instances if instance not in found]
    if not missing:
        return found
    outlines = outline_source()
    for instance in missing:
        if instance not in outlines:
            raise CannotJudge(f"{instance}: no row in the top's csv and no placement in the top's DEF")
        left, bottom, right, top = outlines[instance]
        rows = [node for node in top_nodes if left <= node[1] <= right and bottom <= node[2] <= top]
        if not rows:
            raise CannotJudge(f"{instance}: no row in the top's csv and no node inside its outline "
                              f"({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f})")
        found[instance] = (worst(rows), "no instance row, worst node in outline from final.def")
    return found


def level_line(label, folder, rail, nodes):
    name, x, y, percent = worst(nodes)
    figure = signoff_figure(folder, rail)
    if figure is None:
        agreement = "no report.json, not compared with sign-off"
    elif abs(figure - percent) > 0.001:
        raise CannotJudge(f"{label} {rail}: worst {percent:.5f} % from the csv, sign-off reports {figure} %")
    else:
        agreement = f"sign-off {figure} %"
    print(f"{label:11s} {rail}  worst {percent:7.4f} %  at {name} ({x:.3f}, {y:.3f}), {agreement}")
    return percent


def judge(arguments):
    levels = {"lane": arguments.lane, "association": arguments.assoc, "top": arguments.top}
    owners = {instance: "lane" for instance in LANES}
    owners[ASSOCIATION] = "association"
    outlines = {}

    def outline_source():
        if not outlines:
            sizes = read_sizes([arguments.lane_lef, arguments.assoc_lef])
            outlines.update(read_outlines(os.path.join(arguments.top, "layout", "final.def"), sizes, owners))
        return outlines

    corner, volts = corner_supply()
    set_supply(volts)
    print(f"corner {corner}, supply {volts} V")

    # WORST PER LEVEL
    nodes = {(level, rail): read_nodes(folder, rail) for level, folder in levels.items() for rail in RAILS}
    own = {}
    for rail in RAILS:
        for level, folder in levels.items():
            own[(level, rail)] = level_line(level, folder, rail, nodes[(level, rail)])
    print()

    # SUM PER INSTANCE
    print(f"{'rail':4s}  {'instance':8s}  {'own %':>7s}  {'top %':>7s}  {'sum %':>7s}  top node")
    failures = []
    for rail in RAILS:
        at_instances = top_at_instances(nodes[("top", rail)], list(owners), outline_source)
        for instance, level in owners.items():
            (_name, x, y, top_percent), source = at_instances[instance]
            total = own[(level, rail)] + top_percent
            print(f"{rail:4s}  {instance:8s}  {own[(level, rail)]:7.4f}  {top_percent:7.4f}  {total:7.4f}  "
                  f"{source} ({x:.3f}, {y:.3f})")
            if total > arguments.limit:
                failures.append(f"{rail} {instance} {total:.4f} %")
    print()

    if failures:
        print(f"IR SUM FAIL: {', '.join(failures)} above {arguments.limit} %")
        return 1
    print(f"IR SUM PASS: every sum at most {arguments.limit} %")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each partition instance, its own plus the top's.")
    parser.add_argument("--lane", default="build/signoff/daf_lane")
    parser.add_argument("--assoc", default="build/signoff/daf_assoc")
    parser.add_argument("--top", default="build/signoff/daf_top")
    parser.add_argument("--lane-lef", default="build/daf_lane/views/daf_lane.lef")
    parser.add_argument("--assoc-lef", default="build/daf_assoc/views/daf_assoc.lef")
    parser.add_argument("--limit", type=float, default=3.0)
    arguments = parser.parse_args()
    try:
        return judge(arguments)
    except CannotJudge as reason:
        print(f"IR SUM CANNOT JUDGE: {reason}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
