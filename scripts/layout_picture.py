# Picture of a routed layout from its GDS
#
# klayout -n sg13g2 -zz -r scripts/layout_picture.py -rd gds=FILE -rd picture=FILE.png
#   [-rd layers="8/0 10/0 ..."] [-rd size=1600] [-rd window="X1 Y1 X2 Y2"]
#
# Draws the layers listed (by default Metal2 to TopMetal2 and the pads' passivation openings) with
# the kit's layer colours, over the whole top cell or the window given in um, on a white ground. It stops with an error when
# the GDS or the kit's layer properties are missing, when a layer given with -rd layers is missing,
# or when the GDS has none of the default layers.

import os
import sys

import pya


def fail(message):
    print(f"layout_picture: {message}")
    sys.exit(1)


gds = globals().get("gds")
picture = globals().get("picture")
if not gds or not picture:
    fail("give -rd gds=FILE -rd picture=FILE")
if not os.path.isfile(gds):
    fail(f"no GDS {gds}")
properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                          "tech", "sg13g2.lyp")
if not os.path.isfile(properties):
    fail(f"no layer properties {properties}")

# Metal2 10, Metal3 30, Metal4 50, Metal5 67, TopMetal1 126, TopMetal2 134, Passiv 9
given = globals().get("layers")
wanted = given or "10/0 30/0 50/0 67/0 126/0 134/0 9/0"
size = int(globals().get("size") or 1600)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.max_hier()
view.load_layer_props(properties)
layout = view.cellview(index).layout()
present = {f"{info.layer}/{info.datatype}" for info in layout.layer_infos()}
missing = [layer for layer in wanted.split() if layer not in present]
if given and missing:
    fail(f"layers {' '.join(missing)} are not in {gds}")
# Of the default layers, draw those that the level has (a partition ends on TopMetal1)
wanted = " ".join(layer for layer in wanted.split() if layer in present)
if not wanted:
    fail(f"none of the layers is in {gds}")

# Show the wanted layers alone, filled solid, so that a picture of a few hundred pixels shows the
# routing's density rather than the stipple
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    source = f"{node.source_layer}/{node.source_datatype}"
    visible = source in wanted.split()
    node.visible = visible
    if visible:
        node.dither_pattern = 0
        shown += 1
    iterator.next()
if shown == 0:
    fail("no layer of the kit's properties was shown")

window = globals().get("window")
if window:
    try:
        left, bottom, right, top = (float(value) for value in window.split())
    except ValueError:
        fail(f"cannot read the window '{window}'")
    if right <= left or top <= bottom:
        fail(f"the window '{window}' is empty")
    view.zoom_box(pya.DBox(left, bottom, right, top))
else:
    view.zoom_fit()
view.save_image(picture, size, size)
print(f"layout_picture: {picture} from {gds}, {shown} layers")
