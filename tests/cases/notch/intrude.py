#!/usr/bin/env python3
import os
import sys

try:
    import klayout.db as kdb
except ImportError:
    python = os.environ.get("PYTHON_EXE", "")
    if python and os.path.realpath(python) != os.path.realpath(sys.executable):
        os.execv(python, [python, *sys.argv])
    sys.exit("no klayout module in this Python (set PYTHON_EXE)")

# A 40 um L as DEF and GDS, clean, and again with one of each kind in the notch: a pin on its north edge,
# a supply strap across it, a fill, and a layout shape that the DEF lacks, as from a stale partition GDS.
folder = sys.argv[1]
SIZE = 40000  # DEF units, 1000 a micron

PINS = [("det_valid", "INPUT", "M5", 5000, 0, "N"), ("ahb_hsel", "INPUT", "M4", 0, 10000, "E"),
        ("scan_in[0]", "INPUT", "M5", 12000, SIZE, "S")]
PIN_SHAPES = {"M4": (-96, -12, 96, 12), "M5": (-12, 0, 12, 192)}
STRAPS = [("M8", 2000, (10000, 1000), (10000, 39000)), ("M9", 2000, (1000, 10000), (39000, 10000))]
FILLS = [("M3", (2000, 2000, 3000, 3000))]
WIRES = [("det_valid", "M2", 24, [(5000, 0), (5000, 5000), (15000, 5000)])]

BAD_PINS = [("mrg_valid", "OUTPUT", "M5", 30000, SIZE, "S")]
BAD_STRAPS = [("M8", 2000, (30000, 1000), (30000, 39000))]
BAD_FILLS = [("M3", (30000, 30000, 31000, 31000))]
BAD_LAYOUT = [("M2", (25000, 25000, 26000, 25024))]

GDS_LAYERS = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M8": (80, 0), "M9": (90, 0),
              "M3.FILL": (30, 5), "M4.PIN": (40, 251), "M5.PIN": (50, 251), "M4.LABEL": (40, 2),
              "M5.LABEL": (50, 2), "DIEAREA": (235, 0)}


def pin_box(layer, x, y, orient):
    x0, y0, x1, y1 = PIN_SHAPES[layer]
    if orient == "S":
        x0, y0, x1, y1 = -x1, -y1, -x0, -y0
    elif orient == "E":
        x0, y0, x1, y1 = y0, -x1, y1, -x0
    return (x + x0, y + y0, x + x1, y + y1), (x0, y0, x1, y1)


def write_def(path, pins, straps, fills):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN daf_top ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {SIZE} {SIZE} ) ;"]
    lines += ["COMPONENTS 1 ;", "- u_decap DECAPx10_ASAP7_75t_R + PLACED ( 2000 30000 ) N ;", "END COMPONENTS"]
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, layer, x, y, orient in pins:
        x0, y0, x1, y1 = PIN_SHAPES[layer]
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                     f"+ LAYER {layer} ( {x0} {y0} ) ( {x1} {y1} ) + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END PINS")
    lines += ["BLOCKAGES 2 ;", f"- PLACEMENT RECT ( {SIZE // 2} {SIZE // 2} ) ( {SIZE} {SIZE} ) ;",
              f"- LAYER M2 RECT ( {SIZE // 2} {SIZE // 2} ) ( {SIZE} {SIZE} ) ;", "END BLOCKAGES"]
    lines += ["SPECIALNETS 1 ;", "- VDD ( * VDD ) + USE POWER"]
    keyword = "+ ROUTED"
    for layer, width, start, end in straps:
        lines.append(f"  {keyword} {layer} {width} + SHAPE STRIPE ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
        keyword = "NEW"
    lines += ["  ;", "END SPECIALNETS"]
    lines.append(f"NETS {len(pins)} ;")
    for name, *_ in pins:
        text = f"- {name} ( PIN {name} )"
        for net, layer, _, points in WIRES:
            if net == name:
                text += f" + ROUTED {layer} " + " ".join(f"( {x} {y} )" for x, y in points)
        lines.append(text + " ;")
    lines.append("END NETS")
    lines.append(f"FILLS {len(fills)} ;")
    for layer, (x0, y0, x1, y1) in fills:
        lines.append(f"- LAYER {layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;")
    lines += ["END FILLS", "END DESIGN"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_gds(path, pins, straps, fills, extra):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    scale = 4  # GDS units a DEF unit
    top = layout.create_cell("daf_top")

    def layer(name):
        return layout.layer(*GDS_LAYERS[name])

    def box(values):
        return kdb.Box(*(value * scale for value in values))

    half = SIZE // 2 * scale
    outline = [(0, 0), (2 * half, 0), (2 * half, half), (half, half), (half, 2 * half), (0, 2 * half)]
    top.shapes(layer("DIEAREA")).insert(kdb.Polygon([kdb.Point(x, y) for x, y in outline]))
    for name, _, metal, x, y, orient in pins:
        placed, _ = pin_box(metal, x, y, orient)
        top.shapes(layer(metal)).insert(box(placed))
        top.shapes(layer(f"{metal}.PIN")).insert(box(placed))
        centre = kdb.Trans((placed[0] + placed[2]) // 2 * scale, (placed[1] + placed[3]) // 2 * scale)
        top.shapes(layer(f"{metal}.LABEL")).insert(kdb.Text(name, centre))
    for metal, width, start, end in straps:
        x0, x1 = sorted((start[0], end[0]))
        y0, y1 = sorted((start[1], end[1]))
        if x0 == x1:
            top.shapes(layer(metal)).insert(box((x0 - width // 2, y0, x0 + width // 2, y1)))
        else:
            top.shapes(layer(metal)).insert(box((x0, y0 - width // 2, x1, y0 + width // 2)))
    for _, metal, width, points in WIRES:
        path_points = [kdb.Point(x * scale, y * scale) for x, y in points]
        top.shapes(layer(metal)).insert(kdb.Path(path_points, width * scale, width * scale // 2, width * scale // 2))
    for metal, values in fills:
        top.shapes(layer(f"{metal}.FILL")).insert(box(values))
    for metal, values in extra:
        top.shapes(layer(metal)).insert(box(values))
    layout.write(path)


for case, bad in (("clean", False), ("bad", True)):
    os.makedirs(os.path.join(folder, case), exist_ok=True)
    pins = PINS + (BAD_PINS if bad else [])
    straps = STRAPS + (BAD_STRAPS if bad else [])
    fills = FILLS + (BAD_FILLS if bad else [])
    write_def(os.path.join(folder, case, "daf_top.def"), pins, straps, fills)
    write_gds(os.path.join(folder, case, "daf_top.gds"), pins, straps, fills, BAD_LAYOUT if bad else [])
    print(f"wrote {case} daf_top.def and daf_top.gds in {os.path.join(folder, case)}")
