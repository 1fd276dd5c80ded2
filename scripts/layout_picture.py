# ==============================================================
# layout_picture.py : small picture of a streamed layout
# ==============================================================

import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()

# Metal layers of the platform's map, and the cell boundary dimmed
colors = [(20, 0x3060ff), (30, 0xff4040), (40, 0x40c040), (50, 0xffc000), (60, 0xc040ff), (70, 0x00c0c0), (235, 0x808080)]
for layer, color in colors:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % layer
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if layer != 235 else 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 480, 480)
