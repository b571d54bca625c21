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


# Extent of each instance on the device layers, so that no fill lies over a cell. A partition's extent is its
# whole outline (prBoundary, which its GDS draws): it brings Activ fill of its own up to 1.1 um inside its edge,
# and its rows start further in, so the top's tiles keep the clearance from the edge, not from its cells.
PARTITIONS = ["ctr_engine"]
layers = [index for index in (layout.find_layer(*pair) for pair in DEVICE_LAYERS) if index is not None]
extents = {}
outlines = db.Region()
partitions = 0
for inst in top.each_inst():
    if inst.cell_index not in extents:
        box = db.Box()
        if inst.cell.name in PARTITIONS:
            box = inst.cell.bbox()
        else:
            for index in layers:
                box += inst.cell.bbox_per_layer(index)
        extents[inst.cell_index] = box
    if inst.cell.name in PARTITIONS:
        partitions += inst.size()
    if not extents[inst.cell_index].empty():
        outlines.insert(inst.cplx_trans * extents[inst.cell_index])
outlines.merge()
if partitions == 0:
    sys.exit(f"Fill: FAIL, no instance of {', '.join(PARTITIONS)} in {top_name}")
report(f"{outlines.count()} cell outlines, {partitions} of them partitions")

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

# Fill the die margin along the notch edges up to the outline, less half of each layer's fill spacing to shapes
# beyond it. The kit's density windows that cross the notch edge are judged in the chip with the channelizer's
# shapes in them, and the part inside this block may be no more than the margin. The tiles above leave that
# margin empty, since a tile is wider than the room between the cells and the outline.
# Pieces: Activ squares of 4.0 um, 1.0 um apart (AFil.b), 1.1 um from the outline and from devices and other
# fill (AFil.c, GFil.d); metal bars of 2.0 x 5.0 um (MFil.a1, MFil.a2), 0.6 um apart and from other metal and
# the outline (MFil.b, MFil.c).
EDGE_DEPTH = 8.0
EDGE_FILL = [
    ("Activ", (1, 22), [(1, 0), (1, 22), (5, 22)], 4.0, 4.0, 1.0, 1.1),
    ("Metal1", (8, 22), [(8, None)], 2.0, 5.0, 0.6, 0.6),
    ("Metal2", (10, 22), [(10, None)], 2.0, 5.0, 0.6, 0.6),
    ("Metal3", (30, 22), [(30, None)], 2.0, 5.0, 0.6, 0.6),
    ("Metal4", (50, 22), [(50, None)], 2.0, 5.0, 0.6, 0.6),
    ("Metal5", (67, 22), [(67, None)], 2.0, 5.0, 0.6, 0.6),
]


def inner_edges(polygon):
    bbox = polygon.bbox()
    edges = []
    for edge in polygon.each_edge():
        if edge.dx() == 0 and edge.p1.x in (bbox.left, bbox.right):
            continue
        if edge.dy() == 0 and edge.p1.y in (bbox.bottom, bbox.top):
            continue
        edges.append(edge)
    return edges


def layer_shapes(pairs, box):
    shapes = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(info.layer == number and (datatype is None or info.datatype == datatype) for number, datatype in pairs):
            shapes.insert(db.Region(top.begin_shapes_rec_touching(index, box)))
    return shapes.merged()


die_polygon = db.Polygon(points)
for edge in inner_edges(die_polygon):
    low = db.Point(min(edge.p1.x, edge.p2.x), min(edge.p1.y, edge.p2.y))
    high = db.Point(max(edge.p1.x, edge.p2.x), max(edge.p1.y, edge.p2.y))
    vertical = edge.dx() == 0
    middle = db.Point((low.x + high.x) // 2, (low.y + high.y) // 2)
    probe = db.Point(middle.x - 10, middle.y) if vertical else db.Point(middle.x, middle.y - 10)
    sign = -1 if die_polygon.inside(probe) else 1
    depth = um(EDGE_DEPTH)
    if vertical:
        band = db.Box(min(low.x, low.x + sign * depth), low.y, max(low.x, low.x + sign * depth), high.y)
    else:
        band = db.Box(low.x, min(low.y, low.y + sign * depth), high.x, max(low.y, low.y + sign * depth))
    search = band.enlarged(um(2.0), um(2.0))
    for name, fill_layer, keep_clear, across, along, space, clearance in EDGE_FILL:
        half = um(space / 2)
        free = db.Region(band) & die.sized(-(um(clearance) - half))
        if name == "Activ":
            free -= outlines.sized(um(clearance) - half)
        free -= layer_shapes(keep_clear, search).sized(um(clearance) - half)

        # candidate sites on a grid whose first row or column keeps the clearance to the edge
        width = um(across) + 2 * half
        height = um(along) + 2 * half
        candidates = db.Region()
        candidates.merged_semantics = False
        if vertical:
            start = low.x - um(clearance) - um(across) - half if sign < 0 else low.x + um(clearance) - half
            columns = range(0, depth // width + 1)
            for column in columns:
                x = start + sign * column * width
                for y in range(band.bottom, band.top - height + 1, height):
                    candidates.insert(db.Box(x, y, x + width, y + height))
        else:
            start = low.y - um(clearance) - um(across) - half if sign < 0 else low.y + um(clearance) - half
            for row in range(0, depth // width + 1):
                y = start + sign * row * width
                for x in range(band.left, band.right - height + 1, height):
                    candidates.insert(db.Box(x, y, x + height, y + width))
        sites = candidates.inside(free)
        shapes = top.shapes(layout.layer(*fill_layer))
        for site in sites.each():
            shapes.insert(site.bbox().enlarged(-half, -half))
        pieces = sites.count()
        report(f"{name} edge fill along ({low.x * dbu:.2f}, {low.y * dbu:.2f}) to ({high.x * dbu:.2f}, "
               f"{high.y * dbu:.2f}): {pieces} pieces of {across} x {along} um")

area = die.area() * dbu * dbu
activ = count * (ACTIV_BOX[2] - ACTIV_BOX[0]) * (ACTIV_BOX[3] - ACTIV_BOX[1])
poly = count * (POLY_BOX[2] - POLY_BOX[0]) * (POLY_BOX[3] - POLY_BOX[1])
report(f"Activ {activ:.0f} um2 and GatPoly {poly:.0f} um2 added, {100 * activ / area:.2f}% and "
       f"{100 * poly / area:.2f}% of the die")
layout.write(target)
