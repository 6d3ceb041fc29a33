import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
args = parser.parse_args()

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# The SRAM's bit-cell kit cells are drawn empty in the kit's own GDS.
ALLOWED_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# READ DEF
# The technology file would look for LEF files beside the DEF, so every
# LEF is named with its full path. A DEF read without them loses its vias
# with no more than a warning.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.design).cell_index()

# CELL VIEWS
# Cells from the LEF are emptied and filled again from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(args.design)
top.copy_tree(layout.cell(args.design))

# CHECKS
errors = []
for cell in merged.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        errors.append("cell %s has no layout" % cell.name)
    if cell.name != args.design and cell.parent_cells() == 0:
        errors.append("cell %s is not placed in %s" % (cell.name, args.design))
via_cells = [cell.name for cell in merged.each_cell() if cell.name.startswith("VIA_")]
if not via_cells:
    errors.append("the layout holds no via cells, so the DEF was read without its LEF vias")

if errors:
    for error in errors[:50]:
        print("ERROR " + error)
    print("%d errors, no GDS written" % len(errors))
    sys.exit(1)

# The writer stamps the time into each structure unless told not to, and
# two GDS files of one database must compare equal.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(args.out, save_options)
print("wrote %s: %d cells, %d via cells" % (args.out, merged.cells(), len(via_cells)))
