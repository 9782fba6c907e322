# Placed layout picture

import os
import pya

# Read the boxes into one layer per class
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("corr_part")
colors = {
    "die": 0x000000, "logic": 0xb0c4de, "buffer": 0x9acd32, "flop": 0x4169e1,
    "clock_gate": 0xff0000, "feedthrough": 0xff8c00, "strap": 0x808080, "pin": 0xc71585,
}
layers = {name: layout.layer(index, 0) for index, name in enumerate(colors, start=1)}
with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        name, *corners = line.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        shape = pya.DBox(x1, y1, x2, y2)
        if name == "die":
            top.shapes(layers[name]).insert(pya.DPolygon(shape).to_itype(layout.dbu))
        else:
            top.shapes(layers[name]).insert(shape.to_itype(layout.dbu))

# Draw the classes with solid fills on white
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for name, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colors).index(name) + 1}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if name == "die" else 0
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 800, 800)
print("Image: " + os.environ["IMAGE_PNG"])
