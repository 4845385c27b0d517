# -----------------------------------------------------------------------------
# gds_merge.py : routed DEF and cell layouts into one GDS
# -----------------------------------------------------------------------------
# Run by KLayout: klayout -zz -rd def_file=D -rd out=G -rd tech=T.lyt
#   -rd lefs="L1 L2 ..." -rd gds="G1 G2 ..." -rd top=NAME -r gds_merge.py
# Cells without a layout of their own may only be the SRAM abstracts.

import os
import re
import sys

import pya

ALLOWED_EMPTY = re.compile(r"^fakeram")

# -----------------------------------------------------------------------------
# DEF with the layer map of the kit
# -----------------------------------------------------------------------------
# The reader takes LEF paths from the DEF's folder, so every path is made
# absolute: a macro whose LEF it misses becomes an empty dummy, and a mirrored
# instance of it lands one cell height off.
lef_files = [os.path.abspath(path) for path in lefs.split()]
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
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
blocks = set()
for path in lef_files:
    with open(path) as lef:
        text = lef.read()
    macros |= set(re.findall(r"^MACRO\s+(\S+)", text, re.M))
    blocks |= set(re.findall(r"^MACRO\s+(\S+)\s*\n(?:(?!^END\s).*\n)*?\s*CLASS\s+BLOCK", text, re.M))
used = {layout.cell(index).name for index in top_cell.called_cells()} & macros

# Every component needs a LEF view, and each hardened block's placed outline
# starts at its DEF location.
with open(def_file) as design:
    text = design.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M)
unknown = sorted({master for _, master, _, _, _ in components} - macros)
if unknown:
    print(f"gds_merge: no LEF view was read for {', '.join(unknown[:10])}", flush=True)
    sys.exit(1)
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
found = set()
for path in [os.path.abspath(path) for path in gds.split()]:
    library = pya.Layout()
    library.read(path)
    found |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

expected = sorted((master, int(x) / units, int(y) / units) for _, master, x, y, _ in components if master in blocks)
placed = sorted((inst.cell.name, round(inst.dbbox().left, 3), round(inst.dbbox().bottom, 3))
                for inst in top_cell.each_inst() if inst.cell.name in blocks and not inst.cell.bbox().empty())
expected = [item for item in expected if not ALLOWED_EMPTY.match(item[0])]
if expected != placed:
    wrong = [item for item in expected if item not in placed]
    print(f"gds_merge: {len(wrong)} blocks are not at their DEF places, such as {wrong[:3]}", flush=True)
    sys.exit(1)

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
