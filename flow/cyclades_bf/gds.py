# ============================================================================
# gds.py
# GDS of the routed top with its macros merged
# ============================================================================
# Usage: python gds.py DEF GDS QUADRANT
# QUADRANT is the folder of the quadrant's final layout and abstract (the
# quadrant after its sizing stage).

import os
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: gds.py DEF GDS QUADRANT")
def_path, gds_path, quadrant = sys.argv[1:4]
for needed in (os.path.join(quadrant, "final.gds"), os.path.join(quadrant, "bf_quadrant.lef")):
    if not os.path.isfile(needed):
        sys.exit(f"gds.py: {needed} is missing")
design = "cyclades_bf"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram_kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "gds")
srams = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# The PLL is the analog team's black box and stays an empty cell.
black_boxes = {"bf_pll"}

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# LEF files are given with absolute paths, since the platform's .lyt names
# them relative to the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
] + [os.path.abspath(os.path.join("build", "kit", f"{name}.lef")) for name in srams] + [
    os.path.abspath(os.path.join(quadrant, "bf_quadrant.lef")),
    os.path.abspath(os.path.join("views", "bf_pll.lef")),
]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(design).cell_index()

# Cell views from the LEF give way to the layouts; vias stay. A cleared cell
# is marked as a ghost, so that the first layout read for it fills it.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# The quadrant's and the SRAMs' files carry their own copies of cells and
# vias that the top already has; those copies are skipped.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
layout.read(os.path.join(platform, "gds", "sky130_fd_sc_hd.gds"))
layout.read(os.path.join(quadrant, "final.gds"), merge)
for name in srams:
    layout.read(os.path.join(sram_kit, f"{name}.gds"), merge)

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(layout.cell(top_index))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name not in black_boxes]
vias = [cell.name for cell in final.each_cell() if cell.name.startswith("VIA_")]
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(sorted(empty)[:10])}")
if not vias:
    sys.exit("gds: the DEF gave no vias")
for name in ["bf_quadrant"] + srams:
    if final.cell(name) is None or final.cell(name).is_empty():
        sys.exit(f"gds: macro {name} has no layout")

final.write(gds_path)
print(f"gds: {final.cells()} cells, {len(vias)} vias, written to {gds_path}")
