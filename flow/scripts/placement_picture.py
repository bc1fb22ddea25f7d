# Layout picture from a placement dump

# Run in klayout -zz: PICTURE_CSV in, PICTURE_PNG out. Each group gets a colour,
# and cells outside the groups are grey.
import os

import pya

colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0x637939, 0xad494a, 0x3182bd]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None
with open(os.environ["PICTURE_CSV"]) as dump:
    for line in dump:
        group, *box = line.strip().split(",")
        x0, y0, x1, y1 = (float(value) for value in box)
        if group == "die":
            die = (x0, y0, x1, y1)
            group = "outline"
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        shape = pya.DBox(x0, y0, x1, y1)
        if group == "outline":
            top.shapes(layers[group]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.3))
        else:
            top.shapes(layers[group]).insert(shape)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
for number, (group, layer) in enumerate(sorted(layers.items())):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    if group == "outline":
        colour = 0x000000
    elif group == "other":
        colour = 0xd8d8d8
    else:
        colour = colours[number % len(colours)]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
    print(f"{group}: colour #{colour:06x}")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) if die else width
view.save_image(os.environ["PICTURE_PNG"], width, height)
print("Layout picture:", os.environ["PICTURE_PNG"])
