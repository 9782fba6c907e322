# Top layout picture

import os
import pya

# Read the boxes into one layer per class, drawn in this order
colors = {
    'die': 0x000000, 'partition': 0xe8e8e8, 'sram': 0xd8c8a8, 'logic': 0xb0c4de, 'buffer': 0x9acd32,
    'flop': 0x4169e1, 'diode': 0x8b4513, 'sram_driver': 0xff00ff, 'clock_buffer': 0xff0000,
    'clock_wire': 0xff8c00,
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell('corr_top')
layers = {name: layout.layer(index, 0) for index, name in enumerate(colors, start=1)}
with open(boxes) as stream:
    for line in stream:
        name, *corners = line.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        shape = pya.DBox(x1, y1, x2, y2)
        if name == 'clock_wire':
            # Widen the wires so that they show at 2 um a pixel
            shape = shape.enlarged(0.6, 0.6)
        top.shapes(layers[name]).insert(shape.to_itype(layout.dbu))

# Draw the classes with solid fills on white, outlines for the blocks
view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for position, (name, color) in enumerate(colors.items(), start=1):
    node = pya.LayerPropertiesNode()
    node.source = f'{position}/0@{index + 1}'
    node.fill_color = color
    node.frame_color = 0x404040 if name in ('partition', 'sram') else color
    node.dither_pattern = 1 if name == 'die' else 0
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Write the picture at about 3 um a pixel
box = layout.top_cell().dbbox()
width = int(box.width() / 3.0)
height = int(box.height() / 3.0)
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f'top_image: wrote {png} ({width} x {height})')
