"""Draw the routed layout as a small PNG, without fill and the M8 and M9 mesh."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds = sys.argv[1]
png = sys.argv[2]
layer_props = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp")

# LAYERS SHOWN
# Only the upper signal metals and the outlines. The supply mesh on M8 and M9 covers
# the whole block, and the cells' own layers hide the routes.
SHOWN = {
    (40, 0): 0x3060ff,
    (50, 0): 0xff4040,
    (60, 0): 0x30c030,
    (70, 0): 0xe0c000,
    (235, 5): 0xffffff,
}

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_props)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in SHOWN
    if key in SHOWN:
        props.fill_color = SHOWN[key]
        props.frame_color = SHOWN[key]
        props.dither_pattern = 1
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png, 900, 450)
if not os.path.exists(png):
    sys.exit(f"no picture written to {png}")
