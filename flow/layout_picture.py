# Draws the metal of a GDS with the kit's layer colours into a PNG, for the documents.
# Run as: klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE -rd width=PIXELS -r flow/layout_picture.py
import pya

# METAL LAYERS
# M3 to M7 drawn solid. Wells, implants and threshold layers cover the whole core and would hide
# the wiring.
shown = {30: 0x4060c0, 40: 0xc04040, 50: 0x40a040, 60: 0xa060c0, 70: 0xd0a020}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = shown[properties.source_layer]
        properties.frame_color = shown[properties.source_layer]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()

box = view.active_cellview().cell.bbox()
pixels = int(width)
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(png, pixels, height)
