# Cases for scripts/cut_drc.py: a top cell holding one partition of 60 x 60 um, which brings Activ fill near its east
# edge and a TopMetal1 fill piece inside, and the top's own Activ fill beside the edge and a TopMetal1 wire over it.
#
# usage: make_case.py CASE OUT.gds, CASE one of:
#   clean   the top's fill keeps 2.1 um from the partition's and 1.1 um from its edge, the wire 3.1 um from the fill
#   close   the top's fill stands 0.2 um from the partition's (AFil.b), the wire 2.9 um from the fill (TM1Fil.c)
#   stray   as clean, with a piece of the top's Activ fill 20 um inside the partition

import sys

import klayout.db as db

case, target = sys.argv[1:3]
if case not in ("clean", "close", "stray"):
    sys.exit(f"make_case.py: no case {case}")

layout = db.Layout()
layout.dbu = 0.001
part = layout.create_cell("case_part")
top = layout.create_cell("case_top")


def box(cell, layer, datatype, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))


box(part, 189, 0, 0, 0, 60, 60)        # outline
box(part, 1, 22, 57.0, 20.0, 59.0, 22.0)   # Activ fill, 1 um inside the east edge
box(part, 126, 22, 31.0, 25.0, 36.0, 35.0)  # TopMetal1 fill
top.insert(db.CellInstArray(part.cell_index(), db.Trans(0, 0)))
box(top, 189, 0, -40, -40, 100, 100)   # the top's outline

if case == "close":
    box(top, 1, 22, 59.2, 20.0, 64.0, 24.0)
    box(top, 126, 0, 26.46, 20.0, 28.1, 40.0)
else:
    box(top, 1, 22, 61.1, 20.0, 65.9, 24.0)
    box(top, 126, 0, 26.26, 20.0, 27.9, 40.0)
if case == "stray":
    box(top, 1, 22, 38.0, 38.0, 42.0, 42.0)
layout.write(target)
