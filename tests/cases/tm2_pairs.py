# ============================================================================
# tm2_pairs.py : TopMetal2 test layout for the TM2.bR check
# ============================================================================
# $PYTHON_EXE tests/cases/tm2_pairs.py OUT.gds
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_pairs")
topmetal2 = layout.layer(134, 0)


def strap(x0, y0, x1, y1):
    top.shapes(topmetal2).insert(db.DBox(x0, y0, x1, y1))


# Broken: two 10 um straps 4 um apart over 100 um
strap(0, 0, 100, 10)
strap(0, 14, 100, 24)

# Clean: two 10 um straps 6 um apart over 100 um
strap(200, 0, 300, 10)
strap(200, 16, 300, 26)

# Clean: wide straps 4 um apart, side by side for only 40 um
strap(400, 0, 500, 10)
strap(460, 14, 560, 24)

# Clean: 4 um lines 3 um apart over 100 um, neither wider than 5 um
strap(600, 0, 700, 4)
strap(600, 7, 700, 11)

layout.write(sys.argv[1])
