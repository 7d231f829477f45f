import os

import pya

# The top's own wires from its GDS, with the hardened partitions drawn as
# frames: their contents would hide the channels.
layers = [
    (20, "M2", 0x9a9a9a),
    (30, "M3", 0x6a9fd8),
    (40, "M4", 0x58b05c),
    (50, "M5", 0xd8a23a),
    (60, "M6", 0xc8508a),
    (70, "M7", 0x7b4fc4),
]

view = pya.LayoutView()
index = view.load_layout(os.environ["GDS_FILE"], True)
view.active_cellview().cell_name = os.environ["TOP_CELL"]
view.clear_layers()
view.set_config("default-add-other-layers", "false")
for number, _, color in layers:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1} #..0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.frame_color = color
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-color", "#000000")
view.max_hier_levels = 1
box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(2, 2))
view.update_content()
width = int(os.environ["IMAGE_WIDTH"])
view.save_image(os.environ["IMAGE_FILE"], width, int(width * (box.height() + 4) / (box.width() + 4)))
