#!/usr/bin/env python3
import sys

import klayout.db as kdb

path, design = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(path)
top = layout.cell(design)
layer = layout.find_layer(235, 0)
if top is None or layer is None:
    sys.exit(f"{path}: no cell {design} or no outline layer 235/0")

boxes = [shape for shape in top.shapes(layer).each() if shape.is_box()]
if len(boxes) != 1 or top.shapes(layer).size() != 1:
    sys.exit(f"{path}: expected one outline box in {design}, found {top.shapes(layer).size()} shapes")
box = boxes[0].box
notch_x = box.left + box.width() // 2
notch_y = box.bottom + box.height() // 2
points = [kdb.Point(box.left, box.bottom), kdb.Point(box.right, box.bottom), kdb.Point(box.right, notch_y),
          kdb.Point(notch_x, notch_y), kdb.Point(notch_x, box.top), kdb.Point(box.left, box.top)]
top.shapes(layer).clear()
top.shapes(layer).insert(kdb.Polygon(points))
layout.write(path)
print(f"outline of {design}: L with the notch from ({notch_x * layout.dbu:.3f}, {notch_y * layout.dbu:.3f}) um")
