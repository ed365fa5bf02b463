#!/usr/bin/env python3
"""Bad input for the GDS comparison: a layout with one box added in its top cell.

usage: gds_moved_shape.py IN.gds OUT.gds LAYER/DATATYPE X1 Y1 X2 Y2  (um, in a Python with klayout)
"""
import sys

import klayout.db as kdb

source, bad, layer = sys.argv[1:4]
x1, y1, x2, y2 = (float(value) for value in sys.argv[4:8])
number, datatype = (int(value) for value in layer.split("/"))
layout = kdb.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_moved_shape: {len(tops)} top cells in {source}, not one")
tops[0].shapes(layout.layer(number, datatype)).insert(kdb.DBox(x1, y1, x2, y2))
layout.write(bad)
