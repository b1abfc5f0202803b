# GDS stream

import os
import re
import sys

import pya

out_dir = os.environ.get("FLOW_OUT", "build/flow")
inputs = {"lef": [], "gds": []}
with open(os.path.join(out_dir, "final_stream.txt")) as listing:
    for line in listing:
        kind, value = line.split(None, 1)
        if kind in inputs:
            inputs[kind].append(value.strip())
        else:
            inputs[kind] = value.strip()

# read the routed DEF over the abstracts, with the kit's layer map
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = inputs["lef"]
config.map_file = inputs["map"]
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(inputs["def"], options)
top = layout.cell(inputs["top"])
print(f"gds: read {inputs['def']}")

# Empty the abstract cells so that the layouts of the kit take their place.
# Via cells come from the DEF and stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in inputs["gds"]:
    layout.read(path)
    print(f"gds: merged {path}")

# keep the top's tree alone
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(inputs["top"]).copy_tree(top)

# Some of the SRAMs' leaf cells hold no shapes in the kit's layout.
allowed_empty = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
for name in empty:
    print(f"gds: cell {name} has no layout")
orphans = [cell.name for cell in final.each_cell() if cell.name != inputs["top"] and cell.parent_cells() == 0]
for name in orphans:
    print(f"gds: cell {name} is not placed in the top")

path = os.path.join(out_dir, "final.gds")
final.write(path)
print(f"gds: wrote {path}, {len(empty)} empty and {len(orphans)} orphan cells")
if empty or orphans:
    sys.exit(1)
