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
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
print(f"Wrote {png} ({width} x {height})")
sys.exit(0)
