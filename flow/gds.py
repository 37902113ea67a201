# ============================================================================
# gds.py : merge the final DEF with the cell and block layouts
# ============================================================================

import fnmatch
import os
import sys

import klayout.db as db

# Arguments come as KLayout variables: def_file, gds_file, lefs, layouts,
# allow_empty (each list separated by spaces)
def_file = def_file
gds_file = gds_file
lef_files = [os.path.abspath(path) for path in lefs.split()]
layout_files = [os.path.abspath(path) for path in layouts.split()]
empty_allowed = allow_empty.split()

# ============================================================================
# Layer map and LEF of the platform
# ============================================================================

technology = db.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The LEF paths are absolute and the DEF folder is not searched, so the vias
# of the technology LEF are found wherever the DEF lies
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
design = layout.top_cell()

# ============================================================================
# Cell layouts
# ============================================================================

# A block's GDS carries its own copies of the library cells and vias, which
# replace the cells of the same name rather than add to them
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in layout_files:
    layout.read(path, merge)

# Library cells that the design does not use become top cells of their own
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

missing = []
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
            missing.append(cell.name)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# No time stamps, so that a stage rebuilt from the same inputs writes the
# same bytes and sign-off's runs of it stay valid
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print("gds: wrote %s, top cell %s, %d cells" % (gds_file, design.name, len(design.called_cells())))
