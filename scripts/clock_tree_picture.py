# Clock tree picture

import pya

# Kinds in drawing order, with their colours: ground first, the tree on top
style = {
    "other": 0xe8e8e8,
    "register": 0xc8c8c8,
    "sram": 0x9ecae1,
    "net": 0x31a354,
    "clock_gate": 0x756bb1,
    "tree_sg13g2_buf_1": 0xfdae6b,
    "tree_sg13g2_buf_2": 0xfdae6b,
    "tree_sg13g2_buf_4": 0xfd8d3c,
    "tree_sg13g2_buf_8": 0xe6550d,
    "tree_sg13g2_buf_16": 0xa50f15,
    "dummy_load": 0x000000,
    "lockup_latch": 0x0570b0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {}

def layer(kind):
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    return layers[kind]

for kind in style:
    layer(kind)
for line in open(boxes):
    shape, kind, *values = line.split()
    x0, y0, x1, y1 = map(int, values)
    if shape == "box":
        top.shapes(layer(kind)).insert(pya.Box(x0, y0, x1, y1))
    else:
        top.shapes(layer(kind)).insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y1)], 1500))

# Tree cells are drawn larger than their outline, so that they show at the picture's scale
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, kind in enumerate(layers):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.name = kind
    colour = style.get(kind, 0x3f007d if "dlygate" in kind else 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    if kind.startswith("tree_") or kind in ("clock_gate", "dummy_load"):
        properties.width = 4
    if kind == "lockup_latch":
        properties.width = 12
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1130)

for kind in layers:
    print(f"{kind}: #{style.get(kind, 0x3f007d if 'dlygate' in kind else 0):06x}")
print(f"Picture written to {picture}")
