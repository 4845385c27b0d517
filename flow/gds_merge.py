# -----------------------------------------------------------------------------
# gds_merge.py : routed DEF and cell layouts into one GDS
# -----------------------------------------------------------------------------
# Run by KLayout: klayout -zz -rd def_file=D -rd out=G -rd tech=T.lyt
#   -rd lefs="L1 L2 ..." -rd gds="G1 G2 ..." -rd top=NAME -r gds_merge.py
# Cells without a layout of their own may only be the SRAM abstracts.

import re
import sys

import pya

ALLOWED_EMPTY = re.compile(r"^fakeram")

# -----------------------------------------------------------------------------
# DEF with the layer map of the kit
# -----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds_merge: no cell {top} in {def_file}", flush=True)
    sys.exit(1)

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# A cell layout replaces the abstract that the DEF reader made from its LEF.
# Via cells are the DEF reader's own and need none.
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros |= set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
used = {layout.cell(index).name for index in top_cell.called_cells()} & macros
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
found = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    found |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

missing = sorted(name for name in used if name not in found and not ALLOWED_EMPTY.match(name))
if missing:
    print(f"gds_merge: {len(missing)} cells have no layout: {', '.join(missing[:10])}", flush=True)
    sys.exit(1)

# -----------------------------------------------------------------------------
# Stream out
# -----------------------------------------------------------------------------
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top_cell.cell_index())
layout.write(out, save)
print(f"gds_merge: {top} with {len(used)} cells written to {out}")
