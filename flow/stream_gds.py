# GDS of the final layout: the DEF read with the platform's layer map, the
# kit's cell layouts merged in by cell name
# klayout -zz -r flow/stream_gds.py -rd def_file=F.def -rd gds_file=F.gds -rd tech_file=T.lyt
#   -rd layer_map=M.map -rd lef_files="..." -rd cell_gds="..." -rd black_boxes=REGEX
import os
import re
import sys

import pya as db


def main():
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # LEF paths are made absolute: the reader counts relative ones from the
    # DEF's folder, and a via whose LEF it misses is dropped with a warning.
    lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
    lefdef.layer_map = db.LayerMap.from_string("\n".join(
        line.strip() for line in open(layer_map) if line.strip() and not line.startswith("#")))
    lefdef.read_all_layers = False
    # Placement blockages and regions are no mask shapes; the reader would
    # put them on a layer of its own numbering.
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # The cells' LEF views give way to the kit's layouts. Macros without a
    # layout stay empty cells, black boxes for the chip's merge to fill. Cells
    # that the reader made for vias stay as they are.
    macros = set()
    for path in lef_files.split():
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", open(path).read(), re.MULTILINE))
    kit_cells = set()
    for path in cell_gds.split():
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())
    black = re.compile(black_boxes) if black_boxes else None
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        if cell.name in kit_cells:
            cell.clear_shapes()
        elif not (black and black.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        # klayout -r turns SystemExit into exit status 0; an exception gives 1.
        raise RuntimeError("stream_gds: no layout for cells " + ", ".join(sorted(missing)[:10]))
    for path in cell_gds.split():
        layout.read(path)

    # Cells read from the libraries that the design does not use are dropped.
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())

    layout.write(gds_file)
    print(f"stream_gds: {gds_file}, top {top.name}, {len(used) - 1} cells")


main()
