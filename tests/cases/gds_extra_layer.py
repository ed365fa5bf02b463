#!/usr/bin/env python3
"""Bad input for the GDS layer check: a kit cell with one box added on another layer.

usage: gds_extra_layer.py KIT_CELLS.gds CELL LAYER/DATATYPE BAD.gds  (in a Python with klayout)
"""
import sys

import klayout.db as kdb

source, cell_name, layer, bad = sys.argv[1:5]
number, datatype = (int(value) for value in layer.split("/"))
layout = kdb.Layout()
layout.read(source)
cell = layout.cell(cell_name)
if cell is None:
    sys.exit(f"gds_extra_layer: no cell {cell_name} in {source}")
box = cell.bbox()
cell.shapes(layout.layer(number, datatype)).insert(kdb.Box(box.left, box.bottom, box.left + box.width() // 2, box.top))
options = kdb.SaveLayoutOptions()
options.add_cell(cell.cell_index())
layout.write(bad, options)
