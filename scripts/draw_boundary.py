# Die outline on prBoundary

# usage: draw_boundary.py GDS_IN GDS_OUT TOP_CELL OUTLINE_FILE
#
# Draws the die outline as one polygon on prBoundary (189/0) in the top cell, so that the kit's density deck and
# chip integration take the block's own outline as its area, not the extent of its shapes.

import sys

import klayout.db as db

PR_BOUNDARY = (189, 0)

source, target, top_name, outline_file = sys.argv[1:5]
with open(outline_file) as handle:
    values = [float(value) for value in handle.read().split()]
if len(values) < 8 or len(values) % 2:
    sys.exit(f"Boundary: FAIL, {outline_file} does not hold four or more corners")

layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"Boundary: FAIL, no cell {top_name} in {source}")
dbu = layout.dbu

# replace any earlier boundary of the top cell
layer = layout.layer(*PR_BOUNDARY)
top.shapes(layer).clear()
points = [db.Point(round(x / dbu), round(y / dbu)) for x, y in zip(values[0::2], values[1::2])]
outline = db.Polygon(points)
top.shapes(layer).insert(outline)
print(f"Boundary: {len(points)} corners, {outline.area() * dbu * dbu:.2f} um2 on prBoundary in {top_name}", flush=True)
layout.write(target)
