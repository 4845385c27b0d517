# -----------------------------------------------------------------------------
# gds_views.py : LEF views into the empty macro cells of a GDS
# -----------------------------------------------------------------------------
# Run by KLayout: klayout -zz -rd gds_file=G -rd out=O -rd tech=T.lyt
#   -rd lefs="L1 L2 ..." -rd top=NAME -r gds_views.py
# The merge leaves a macro without a layout of its own as an empty cell (the
# kit has no GDS of its SRAM), so the hand-off copy takes the macro's LEF view
# there: pins, labels and outline on the kit's layers.

import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(gds_file)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds_views: no cell {top} in {gds_file}", flush=True)
    sys.exit(1)
used = [layout.cell(index) for index in top_cell.called_cells()]

# -----------------------------------------------------------------------------
# LEF views of the empty cells
# -----------------------------------------------------------------------------
filled = []
for path in lefs.split():
    library = pya.Layout()
    library.read(os.path.abspath(path), options)
    for view in library.each_cell():
        cell = layout.cell(view.name)
        if cell is None or not cell.bbox().empty() or view.bbox().empty():
            continue
        cell.copy_tree(view)
        filled.append(view.name)

# Every cell below the top holds a layout or a view now.
empty = sorted(cell.name for cell in used if cell.bbox().empty())
if empty:
    sys.exit(f"gds_views: {len(empty)} cells are still empty: {', '.join(empty[:10])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
top_cell.write(out, save)
print(f"gds_views: {top} written to {out}, LEF views in {', '.join(sorted(filled)) or 'no cell'}")
