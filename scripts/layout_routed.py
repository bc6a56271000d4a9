# ----------------------------------------------------------------------------
# layout_routed.py : routed layout picture from a level's GDS
# ----------------------------------------------------------------------------

import pya

# IHP SG13G2 GDS layers drawn, bottom first, with their colours. The
# TopMetal supply straps would hide the signal wiring and are left out.
LAYERS = [
    ("Metal1",    8,   0x4070d0),
    ("Metal2",    10,  0xd04040),
    ("Metal3",    30,  0x40a040),
    ("Metal4",    50,  0xc09020),
    ("Metal5",    67,  0x9040c0),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, number, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(int(width) * box.height() / box.width()) + 10
view.save_image(png, int(width), height)
