# ============================================================================
# layout_picture.py
# PNG picture of a placed or routed level
# ============================================================================
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=F.def -rd lefs=A.lef,B.lef -rd png=F.png [-rd width=1600]

import re

import pya

def_path = globals()["def"]
size_x = int(globals().get("width", "1600"))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
design = pya.Layout()
design.read(def_path, options)
top = design.top_cell()

# Macro sizes from the abstracts, since the cells carry no shapes here
sizes = {}
for path in lefs.split(","):
    with open(path) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------
# Standard cells, macros, blockages and the top straps are copied as plain
# boxes, so that each kind gets its own colour whatever its hierarchy level.
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("PICTURE")
kinds = {name: picture.layer(index, 0) for index, name in enumerate(
    ["die", "cell", "tap", "macro", "blockage", "met4", "met5"], 1)}

canvas.shapes(kinds["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    # The DEF location is the lower-left corner of the placed box, whatever
    # the orientation.
    box = pya.Box(0, 0, round(width / design.dbu), round(height / design.dbu)).transformed(instance.trans)
    box = box.moved(instance.trans.disp - box.p1)
    if name.startswith("sky130_fd_sc_hd__tap") or name.startswith("sky130_fd_sc_hd__fill") \
            or name.startswith("sky130_fd_sc_hd__decap"):
        canvas.shapes(kinds["tap"]).insert(box)
    elif name.startswith("sky130_fd_sc_hd__"):
        canvas.shapes(kinds["cell"]).insert(box)
    else:
        canvas.shapes(kinds["macro"]).insert(box)

for source, kind in (("PLACEMENT_BLK", "blockage"), ("met4", "met4"), ("met5", "met5")):
    index = design.find_layer(pya.LayerInfo(source))
    if index is not None:
        canvas.shapes(kinds[kind]).insert(top.shapes(index))

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
styles = {
    "die": (0x202020, 1),
    "tap": (0xc8c8c8, 0),
    "cell": (0x2f6fc0, 0),
    "macro": (0xf0c8a0, 0),
    "blockage": (0xd04040, 5),
    "met4": (0xe09000, 0),
    "met5": (0xa0a0a0, 0),
}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for kind, layer in kinds.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(kinds).index(kind) + 1}/0"
    colour, dither = styles[kind]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()

box = canvas.dbbox()
size_y = max(200, int(size_x * box.height() / box.width()))
view.save_image(png, size_x, size_y)
