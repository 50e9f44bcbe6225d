# ============================================================================
# layout_picture.py
# PNG picture of a placed or routed level
# ============================================================================
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=F.def -rd lefs=A.lef,B.lef -rd png=F.png [-rd width=1600]

import pya

def_path = globals()["def"]
lef_paths = lefs.split(",")
size_x = int(globals().get("width", "1600"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_obstructions = True
config.produce_via_geometry = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()

# ----------------------------------------------------------------------------
# Layer colours
# ----------------------------------------------------------------------------
colours = {
    "OUTLINE": (0x202020, 1),
    "PLACEMENT_BLK": (0xd04040, 1),
    "met5.BLK": (0xd04040, 5),
    "met2": (0x40b040, 0),
    "met3": (0xb040b0, 0),
    "met4": (0xe08000, 0),
    "met5": (0x6080c0, 0),
}
shown = {key: [] for key in colours}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source.split(" ")[0].split("@")[0]
    if name in colours:
        colour, dither = colours[name]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.visible = True
    else:
        node.visible = False
    view.set_layer_properties(iterator, node)
    iterator.next()

layout = view.cellview(index).layout()
box = layout.top_cell().dbbox()
size_y = max(200, int(size_x * box.height() / box.width()))
view.save_image(png, size_x, size_y)
