# Density check cases

# Writes tests/cases/density/good.gds and bad.gds: an L-shaped block of 1,700 um with its outline on prBoundary and
# Activ and Metal1 to Metal5 in stripes of 4 um at a pitch of 10 um (40%). The notch edge at x = 803.36 um leaves
# 3.36 um of the block in the deck's windows that start at x = 800 um. In the good case the stripes reach the
# outline, and in the bad one they stop 8 um short of the notch edge, so those windows read 0% over that part.

import os
import sys

import klayout.db as db

folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "cases", "density")
os.makedirs(folder, exist_ok=True)

SIZE = 1700.0
NOTCH = (803.36, 703.0)
LAYERS = [(1, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]
PR_BOUNDARY = (189, 0)

for name, gap in (("good", 0.0), ("bad", 8.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density_case")

    # draw the outline
    corners = [(0, 0), (0, SIZE), (NOTCH[0], SIZE), (NOTCH[0], NOTCH[1]), (SIZE, NOTCH[1]), (SIZE, 0)]
    outline = db.DPolygon([db.DPoint(x, y) for x, y in corners])
    top.shapes(layout.layer(*PR_BOUNDARY)).insert(outline)

    # draw the stripes, clipped to the outline less the gap along the notch edge
    stripes = db.Region()
    y = 3.0
    while y + 4.0 < SIZE:
        stripes.insert(db.Box(0, round(y / layout.dbu), round(SIZE / layout.dbu), round((y + 4.0) / layout.dbu)))
        y += 10.0
    area = db.Region(outline.to_itype(layout.dbu))
    if gap:
        area -= db.Region(db.DBox(NOTCH[0] - gap, NOTCH[1], NOTCH[0], SIZE).to_itype(layout.dbu))
    stripes &= area
    for pair in LAYERS:
        top.shapes(layout.layer(*pair)).insert(stripes)
    layout.write(os.path.join(folder, f"{name}.gds"))
    print(f"Density case {name}: written")
