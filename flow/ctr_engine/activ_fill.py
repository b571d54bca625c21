# ctr_engine Activ fill

import sys

import klayout.db as db

source = globals().get("input_gds") or sys.argv[1]
target = globals().get("output_gds") or sys.argv[2]
top_name = globals().get("top_cell") or sys.argv[3]

# Layers and spacings of the kit's Activ filler rules, in um: every layer that fill must keep clear of lies
# inside a cell's extent on these layers, and 1.1 um is the widest of the rules AFil.c, c1, d and e.
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (31, 0), (32, 0), (26, 0), (14, 0), (7, 0)]
ACTIV_FILL = (1, 22)
CLEARANCE = 1.1
# Squares from 5 um (AFil.a) down to 1 um (AFil.a1) are tried largest first, 1 um apart (AFil.b).
SQUARES = [5.0, 3.0, 2.0, 1.0]
SPACE = 1.0

layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def report(text):
    print(f"Activ fill: {text}", flush=True)


# extent of each instance on the device layers, so that no fill lies over a cell
device_layers = [index for index in (layout.find_layer(*pair) for pair in DEVICE_LAYERS) if index is not None]
extents = {}
outlines = db.Region()
for inst in top.each_inst():
    cell_index = inst.cell_index
    if cell_index not in extents:
        box = db.Box()
        for index in device_layers:
            box += inst.cell.bbox_per_layer(index)
        extents[cell_index] = box
    if not extents[cell_index].empty():
        outlines.insert(inst.cplx_trans * extents[cell_index])
outlines.merge()
report(f"{outlines.count()} outlines")

# free area: the die, less the outlines with their spacing
die = db.Region(top.bbox()).sized(-um(CLEARANCE))
free = (die - outlines.sized(um(CLEARANCE))).merged()
report(f"free area {free.area() * dbu * dbu:.0f} um2")

# fill the free area with squares, largest first
fill_layer = layout.layer(*ACTIV_FILL)
added = 0.0
remaining = free
for size in SQUARES:
    square = layout.create_cell(f"activ_fill_{str(size).replace('.', 'p')}")
    square.shapes(fill_layer).insert(db.Box(0, 0, um(size), um(size)))
    half = um(SPACE / 2)
    footprint = db.Box(-half, -half, um(size) + half, um(size) + half)
    rest = db.Region()
    # Fill each rectangle of the free area on a grid of its own.
    pieces = remaining.decompose_convex_to_region(db.Polygon.PO_horizontal)
    top.fill_region(pieces, square.cell_index(), footprint, None, rest, db.Vector(0, 0), None)
    count = sum(inst.size() for inst in top.each_inst() if inst.cell_index == square.cell_index())
    added += count * size * size
    report(f"{count} squares of {size} um")
    remaining = rest.merged()

# flatten the squares into the top cell, so the fill belongs to the design itself
for inst in list(top.each_inst()):
    if inst.cell.name.startswith("activ_fill_"):
        inst.flatten()
for cell_index in [c.cell_index() for c in layout.each_cell() if c.name.startswith("activ_fill_")]:
    layout.delete_cell(cell_index)

area = top.bbox().area() * dbu * dbu
report(f"{added:.0f} um2 added, {added / area * 100:.2f}% of the die")
layout.write(target)
