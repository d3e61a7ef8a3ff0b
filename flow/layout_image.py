import pya

COLOURS = {
    "die": 0x000000,
    "macro": 0x808080,
    "blockage": 0xff00ff,
    "configuration": 0x1f77b4,
    "clocks": 0x000000,
    "tone0": 0xff7f0e,
    "tone1": 0xffbb78,
    "tone2": 0x8c564b,
    "noise": 0x2ca02c,
    "biquad": 0xd62728,
    "modulator": 0x9467bd,
    "linearizer": 0x17becf,
    "channel": 0xbcbd22,
    "other": 0xc7c7c7,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("jig_top")
layers = {}
for index, name in enumerate(COLOURS):
    layers[name] = layout.layer(index + 1, 0, name)

with open(boxes) as source:
    for line in source:
        name, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if name in ("die", "blockage"):
            top.shapes(layers[name]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                       pya.DPoint(box.right, box.bottom), box.p1], 2.0))
        else:
            top.shapes(layers[name]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

for index, (name, colour) in enumerate(COLOURS.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, 1600, 1000)
