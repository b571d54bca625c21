# Top Activ and GatPoly fill

import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
die_points = [float(value) for value in sys.argv[4].split()]

# Layers that fill keeps clear of, all of which lie inside a cell's extent on them. 1.1 um is the widest of the
# spacings AFil.c, AFil.d, GFil.d and GFil.e.
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0)]
ACTIV_FILL = (1, 22)
POLY_FILL = (5, 22)
CLEARANCE = 1.1

# One tile of 5.8 x 7.6 um holds an Activ square of 4.8 x 4.0 um and a GatPoly bar of 5.0 x 1.4 um above it.
# Tiles abut, so Activ pieces stand 1.0 um apart (AFil.b), bars 0.8 um (GFil.c), and each bar 1.1 um from the
# Activ pieces above and below it (GFil.d). That is 44% Activ and 16% GatPoly over the free area.
TILE = (5.8, 7.6)
ACTIV_BOX = (0.0, 0.0, 4.8, 4.0)
POLY_BOX = (0.0, 5.1, 5.0, 6.5)

layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def report(text):
    print(f"Fill: {text}", flush=True)


# extent of each instance on the device layers, engines included, so that no fill lies over a cell
layers = [index for index in (layout.find_layer(*pair) for pair in DEVICE_LAYERS) if index is not None]
extents = {}
outlines = db.Region()
for inst in top.each_inst():
    if inst.cell_index not in extents:
        box = db.Box()
        for index in layers:
            box += inst.cell.bbox_per_layer(index)
        extents[inst.cell_index] = box
    if not extents[inst.cell_index].empty():
        outlines.insert(inst.cplx_trans * extents[inst.cell_index])
outlines.merge()
report(f"{outlines.count()} cell outlines")

# free area: the die polygon, less the outlines, each with the clearance
points = [db.Point(um(x), um(y)) for x, y in zip(die_points[0::2], die_points[1::2])]
die = db.Region(db.Polygon(points))
free = (die.sized(-um(CLEARANCE)) - outlines.sized(um(CLEARANCE))).merged()
report(f"free area {free.area() * dbu * dbu:.0f} um2")

# fill the free area with whole tiles
tile = layout.create_cell("fill_tile")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(*[um(value) for value in ACTIV_BOX]))
tile.shapes(layout.layer(*POLY_FILL)).insert(db.Box(*[um(value) for value in POLY_BOX]))
footprint = db.Box(0, 0, um(TILE[0]), um(TILE[1]))
pieces = free.decompose_convex_to_region(db.Polygon.PO_horizontal)
top.fill_region(pieces, tile.cell_index(), footprint, None, None, db.Vector(0, 0), None)
count = sum(inst.size() for inst in top.each_inst() if inst.cell_index == tile.cell_index())
report(f"{count} tiles")

# flatten the tiles into the top cell, so that the fill belongs to the design itself
for inst in list(top.each_inst()):
    if inst.cell_index == tile.cell_index():
        inst.flatten()
layout.delete_cell(tile.cell_index())

area = die.area() * dbu * dbu
activ = count * (ACTIV_BOX[2] - ACTIV_BOX[0]) * (ACTIV_BOX[3] - ACTIV_BOX[1])
poly = count * (POLY_BOX[2] - POLY_BOX[0]) * (POLY_BOX[3] - POLY_BOX[1])
report(f"Activ {activ:.0f} um2 and GatPoly {poly:.0f} um2 added, {100 * activ / area:.2f}% and "
       f"{100 * poly / area:.2f}% of the die")
layout.write(target)
