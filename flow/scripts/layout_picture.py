# Layout picture from a GDS

# Run in klayout -zz: PICTURE_GDS in, PICTURE_PNG out, PICTURE_WIDTH pixels wide.
import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.load_layer_props(os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyp")
view.max_hier()
view.zoom_fit()
box = view.box()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = max(1, int(width * box.height() / box.width()))
view.save_image(os.environ["PICTURE_PNG"], width, height)
print("Layout picture: " + os.environ["PICTURE_PNG"])
