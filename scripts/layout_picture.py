# ----------------------------------------------------------------------------
# layout_picture.py : placement picture from layout_boxes.tcl output
# ----------------------------------------------------------------------------

import os
import tempfile

import pya

# Drawing order and colour by kind
STYLE = [
    ("die",        0x000000, 1),
    ("tile",       0x909090, 1),
    ("sram",       0xc08000, 5),
    ("blockage",   0xe0b040, 1),
    ("logic",      0x3060c0, 0),
    ("inverter",   0x3060c0, 0),
    ("tie",        0x3060c0, 0),
    ("flop",       0x20a040, 0),
    ("scan_flop",  0x20a040, 0),
    ("latch",      0x20a040, 0),
    ("clock_gate", 0xd02020, 0),
    ("buffer",     0xa030c0, 0),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0) for index, (kind, _, _) in enumerate(STYLE, 1)}

with open(boxes) as lines:
    for line in lines:
        kind, x0, y0, x1, y1 = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

# The view reads a layout from a file, so the boxes pass through a scratch GDS.
picture = os.path.join(tempfile.mkdtemp(), "placed.gds")
layout.write(picture)

view = pya.LayoutView()
view.load_layout(picture, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
styles = {number: (colour, pattern) for number, (_, colour, pattern) in enumerate(STYLE, 1)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    colour, pattern = styles[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
die = top.bbox()
height = int(int(width) * die.height() / die.width()) + 10
view.save_image(png, int(width), height)
