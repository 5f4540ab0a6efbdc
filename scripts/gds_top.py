#!/usr/bin/env python3
# usage: gds_top.py GDS
# Prints the name of the layout's one top cell, and fails on any other count.
import os
import sys

try:
    import klayout.db as db
except ImportError:
    python = os.environ.get("PYTHON_EXE")
    if python and os.path.realpath(python) != os.path.realpath(sys.executable):
        os.execv(python, [python] + sys.argv)
    sys.exit("the klayout Python module cannot be imported")

layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{len(tops)} top cells")
print(tops[0].name)
