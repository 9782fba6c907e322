"""Top layout picture

Renders a DEF of corr_top with its LEF views to a PNG, so that the floorplan
can be checked by eye. Run as:
klayout -zz -r top_image.py -rd design=DEF -rd lefs="LEF ..." -rd png=PNG
"""
import pya

# Colour, stipple and visibility of the layers that show the floorplan
STYLE = {
    'OUTLINE': (0x202020, 1),
    'PLACEMENT_BLK': (0x808080, 9),
    'met5': (0xf0a0a0, 12),
    'met4.PIN': (0xe0a030, 0),
    'met2.PIN': (0x2050d0, 0),
    'met3.PIN': (0x20a040, 0),
}

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = 'OUTLINE'

# Load the layout and show every level of hierarchy
view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
index = view.load_layout(design, options, True)
view.max_hier()
view.zoom_fit()
print("top_image: loaded", design)

# Apply the layer style
layout = view.cellview(index).layout()
layer = view.begin_layers()
while not layer.at_end():
    name = layout.get_info(layer.current().layer_index()).name
    props = layer.current().dup()
    style = STYLE.get(name)
    props.visible = style is not None
    if style:
        props.fill_color, props.dither_pattern = style
        props.frame_color = style[0]
    view.set_layer_properties(layer, props)
    layer.next()

# Write the picture at about 2 um a pixel
box = layout.top_cell().dbbox()
width = int(box.width() / 2.0)
height = int(box.height() / 2.0)
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f'top_image: wrote {png} ({width} x {height})')
