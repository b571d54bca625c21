# Density windows across the die outline

# The kit's deck measures each density window over its whole area, so a window that crosses the outline of a
# block that is not rectangular counts the part outside as empty, and fails by its own grid. In the chip, the
# neighbour's shapes fill that part. This check takes every window of the deck's grid that crosses the outline,
# however little of it lies inside, and judges the least and greatest coverage of each layer over the part inside.
# Windows wholly inside the outline, and the global densities, stay with the deck.
#
# usage: check_density.py GDS TOP_CELL [THREADS]

import json
import os
import sys

import klayout.db as db

PR_BOUNDARY = (189, 0)
RULE_FILE = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"

# layer groups with the kit's window rules: (least, greatest, window size) as keys of the rule file
RULES = [
    ("Activ", [(1, 0), (1, 22)], "AFil.g2", "AFil.g3", "AFil_g2", "AFil_g3", "AFil_g_w"),
    ("Metal1", [(8, 0), (8, 22)], "M1Fil.h", "M1Fil.k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal2", [(10, 0), (10, 22)], "M2Fil.h", "M2Fil.k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal3", [(30, 0), (30, 22)], "M3Fil.h", "M3Fil.k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal4", [(50, 0), (50, 22)], "M4Fil.h", "M4Fil.k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal5", [(67, 0), (67, 22)], "M5Fil.h", "M5Fil.k", "MFil_h", "MFil_k", "MFil_h_w"),
]


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.total += float(obj) * dbu * dbu


def fail(text):
    print(f"DENSITY: FAIL, {text}", flush=True)
    sys.exit(1)


def kit_rules():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set, so the kit's rule values cannot be read")
    path = os.path.join(root, "ihp-sg13g2", RULE_FILE)
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    values = data.get("drc_rules") if isinstance(data, dict) else None
    if not isinstance(values, dict):
        fail(f"no table drc_rules in {path}")
    return values


def deck_windows(box, size, step):
    # The deck steps windows from the boundary's lower left, and adds a row and a column that end on its top and
    # right edges where the steps fall short, then keeps those inside the boundary's box.
    count_x = max(1 + int((box.width() - size) // step), 1)
    count_y = max(1 + int((box.height() - size) // step), 1)
    origins = [(box.left + i * step, box.bottom + j * step) for i in range(count_x) for j in range(count_y)]
    need_top = box.height() > size + (count_y - 1) * step
    need_right = box.width() > size + (count_x - 1) * step
    top = box.bottom + max(box.height() - size, 0)
    right = box.left + max(box.width() - size, 0)
    if need_top:
        origins += [(box.left + i * step, top) for i in range(max(2, count_x))]
    if need_right:
        origins += [(right, box.bottom + j * step) for j in range(max(2, count_y))]
    if (need_top and box.width() > size) or (need_right and box.height() > size):
        origins += [(right, top + j * step) for j in range(2)]
    windows = []
    for x, y in origins:
        window = db.Box(x, y, x + size, y + size)
        if box.contains(window.p1) and box.contains(window.p2) and window not in windows:
            windows.append(window)
    return windows


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_density.py GDS TOP_CELL [THREADS]")
    gds, top_name = sys.argv[1:3]
    threads = int(sys.argv[3]) if len(sys.argv) > 3 else 4
    values = kit_rules()

    # read the layout and its outline
    print(f"DENSITY: reading {gds}", flush=True)
    if not os.path.isfile(gds):
        fail(f"no file {gds}")
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {gds}")
    dbu = layout.dbu
    boundary_layer = layout.find_layer(*PR_BOUNDARY)
    outline = db.Region() if boundary_layer is None else db.Region(top.shapes(boundary_layer))
    if outline.count() != 1:
        fail(f"{outline.count()} outlines on prBoundary in {top_name}, one is needed")
    box = outline.bbox()
    print(f"DENSITY: outline of {outline.area() * dbu * dbu:.2f} um2 with {outline[0].num_points()} corners, "
          f"box {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um", flush=True)

    failures = 0
    judged_rules = 0
    for name, layers, low_rule, high_rule, low_key, high_key, size_key in RULES:
        for key in (low_key, high_key, size_key):
            if key not in values:
                fail(f"no value {key} in the kit's rule file")
        low = 100.0 * float(values[low_key])
        high = 100.0 * float(values[high_key])
        size = round(float(values[size_key]) / dbu)

        # windows across the outline, each with its part inside
        crossing = []
        for window in deck_windows(box, size, size // 2):
            part = outline & db.Region(window)
            inside = part.area()
            if 0 < inside < window.area():
                crossing.append((window, part, inside))
        if not crossing:
            print(f"DENSITY: {name}: no window of the deck's grid crosses the outline")
            continue

        # coverage of each part
        indexes = [index for index in (layout.find_layer(*pair) for pair in layers) if index is not None]
        if not indexes:
            fail(f"no {name} shapes in {gds}")
        least = None
        greatest = None
        for window, part, inside in crossing:
            area = AreaSum()
            processor = db.TilingProcessor()
            processor.threads = threads
            processor.dbu = dbu
            processor.frame = db.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu)
            processor.tile_size(size * dbu / 2, size * dbu / 2)
            processor.tile_origin(window.left * dbu, window.bottom * dbu)
            terms = []
            for number, index in enumerate(indexes):
                processor.input(f"l{number}", layout, top.cell_index(), index)
                terms.append(f"l{number}")
            processor.input("part", part)
            processor.output("area", area)
            processor.queue(f"_output(area, (({' + '.join(terms)}) & part).merged.area(_tile.bbox))")
            processor.execute(f"{name} window")
            coverage = 100.0 * area.total / (inside * dbu * dbu)
            where = f"({window.left * dbu:.2f}, {window.bottom * dbu:.2f})"
            share = 100.0 * inside / window.area()
            print(f"DENSITY: {name} window at {where}, {share:.2f}% inside: {coverage:.2f}% of the part inside",
                  flush=True)
            if least is None or coverage < least[0]:
                least = (coverage, where)
            if greatest is None or coverage > greatest[0]:
                greatest = (coverage, where)
            if coverage < low:
                failures += 1
                print(f"DENSITY: FAIL {low_rule} {name} window at {where}: {coverage:.2f}% (at least {low:.0f}%)")
            if coverage > high:
                failures += 1
                print(f"DENSITY: FAIL {high_rule} {name} window at {where}: {coverage:.2f}% (at most {high:.0f}%)")
        judged_rules += 1
        print(f"DENSITY: {name}: {len(crossing)} windows across the outline, least {least[0]:.2f}% at {least[1]}, "
              f"greatest {greatest[0]:.2f}% at {greatest[1]} ({low_rule} at least {low:.0f}%, {high_rule} at most "
              f"{high:.0f}%)", flush=True)

    if judged_rules == 0:
        print("DENSITY: no window crosses the outline, so the deck judges every window")
    print(f"DENSITY: {'PASS' if failures == 0 else 'FAIL'}, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
