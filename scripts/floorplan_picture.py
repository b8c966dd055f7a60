import re
import sys

import klayout.db as db
import klayout.lay as lay

# USAGE
# floorplan_picture.py OUT.png DEF LEF... : the die, the partitions, the SRAMs and the top's own cells
if len(sys.argv) < 4:
    sys.exit("usage: floorplan_picture.py OUT.png DEF LEF...")
picture, def_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

# MACRO SIZES
sizes = {}
for path in lef_files:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# PLACEMENT
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"{def_file} has no COMPONENTS section")
placed = re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1), re.S)
if not placed:
    sys.exit(f"{def_file} places no component")

# The kinds drawn, back to front, with their colours.
kinds = [("die", "#f4f4f4"), ("cells", "#d08020"), ("partitions", "#4a78c0"), ("srams", "#40a060")]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, (kind, colour) in enumerate(kinds, 1)}

notch_x, notch_y = die[2] / 2, die[3] / 2
outline = [(die[0], die[1]), (die[2], die[1]), (die[2], notch_y), (notch_x, notch_y), (notch_x, die[3]), (die[0], die[3])]
top.shapes(layers["die"]).insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))

missing = set()
for name, master, x, y, orientation in placed:
    if master not in sizes:
        missing.add(master)
        continue
    if re.search(r"TAP|FILL|DECAP", master):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    if master.startswith("daf_"):
        kind = "partitions"
    elif master.startswith("fakeram"):
        kind = "srams"
    else:
        kind = "cells"
    top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
if missing:
    sys.exit(f"no LEF size for {', '.join(sorted(missing))}")

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, colour in kinds:
    node = lay.LayerPropertiesNode()
    node.source = f"{layers[kind] + 1}/0"
    node.source_layer_index = layers[kind]
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = 560
view.save_image(picture, width, int(width * die[3] / die[2]))
