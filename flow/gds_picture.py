# Layout picture from a GDS

import os
import sys

import pya

gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "800"))
layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# Load the layout with the kit's colours
view = pya.LayoutView()
view.load_layout(gds, 0)
if os.path.exists(layer_properties):
    view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Hide the top metals, which carry the grid and cover the cells below
hidden = {"TopMetal2", "TopMetal1", "Metal5"}
for layer in view.each_layer():
    if any(layer.name.startswith(name) for name in hidden):
        layer.visible = False

# Save at the requested width, keeping the aspect ratio
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
print(f"Writing {png} ({width} x {height})")
view.save_image(png, width, height)
if not os.path.exists(png):
    sys.exit(f"no picture written to {png}")
