# ============================================================================
# gds.py
# GDS of a routed level from its DEF
# ============================================================================
# Usage: python gds.py DESIGN DEF GDS

import os
import sys

import klayout.db as db

design, def_path, gds_path = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# The platform's .lyt names its LEF files relative to the DEF's folder, and a
# DEF read from elsewhere loses its vias with only a warning. The LEF files
# are therefore given with absolute paths.
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(design).cell_index()

# Cell views from the LEF give way to the kit's layouts; vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(platform, "gds", "sky130_fd_sc_hd.gds"))

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(layout.cell(top_index))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
empty = [cell.name for cell in final.each_cell() if cell.is_empty()]
vias = [cell.name for cell in final.each_cell() if cell.name.startswith("VIA_")]
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(sorted(empty)[:10])}")
if not vias:
    sys.exit("gds: the DEF gave no vias")

final.write(gds_path)
print(f"gds: {final.cells()} cells, {len(vias)} vias, written to {gds_path}")
