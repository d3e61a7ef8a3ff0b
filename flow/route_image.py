import pya

LAYERS = [
    ("met1", 68, 20, 0x3060ff),
    ("met2", 69, 20, 0xff4040),
    ("met3", 70, 20, 0x20a020),
    ("met4", 71, 20, 0xe0a000),
    ("met5", 72, 20, 0x808080),
]

layout = pya.Layout()
layout.read(gds)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# WIRING LAYERS
# Only the routing metals are drawn, each half transparent, so the wiring density shows.
for name, layer, datatype, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, 800, 500)
