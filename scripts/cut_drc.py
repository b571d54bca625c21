# Kit DRC where the top meets its partitions
#
# usage: cut_drc.py GDS TOP OUTDIR --partition NAME [--black-box NAME ...] [--band UM] [--margin UM]
#            [--inset UM] [--jobs N] [--timeout S]
#
# Each partition is signed off on its own GDS, and the top's sign-off takes a partition of its own as the layout that
# passed there, so shapes of the two levels that come close to each other are judged by neither. This check cuts the
# final GDS where they meet and runs the kit's two KLayout decks on each cut, the main deck (ihp-sg13g2.drc) and the
# maximal deck (sg13g2_maximal.drc, with its filler rules), on one thread each:
#
# - a band across each edge of each partition instance, BAND um wide, all layers;
# - each partition's inside, less INSET um at each edge, on TopMetal1, TopVia2 and TopMetal2 alone, the only layers
#   that the top may draw over a partition. The check first holds the top to that: any shape of the top's own
#   (its cells, wires and fill, not the partition's) on another layer inside that area fails it.
#
# Each cut is flattened. The kit's memories inside a partition (--black-box) are emptied first: the partition's own
# sign-off takes them as the kit's black boxes. A cut edge splits shapes, so markers that lie wholly within MARGIN um of
# the cut's edge are reported apart and not counted; every other marker fails the check. The bands reach BAND/2 um
# on each side of the edge and the inside starts INSET um in, so with the margin each point of a partition lies in
# the counted part of one cut or more.
#
# A deck that stops with an error, runs past the time-out or leaves no report, and a marker whose place can't be
# read, fail the check.

import argparse
import collections
import concurrent.futures
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
DECKS = {
    "main": os.path.join(DECK_DIR, "ihp-sg13g2.drc"),
    "maximal": os.path.join(DECK_DIR, "rule_decks/sg13g2_maximal.drc"),
}
# TopMetal1, TopVia2 and TopMetal2, all datatypes (drawing, pin, fill, text)
TOP_LAYERS = {126, 133, 134}
# the die outline, which the top draws over its whole area
OUTLINE_LAYER = 189


def fail(text):
    print(f"CUT DRC: FAIL, {text}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("outdir")
parser.add_argument("--partition", action="append", required=True)
parser.add_argument("--black-box", action="append", default=[])
parser.add_argument("--band", type=float, default=40.0)
parser.add_argument("--margin", type=float, default=5.0)
parser.add_argument("--inset", type=float, default=8.0)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=float, default=3600.0)
args = parser.parse_args()
if args.margin >= args.band / 2 or args.inset + args.margin >= args.band / 2:
    fail("the margin and inset leave a gap between the counted parts of the bands and the inside")
for path in [args.gds, *DECKS.values()]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# the kit's memories, emptied
for name in args.black_box:
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name} to take as a black box in {args.gds}")
    cell.clear()

# partition instances and their outlines in the top's coordinates
partition_cells = {}
for name in args.partition:
    cell = layout.cell(name)
    if cell is None:
        fail(f"no partition {name} in {args.gds}")
    partition_cells[cell.cell_index()] = name
outlines = []
for inst in top.each_inst():
    if inst.cell_index in partition_cells:
        for member in (inst.cell_inst.each_cplx_trans() if inst.is_regular_array() else [inst.cplx_trans]):
            outlines.append((f"{inst.cell.name}_{len(outlines)}", member * inst.cell.bbox()))
if not outlines:
    fail(f"no instance of {', '.join(args.partition)} in {args.top}")
print(f"CUT DRC: {len(outlines)} partition instances in {args.top}", flush=True)

# cuts: name, box, whether it keeps the top's routing layers alone
half = um(args.band / 2)
cuts = []
for name, box in outlines:
    cuts.append((f"{name}_west", db.Box(box.left - half, box.bottom - half, box.left + half, box.top + half), False))
    cuts.append((f"{name}_east", db.Box(box.right - half, box.bottom - half, box.right + half, box.top + half), False))
    cuts.append((f"{name}_south", db.Box(box.left - half, box.bottom - half, box.right + half, box.bottom + half), False))
    cuts.append((f"{name}_north", db.Box(box.left - half, box.top - half, box.right + half, box.top + half), False))
    cuts.append((f"{name}_inside", box.enlarged(-um(args.inset), -um(args.inset)), True))

# The top may draw over a partition on its routing layers alone.
others = [index for index in layout.layer_indexes()
          if layout.get_info(index).layer not in TOP_LAYERS | {OUTLINE_LAYER}]
strays = collections.Counter()
for name, box, inside in cuts:
    if not inside:
        continue
    for index in others:
        shapes = db.RecursiveShapeIterator(layout, top, index, box, True)
        shapes.unselect_cells(list(partition_cells))
        while not shapes.at_end():
            strays[(name, str(layout.get_info(index)))] += 1
            shapes.next()
