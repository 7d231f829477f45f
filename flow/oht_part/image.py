import os
import re

import pya

# CELL SIZES
sizes = {}
for lef in os.environ["LEF_FILES"].split():
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# PLACEMENT
text = open(os.environ["DEF_FILE"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components)
pins = re.findall(r"- (\S+) \+ NET \S+.*?\+ LAYER M5 .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                  re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1), re.S)

kinds = [
    ("block", r"^(fake|oht_)", 0x3f6fc4),
    ("flop", r"^(SDF|DFF|DHL|DLL)", 0xcc4b4b),
    ("clock gate", r"^ICG", 0xe39b14),
    ("tap", r"^TAPCELL", 0x3c3c3c),
    ("logic", r".", 0xa4a9ae),
]

# PICTURE
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = [layout.layer(number, 0) for number in range(1, len(kinds) + 1)]
outline = layout.layer(100, 0)
pin_layer = layout.layer(101, 0)
top.shapes(outline).insert(pya.DBox(*die))
for _, master, x, y, orient in placed:
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    for index, (_, pattern, _) in enumerate(kinds):
        if re.search(pattern, master):
            top.shapes(layers[index]).insert(pya.DBox(x0, y0, x0 + width, y0 + height))
            break
for _, x, y in pins:
    x0, y0 = int(x) / units, int(y) / units
    top.shapes(pin_layer).insert(pya.DBox(x0 - 0.15, y0, x0 + 0.15, y0 + 1.2))

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placement"
colors = [color for _, _, color in kinds] + [0x000000, 0x1e8c3a]
for number, color in zip(list(range(1, len(kinds) + 1)) + [100, 101], colors):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if number == 100 else 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
width = int(os.environ["IMAGE_WIDTH"])
height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(os.environ["IMAGE_FILE"], width, height)
