#!/usr/bin/env python3
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

UTILIZATION = {"daf_lane": 53.0, "daf_assoc": 52.0}
UTILIZATION_TOLERANCE = 3.0     # points, at placement, before the tree and routing
KEEP_OUT = 1.0                  # um of rowless margin around every macro
PIN_ROOM = 5.0                  # um of free core beyond an SRAM's pin edge
TOP_LAYER = {"daf_lane": "M6", "daf_assoc": "M6", "daf_top": "M7"}
SUPPLY_LAYERS = {"daf_lane": {"M6"}, "daf_assoc": {"M6"}, "daf_top": {"M8", "M9"}}
LANE_ORIENTATIONS = ["R0", "R0", "MX", "R0"]
MAX_CHANNEL = 12.0
MAX_SLVT = 28.0
CHAIN_COUNTS = {"daf_lane": ["LANE_SCAN_CHAINS"], "daf_assoc": ["ASSOC_SCAN_CHAINS"],
                "daf_top": ["TOP_CORE_SCAN_CHAINS", "TOP_FABRIC_SCAN_CHAINS"]}

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_settings(path):
    text = open(path).read().replace("\\\n", " ")
    return {m[0]: m[1].strip() for m in re.findall(r"^(\w+)\s*:?=\s*(.*)$", text, re.M)}


def read_package(path):
    return {m[0]: int(m[1]) for m in re.findall(r"localparam int (\w+) = (\d+);", open(path).read())}


