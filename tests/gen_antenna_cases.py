# Antenna check cases

# Writes tests/cases/antenna/long.gds and short.gds: one drawn gate (GatPoly over Activ, 0.13 x 0.50 um) whose poly
# pad carries a Metal1 wire through a contact. The long wire gives a Metal1 ratio of about 600 against the gate's
# area, far over the strict check's 220, and the short one about 9. Nothing is taken from the kit's cell layouts.

import os
import sys

import klayout.db as db

folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "cases", "antenna")
os.makedirs(folder, exist_ok=True)

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)

for name, length in (("long", 200.0), ("short", 2.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    # draw the gate and its poly pad
    top.shapes(layout.layer(*ACTIV)).insert(db.DBox(0.0, 0.0, 1.0, 0.5))
    top.shapes(layout.layer(*GATPOLY)).insert(db.DBox(0.435, -0.18, 0.565, 0.9))
    top.shapes(layout.layer(*GATPOLY)).insert(db.DBox(0.35, 0.9, 0.65, 1.2))
    top.shapes(layout.layer(*CONT)).insert(db.DBox(0.42, 0.97, 0.58, 1.13))

    # run the wire west from the contact
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(-length, 0.95, 0.65, 1.15))

    path = os.path.join(folder, f"{name}.gds")
    layout.write(path)
    print(f"wrote {path}: Metal1 wire of {length:.0f} um on one gate")
