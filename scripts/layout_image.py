import sys

import klayout.db as db
import klayout.lay as lay

gds, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
layers = int(sys.argv[4]) if len(sys.argv) > 4 else 9   # the lowest metals drawn

# Metal layers of the kit's GDS map (layer, datatype) with their colours.
METALS = [
    ((19, 0), 0x4060ff),  # M1
    ((20, 0), 0xff4040),  # M2
    ((30, 0), 0x40c040),  # M3
    ((40, 0), 0xe0a000),  # M4
    ((50, 0), 0x00c0c0),  # M5
    ((60, 0), 0xc040c0),  # M6
    ((70, 0), 0xa0a0a0),  # M7
    ((80, 0), 0x808040),  # M8
    ((90, 0), 0x406080),  # M9
]

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds)
view.clear_layers()
for (layer, datatype), colour in METALS[:layers]:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
boundary = lay.LayerPropertiesNode()
boundary.source = "235/5@1"
boundary.frame_color = 0xffffff
boundary.dither_pattern = 1
view.insert_layer(view.end_layers(), boundary)
view.max_hier()
view.zoom_fit()

# IMAGE
box = view.cellview(index).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
