#!/usr/bin/env python3
# usage: antenna_gds.py FOLDER
# Writes antenna.gds for scripts/antenna_strict.sh: one gate (GatPoly over
# Activ, 0.13 x 1.0 um) whose poly leaves the active area to a contact and a
# Metal1 strip of 0.2 x 200 um, with no diffusion on the net, which is a
# ratio of about 308 against the rule's 200.
import os
import sys

try:
    import klayout.db as db
except ImportError:
    python = os.environ.get("PYTHON_EXE")
    if python and os.path.realpath(python) != os.path.realpath(sys.executable):
        os.execv(python, [python] + sys.argv)
    sys.exit("the klayout Python module cannot be imported")

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tdu")
activ, gatpoly, cont, metal1 = (layout.layer(n, 0) for n in (1, 5, 6, 8))
top.shapes(activ).insert(db.Box(0, 0, 1000, 1000))
top.shapes(gatpoly).insert(db.Box(435, -180, 565, 1600))
top.shapes(gatpoly).insert(db.Box(400, 1300, 600, 1600))
top.shapes(cont).insert(db.Box(410, 1360, 570, 1520))
top.shapes(metal1).insert(db.Box(300, 1300, 200300, 1500))
path = os.path.join(folder, "antenna.gds")
layout.write(path)
print(path)
