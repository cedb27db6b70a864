# ============================================================================
# layout_image.py: placement picture from a cell list, by unit
# ============================================================================
# Run as: klayout -zz -r flow/layout_image.py -rd input=CELLS -rd output=PNG
# Each input line is "class x0 y0 x1 y1" in um; the first line is the die.

import pya

COLOURS = {
    "die":   0x404040,
    "ram":   0x808080,
    "lane0": 0x3b7dd8,
    "lane1": 0x2ca02c,
    "lane2": 0xd62728,
    "lane3": 0x9467bd,
    "other": 0xff9f1c,
    "tap":   0x202020,
    "pin":   0xffffff,
    "region": 0xffffff,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("aoraki_lu")
layers = {}
for number, name in enumerate(COLOURS):
    layers[name] = layout.layer(number + 1, 0, name)

with open(input, encoding="ascii") as stream:
    for line in stream:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "aoraki_lu"
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

for name, colour in COLOURS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(name) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = {"die": 1, "ram": 5, "region": 1}.get(name, 0)
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(output, 1600, 1150)
