import os
import re
import sys

import pya

# SETTINGS
# The layer map and reader options come from the platform's technology file.
# Its LEF paths count from the DEF's folder, so the LEFs are named here in
# full, or the signal vias would be lost with only a warning.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)

# CELL LAYOUT
# The cells as read hold only their LEF views. They are emptied, apart from
# the vias, and filled from the cell libraries' GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# Only the tree under the top cell is written.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# CHECKS
errors = 0
allowed = re.compile(black_boxes)
for cell in merged.each_cell():
    if cell.name == withdrawn:
        print(f"merge: withdrawn macro {cell.name} is in the layout")
        errors += 1
    elif cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"merge: {cell.name} has no layout and stays a black box")
        else:
            print(f"merge: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"merge: {cell.name} is not placed under {top}")
        errors += 1

if errors:
    print(f"merge: {errors} errors, no GDS written")
    sys.exit(1)
# No time stamps, so that the same database gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"merge: wrote {out} with {merged.cells()} cells")
