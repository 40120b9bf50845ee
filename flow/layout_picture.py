# Renders the layout's metal layers into a PNG; run by klayout -zz -r.
import os

import pya

gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
properties = os.environ["PICTURE_LYP"]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()

# Metals only, since the fill cells' base layers would hide the routing.
shown = {"Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing", "TopMetal1.drawing"}
for layer in view.each_layer():
    layer.visible = layer.name in shown

view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
view.save_image(png, width, int(width * box.height() / box.width()))
