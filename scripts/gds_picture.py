# Layout picture from the GDS
#
# Run by KLayout: klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE -r scripts/gds_picture.py

import sys

import pya

width, height = 900, 580

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
# Show the upper routing layers only, since the implant and well layers cover every row
colours = {(40, 0): 0x3070d0, (50, 0): 0xd04040, (60, 0): 0x30a040, (70, 0): 0xe0a020}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colours
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
print(f"Wrote {png} ({width} x {height})")
sys.exit(0)
