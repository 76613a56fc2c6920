# usage: klayout -zz -r flow/gds.py -rd in_def=DEF -rd top=NAME -rd out=GDS,
# with TECH_LYT, TECH_LEF, SC_LEFS, SRAM_LEF, SC_GDS and SRAM_NAME in the environment

import os
import sys

import pya

# The technology's LEF paths count from the DEF's folder, so they are given
# here in full; a via that the reader can't find is dropped with only a warning.
technology = pya.Technology()
technology.load(os.environ["TECH_LYT"])
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + [os.environ["SRAM_LEF"]]
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# cells keep only their name here; their layout comes from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["SC_GDS"].split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The kit ships no layout of the sram, which stays an empty cell (a black box
# for the layout checks). Any other empty cell is an error.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != os.environ["SRAM_NAME"]:
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
print(f"[INFO] {result.cells()} cells, {vias} via cells")
if errors == 0:
    result.write(out)
sys.exit(1 if errors else 0)