def load(path, settings):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        kit = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/")
        lefs = [kit + "asap7_tech_1x_201209.lef"] + [kit + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in "R L SL".split()]
        lefs += [kit + f"{m}.lef" for m in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
        lefs += [p for p in settings.get("PARTITION_LEF", "").split() if os.path.exists(p)]
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock()
    return db, block


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clock_port(net):
    while net is not None:
        ports = [t.getName() for t in net.getBTerms() if t.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if master.startswith(("BUF", "INV", "CKINV")) else None
        if pin is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


def main():
    if len(sys.argv) < 3:
        raise RuntimeError("usage: check_floorplan.py LEVEL DATABASE [CHAINS] [SETTINGS]")
    level, path = sys.argv[1], sys.argv[2]
    chains_path = sys.argv[3] if len(sys.argv) > 3 else os.path.join(os.path.dirname(path), "scan_chains.txt")
    settings = read_settings(sys.argv[4] if len(sys.argv) > 4 else f"flow/{level}/config.mk")
    package = read_package("rtl/daf_pkg.sv")
    db, block = load(path, settings)
    dbu = block.getDefUnits()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    insts = list(block.getInsts())
    macros = [i for i in insts if i.getMaster().isBlock()]
    cells = [i for i in insts if not i.getMaster().isBlock()]
    notch = [(die[0] + die[2]) / 2, (die[1] + die[3]) / 2, die[2], die[3]] if level == "daf_top" else None

    # UTILIZATION
    row_area = sum((r.getBBox().dx() / dbu) * (r.getBBox().dy() / dbu) for r in block.getRows())
    physical = ("FILLER", "DECAP")
    filled = any(i.getMaster().getName().startswith(physical) for i in insts)
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts
               if not i.getMaster().getName().startswith(physical)) / dbu / dbu
    cut = [0, 0] if notch is None else [max(0, min(core[2], notch[2]) - max(core[0], notch[0])),
                                        max(0, min(core[3], notch[3]) - max(core[1], notch[1]))]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - cut[0] * cut[1]
    utilization = 100.0 * area / core_area
    if level in UTILIZATION and filled:
        print(f"NOTE utilization: {utilization:.1f}% of the core after the tree and routing, fill aside "
              f"(the {UTILIZATION[level]}% target holds at placement)")
    elif level in UTILIZATION:
        target = UTILIZATION[level]
        check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE
              and abs(float(settings["UTILIZATION"]) * 100 - target) < 0.01,
              f"{utilization:.1f}% placed, {settings['UTILIZATION']} set, {target}% +-{UTILIZATION_TOLERANCE} wanted")
    else:
        print(f"NOTE utilization: {utilization:.1f}% of the core, rows {row_area:.0f} um2 (no target)")

    # KEEP-OUTS
    rows = [box_um(r.getBBox(), dbu) for r in block.getRows()]
    for macro in macros:
        b = box_um(macro.getBBox(), dbu)
        grown = [b[0] - KEEP_OUT, b[1] - KEEP_OUT, b[2] + KEEP_OUT, b[3] + KEEP_OUT]
        check(f"keep-out {macro.getName()}", not any(overlaps(grown, r) for r in rows),
              f"no row within {KEEP_OUT} um")

    # PIN SIDES
    def side(term):
        b = box_um(term.getBBox(), dbu)
        for name, ok in (("south", b[1] <= die[1]), ("north", b[3] >= die[3]),
                         ("west", b[0] <= die[0]), ("east", b[2] >= die[2])):
            if ok:
                return name, b
        return "inside", b

    terms = [t for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")]
    if any(not t.getBBox() or t.getBBox().dx() == 0 for t in terms):
        raise RuntimeError("unplaced pins")
    sides = {t.getName(): side(t) for t in terms}
    if level == "daf_lane":
        long_edges = ("south", "north") if die[2] - die[0] >= die[3] - die[1] else ("west", "east")
        used = {s for s, _ in sides.values()}
        check("pin sides", len(used) == 1 and used <= set(long_edges), f"pins on {sorted(used)}")
    if level == "daf_top":
        for prefix, wanted in (("det_", "south"), ("mrg_", "south"), ("ahb_", "west"),
                               ("core_clk", "south"), ("fabric_clk", "west")):
            wrong = [n for n, (s, _) in sides.items() if n.startswith(prefix) and s != wanted]
            check(f"pin side {prefix}", not wrong, f"{len(wrong)} not on the {wanted} edge")
        inside = [n for n, (_, b) in sides.items() if b[2] > notch[0] and b[3] > notch[1]]
        check("notch pins", not inside, f"{len(inside)} pins on the notch edges")

    # ORIENTATIONS
    if level == "daf_top":
        lanes = sorted((i for i in macros if i.getMaster().getName() == "daf_lane"), key=lambda i: i.getName())
        placed = [i.getOrient() for i in lanes]
        check("lane orientations", placed == LANE_ORIENTATIONS and settings["LANE_ORIENTATIONS"].split() == LANE_ORIENTATIONS,
              f"placed {placed}, set {settings['LANE_ORIENTATIONS'].split()}")
    for ram in (m for m in macros if m.getMaster().getName().startswith("fake")):
        pins = [box_um(t.getBBox(), dbu) for t in ram.getITerms() if t.getSigType() == "SIGNAL" and t.getBBox()]
        b = box_um(ram.getBBox(), dbu)
        gaps = {"west": sum(p[0] - b[0] for p in pins), "east": sum(b[2] - p[2] for p in pins),
                "south": sum(p[1] - b[1] for p in pins), "north": sum(b[3] - p[3] for p in pins)}
        edge = min(gaps, key=gaps.get)
        room = {"west": [b[0] - PIN_ROOM, b[1], b[0], b[3]], "east": [b[2], b[1], b[2] + PIN_ROOM, b[3]],
                "south": [b[0], b[1] - PIN_ROOM, b[2], b[1]], "north": [b[0], b[3], b[2], b[3] + PIN_ROOM]}[edge]
        clear = (room[0] >= core[0] and room[1] >= core[1] and room[2] <= core[2] and room[3] <= core[3]
                 and not any(overlaps(room, box_um(m.getBBox(), dbu)) for m in macros if m != ram)
                 and (notch is None or not overlaps(room, notch)))
        check(f"pin edge {ram.getName()}", clear, f"pins face {edge} into {PIN_ROOM} um of free core")

    # SCAN CHAINS
    chains = {}
    for line in open(chains_path):
        header = re.match(r"chain (\d+) clock (\S+)", line)
        if header:
            chains[int(header[1])] = (header[2], [])
        elif line.strip():
            chains[max(chains)][1].append(line.strip())
    expected = sum(package[name] for name in CHAIN_COUNTS[level])
    set_chains = [i for entry in settings["SCAN_CHAINS"].split() for i in entry.split(":")[1].split(",")]
    check("chain count", len(chains) == expected == len(set_chains),
          f"{len(chains)} stitched, {len(set_chains)} set, {expected} in the package")
    for index, (clock, members) in sorted(chains.items()):
        flops = [block.findInst(m) or block.findInst(m.replace("[", "\\[").replace("]", "\\]")) for m in members]
        found = {clock_port(f.findITerm("CLK").getNet()) if f else "missing" for f in flops}
        check(f"chain {index} domain", found == {clock}, f"{len(members)} flops on {sorted(map(str, found))}")
        check(f"chain {index} end", members and not members[-1].endswith("stage1"),
              "does not end on a synchronizer's first stage")
    scan_flops = sum(1 for i in cells if i.getMaster().getName().startswith("SDF"))
    check("chain members", scan_flops == sum(len(m) for _, m in chains.values()),
          f"{scan_flops} scan flops, {sum(len(m) for _, m in chains.values())} on chains")

    # ROUTING LAYERS
    tech = db.getTech()
    top = tech.findLayer(TOP_LAYER[level]).getRoutingLevel()
    check("routing layer setting", settings["MAX_ROUTING_LAYER"] == TOP_LAYER[level],
          f"{settings['MAX_ROUTING_LAYER']} set, {TOP_LAYER[level]} wanted")
    high = [t.getName() for t in terms for p in t.getBPins() for b in p.getBoxes()
            if b.getTechLayer().getRoutingLevel() > top]
    for net in block.getNets():
        if not net.isSpecial() and net.getWire():
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer and layer.getRoutingLevel() > top:
                    high.append(net.getName())
                    break
    check("signal layers", not high, f"{len(set(high))} signal nets or pins above {TOP_LAYER[level]}")
    supply = {b.getTechLayer().getName() for n in block.getNets() if n.getSigType() in ("POWER", "GROUND")
              for w in n.getSWires() for b in w.getWires() if b.getTechLayer()}
    highest = max((tech.findLayer(name).getRoutingLevel() for name in supply), default=0)
    check("supply layers", SUPPLY_LAYERS[level] <= supply and highest == max(
        tech.findLayer(name).getRoutingLevel() for name in SUPPLY_LAYERS[level]),
        f"grid on {sorted(supply)}")

    # CHANNELS
    if level == "daf_top":
        blocks = [box_um(m.getBBox(), dbu) for m in macros if m.getMaster().getName() in ("daf_lane", "daf_assoc")]
        widths = []
        for i, a in enumerate(blocks):
            for b in blocks[i + 1:]:
                for lo, hi in ((0, 2), (1, 3)):
                    other = 1 - lo
                    if a[other] < b[other + 2] and b[other] < a[other + 2]:
                        gap = max(b[lo] - a[hi], a[lo] - b[hi])
                        span = [min(a[hi], b[hi]), max(a[lo], b[lo])]
                        between = any(c[lo] < span[1] and c[hi] > span[0] and c[other] < min(a[other + 2], b[other + 2])
                                      and c[other + 2] > max(a[other], b[other]) for c in blocks if c not in (a, b))
                        if gap > 0 and not between:
                            widths.append(gap)
        check("channels", widths and max(widths) <= MAX_CHANNEL and float(settings["CHANNEL"]) <= MAX_CHANNEL,
              f"{len(widths)} channels, widest {max(widths, default=0):.2f} um")

    # THRESHOLD VOLTAGES
    logic = [i for i in cells if not i.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = 100.0 * sum(1 for i in logic if i.getMaster().getName().endswith("_SL")) / max(len(logic), 1)
    check("slvt share", logic and slvt <= MAX_SLVT, f"{slvt:.1f}% of {len(logic)} cells")


# A miss exits 1, and anything that cannot be read exits 2.
try:
    main()
except Exception as error:
    print(f"ERROR {type(error).__name__}: {error}")
    sys.exit(2)
print(f"{len(failures)} checks failed" if failures else "all checks passed")
sys.exit(1 if failures else 0)
