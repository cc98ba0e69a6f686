"""Renders a placed or routed DEF to a small PNG with KLayout: layout_png.py DEF PNG [routed]."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
routed = len(sys.argv) > 3 and sys.argv[3] == "routed"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.join(sram_lef, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
    os.path.join(sram_lef, "sky130_sram_1kbyte_1rw1r_8x1024_8.lef"),
]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(definition, options, True)
view.set_config("text-visible", "false")
view.max_hier()

# Cell and macro outlines only, so that the floorplan reads at this size, and for a
# routed design the met3 wires as well, which carry signals alone (the grid has none).
outline = (14, 0)
met3 = (9, 0)
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    source = (node.source_layer, node.source_datatype)
    wires = routed and source == met3
    node.visible = source == outline or wires
    if wires:
        node.fill_color = 0x2f6fb5
        node.frame_color = 0x2f6fb5
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
view.save_image(picture, 1200, 760)
