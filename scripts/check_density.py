# Density over the die outline

# Measures the kit's least densities on a GDS over the die outline itself, which may be a polygon. The kit's deck
# takes the layout's bounding box as the chip, so on the L-shaped top it counts the channelizer's notch as an
# empty part of this block. Global densities are taken over the outline's area. Each 800 x 800 um window, stepped
# by 400 um, is judged over the part of it that lies inside the outline, where that part is at least half the
# window. Drawn and filler shapes (datatype 22) both count, merged.
#
# usage: check_density.py GDS TOP_CELL "X0 Y0 X1 Y1 ..." [THREADS]

import sys

import klayout.db as db

# layer groups, with the least global and window densities in percent
RULES = [
    ("Activ", [(1, 0), (1, 22)], 35.0, 25.0),
    ("GatPoly", [(5, 0), (5, 22)], 15.0, None),
    ("Metal1", [(8, 0), (8, 22)], 35.0, 25.0),
    ("Metal2", [(10, 0), (10, 22)], 35.0, 25.0),
    ("Metal3", [(30, 0), (30, 22)], 35.0, 25.0),
    ("Metal4", [(50, 0), (50, 22)], 35.0, 25.0),
    ("Metal5", [(67, 0), (67, 22)], 35.0, 25.0),
    ("TopMetal1", [(126, 0), (126, 22)], 25.0, None),
    ("TopMetal2", [(134, 0), (134, 22)], 25.0, None),
]
TILE = 400.0
WINDOW_TILES = 2


class TileAreas(db.TileOutputReceiver):
    def __init__(self, areas):
        self.areas = areas

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = float(obj) * dbu * dbu


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_density.py GDS TOP_CELL \"X0 Y0 X1 Y1 ...\" [THREADS]")
    gds, top_name, outline = sys.argv[1:4]
    threads = int(sys.argv[4]) if len(sys.argv) > 4 else 4
    values = [float(value) for value in outline.split()]
    if len(values) < 6 or len(values) % 2:
        sys.exit("DENSITY: FAIL, the outline needs three or more points")

    # read the layout
    print(f"DENSITY: reading {gds}")
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"DENSITY: FAIL, no cell {top_name} in {gds}")
    dbu = layout.dbu
    die = db.Region(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in zip(values[0::2], values[1::2])]))
    die_area = die.area() * dbu * dbu
    box = die.bbox()
    columns = int(-(-box.width() * dbu // TILE))
    rows = int(-(-box.height() * dbu // TILE))
    print(f"DENSITY: outline {die_area:.0f} um2 in a box of {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um")

    # part of each tile inside the outline
    inside = {}
    for ix in range(columns):
        for iy in range(rows):
            tile = db.Box(box.left + round(ix * TILE / dbu), box.bottom + round(iy * TILE / dbu),
                          box.left + round((ix + 1) * TILE / dbu), box.bottom + round((iy + 1) * TILE / dbu))
            inside[(ix, iy)] = (die & db.Region(tile)).area() * dbu * dbu

    failures = 0
    for name, layers, global_limit, window_limit in RULES:
        # sum each tile's merged area inside the outline
        areas = {}
        processor = db.TilingProcessor()
        processor.threads = threads
        processor.tile_size(TILE, TILE)
        processor.tile_origin(box.left * dbu, box.bottom * dbu)
        processor.dbu = dbu
        expression = []
        for index, (number, datatype) in enumerate(layers):
            layer = layout.find_layer(number, datatype)
            if layer is None:
                continue
            processor.input(f"l{index}", layout, top.cell_index(), layer)
            expression.append(f"l{index}")
        processor.input("die", die)
        processor.output("areas", TileAreas(areas))
        if expression:
            merged = " + ".join(expression)
            processor.queue(f"_output(areas, (({merged}) & die).merged.area(_tile.bbox))")
            processor.execute(f"density of {name}")
        total = sum(areas.values())
        ratio = 100.0 * total / die_area
        verdict = "PASS" if ratio >= global_limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"DENSITY: {verdict} {name} global {ratio:.2f}% (at least {global_limit:.0f}%)")

        # windows of two by two tiles with at least half of their area inside
        if window_limit is None:
            continue
        worst = None
        judged = 0
        for ix in range(columns - WINDOW_TILES + 1):
            for iy in range(rows - WINDOW_TILES + 1):
                keys = [(ix + dx, iy + dy) for dx in range(WINDOW_TILES) for dy in range(WINDOW_TILES)]
                free = sum(inside[key] for key in keys)
                if free < 0.5 * (WINDOW_TILES * TILE) ** 2:
                    continue
                judged += 1
                coverage = 100.0 * sum(areas.get(key, 0.0) for key in keys) / free
                x = ix * TILE + box.left * dbu
                y = iy * TILE + box.bottom * dbu
                if worst is None or coverage < worst[0]:
                    worst = (coverage, x, y)
                if coverage < window_limit:
                    failures += 1
                    print(f"DENSITY: FAIL {name} window at ({x:.0f}, {y:.0f}) {coverage:.2f}%")
        if worst is None:
            failures += 1
            print(f"DENSITY: FAIL {name} no window could be judged")
        else:
            print(f"DENSITY: {name} windows: {judged} judged, least {worst[0]:.2f}% at ({worst[1]:.0f}, {worst[2]:.0f}) "
                  f"(at least {window_limit:.0f}%)")

    print(f"DENSITY: {'PASS' if failures == 0 else 'FAIL'}, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
