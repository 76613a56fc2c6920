# usage: klayout -zz -r flow/views_gds.py -rd in_gds=GDS -rd top=NAME -rd out=GDS,
# with TECH_LYT, VIEW_COMMIT and RUN_NAME in the environment

import os
import re
import sys

import pya

# GDS has no comment, so the provenance is property 1 of the die box, on the
# layer that the technology's LEF/DEF map gives the die area
with open(os.environ["TECH_LYT"]) as technology:
    found = re.search(r"'DIEAREA : (\d+)/(\d+)'", technology.read())
if not found:
    print("[ERROR] no DIEAREA layer in the technology's LEF/DEF map")
    sys.exit(1)
die_layer = pya.LayerInfo(int(found.group(1)), int(found.group(2)))

layout = pya.Layout()
layout.read(in_gds)
top_cell = layout.cell(top)
if top_cell is None or layout.find_layer(die_layer) is None:
    print(f"[ERROR] no cell {top} or no die layer {die_layer} in {in_gds}")
    sys.exit(1)
boxes = [shape for shape in top_cell.shapes(layout.find_layer(die_layer)).each() if shape.is_box()]
if len(boxes) != 1:
    print(f"[ERROR] {len(boxes)} boxes on {die_layer} in {top}, where the die is one")
    sys.exit(1)

text = f"{top} from 6_final.odb, commit {os.environ['VIEW_COMMIT']}, run {os.environ['RUN_NAME']}"
boxes[0].set_property(1, text)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(out, options)
print(f"[INFO] {out}: {text}")
