# Picture of what a change did to a layout
#
# klayout -zz -r scripts/layout_change_picture.py -rd before=FILE.gds -rd after=FILE.gds
#   -rd picture=FILE.png -rd window="X1 Y1 X2 Y2" [-rd layers="8/0 10/0 ..."] [-rd size=1000]
#
# Draws the after layout's shapes of the listed layers (by default Metal1 to Metal4) inside the
# window, given in um, in grey, and in red every shape that differs from the before layout (an XOR
# per layer). It stops with an error when a GDS is missing, the window is unreadable or empty, or a
# layer is in neither layout.

import os
import sys

import pya


def fail(message):
    print(f"layout_change_picture: {message}")
    sys.exit(1)


# Read the arguments
before = globals().get("before")
after = globals().get("after")
picture = globals().get("picture")
window = globals().get("window")
if not before or not after or not picture or not window:
    fail("give -rd before=FILE -rd after=FILE -rd picture=FILE -rd window=\"X1 Y1 X2 Y2\"")
for path in (before, after):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
try:
    left, bottom, right, top = (float(value) for value in window.split())
except ValueError:
    fail(f"cannot read the window '{window}'")
if right <= left or top <= bottom:
    fail(f"the window '{window}' is empty")
layers = (globals().get("layers") or "8/0 10/0 30/0 50/0").split()
size = int(globals().get("size") or 1000)


# Flatten one layer of a layout inside the window
def shapes(path, layer):
    layout = pya.Layout()
    layout.read(path)
    number, datatype = (int(value) for value in layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        return None, layout.dbu
    box = pya.DBox(left, bottom, right, top).to_itype(layout.dbu)
    region = pya.Region(layout.top_cell().begin_shapes_rec_touching(index, box))
    return region & pya.Region(box), layout.dbu


# Collect the after layout and the changes on two layers of a new layout
result = pya.Layout()
result.dbu = 0.001
cell = result.create_cell("change")
plain = result.layer(1, 0)
changed = result.layer(2, 0)
count = 0
for layer in layers:
    old, old_dbu = shapes(before, layer)
    new, new_dbu = shapes(after, layer)
    if old is None and new is None:
        fail(f"layer {layer} is in neither layout")
    if old_dbu != result.dbu or new_dbu != result.dbu:
        fail(f"a layout's database unit is not {result.dbu} um")
    old = old or pya.Region()
    new = new or pya.Region()
    difference = old ^ new
    count += difference.count()
    cell.shapes(plain).insert(new)
    cell.shapes(changed).insert(difference)
    print(f"layout_change_picture: layer {layer}: {new.count()} shapes, {difference.count()} changed")

# Draw them, the changes on top
view = pya.LayoutView()
view.show_layout(result, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for source, colour in (("1/0", 0xb0b0b0), ("2/0", 0xd62728)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(left, bottom, right, top))
view.save_image(picture, size, int(size * (top - bottom) / (right - left)))
print(f"layout_change_picture: {picture}, {count} changed shapes")