for (name, layer), count in sorted(strays.items()):
    print(f"CUT DRC: {count} shapes of the top on {layer} inside {name}", flush=True)
if strays:
    fail("the top draws over a partition on layers other than TopMetal1, TopVia2 and TopMetal2")

# write each cut, flattened, as a GDS of its own
os.makedirs(os.path.join(args.outdir, "cuts"), exist_ok=True)
for name, box, inside in cuts:
    index = layout.clip(top.cell_index(), box)
    cell = layout.cell(index)
    cell.name = f"cut_{name}"
    cell.flatten(-1, False)
    if inside:
        for layer in layout.layer_indexes():
            if layout.get_info(layer).layer not in TOP_LAYERS:
                cell.shapes(layer).clear()
    options = db.SaveLayoutOptions()
    options.select_cell(index)
    layout.write(os.path.join(args.outdir, "cuts", f"{name}.gds"), options)
print(f"CUT DRC: {len(cuts)} cuts written to {os.path.join(args.outdir, 'cuts')}", flush=True)


def run(name, deck):
    base = os.path.join(args.outdir, "cuts", f"{name}.{deck}")
    command = ["klayout", "-b", "-r", DECKS[deck], "-rd", f"input={os.path.join(args.outdir, 'cuts', name)}.gds",
               "-rd", f"topcell=cut_{name}", "-rd", f"report={base}.lyrdb", "-rd", f"log={base}.log",
               "-rd", "threads=1"]
    start = time.time()
    with open(f"{base}.out", "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return name, deck, f"timed out after {args.timeout:.0f} s", None, time.time() - start
    if status != 0:
        return name, deck, f"exit {status} (see {base}.out)", None, time.time() - start
    if not os.path.isfile(f"{base}.lyrdb"):
        return name, deck, "no report", None, time.time() - start
    return name, deck, None, f"{base}.lyrdb", time.time() - start


def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    return None


jobs = [(name, deck) for name, _, _ in cuts for deck in DECKS]
boxes = {name: box for name, box, _ in cuts}
errors = []
counted = collections.defaultdict(list)
at_edge = collections.Counter()
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for name, deck, error, report, seconds in pool.map(lambda job: run(*job), jobs):
        if error:
            errors.append(f"{name} {deck}: {error}")
            print(f"CUT DRC: {name} {deck}: {error}", flush=True)
            continue
        database = rdb.ReportDatabase("")
        database.load(report)
        cut = db.DBox(boxes[name].left * dbu, boxes[name].bottom * dbu, boxes[name].right * dbu, boxes[name].top * dbu)
        inner = cut.enlarged(-args.margin, -args.margin)
        markers = 0
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            places = [box for box in (value_box(value) for value in item.each_value()) if box is not None]
            if not places:
                errors.append(f"{name} {deck}: a {rule} marker whose place can't be read")
                continue
            place = places[0]
            for other in places[1:]:
                place += other
            markers += 1
            if not (place & inner).empty():
                counted[(rule, deck)].append((name, place))
            else:
                at_edge[(rule, deck)] += 1
        print(f"CUT DRC: {name} {deck}: {markers} markers in {seconds:.0f} s", flush=True)

lines = [f"Kit DRC on cuts of {args.gds} where {args.top} meets {', '.join(args.partition)}",
         f"{len(cuts)} cuts, bands {args.band:.1f} um across each edge, inside from {args.inset:.1f} um "
         f"(TopMetal1, TopVia2, TopMetal2), markers within {args.margin:.1f} um of a cut's edge not counted",
         f"black boxes: {', '.join(args.black_box) or 'none'}"]
lines += [f"{name}: ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um"
          for name, box in outlines]
lines += ["", "Counted markers, summed over the cuts, where a marker in the overlap of two cuts counts in each:",
          f"{'rule':24s} {'deck':8s} {'markers':>8s}  first places (um)"]
for (rule, deck), places in sorted(counted.items()):
    where = "; ".join(f"{name} ({box.center().x:.3f}, {box.center().y:.3f})" for name, box in places[:3])
    lines.append(f"{rule:24s} {deck:8s} {len(places):8d}  {where}")
if not counted:
    lines.append("(none)")
lines += ["", "at a cut's edge, not counted:"]
lines += [f"{rule:24s} {deck:8s} {count:8d}" for (rule, deck), count in sorted(at_edge.items())] or ["(none)"]
lines += [""] + [f"error: {error}" for error in errors]
total = sum(len(places) for places in counted.values())
if errors:
    lines.append(f"CUT DRC: FAIL, {len(errors)} runs or markers could not be judged")
elif total:
    lines.append(f"CUT DRC: FAIL, {total} markers of {len(counted)} rules")
else:
    lines.append(f"CUT DRC: PASS, no marker in {len(jobs)} runs")
with open(os.path.join(args.outdir, "cut_drc.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)
sys.exit(1 if errors or total else 0)
