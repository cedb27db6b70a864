# ============================================================================
# gds_image.py: picture of the streamed layout
# ============================================================================
# Run as: klayout -zz -r flow/gds_image.py -rd input=GDS -rd layers=LYP -rd output=PNG
# Shows the signal routing layers M3 to M7 of the whole die; the cells'
# own layers, M1, M2 and the M8 and M9 power mesh are hidden, since they
# would cover the routing at this scale.

import re

import pya

SHOWN = re.compile(r"\bM[3-7] drawing$")
COLOURS = {"3": 0x2ca02c, "4": 0x1f77b4, "5": 0xd62728, "6": 0x9467bd, "7": 0xff7f0e}

view = pya.LayoutView()
view.load_layout(input, True)
view.load_layer_props(layers)
view.max_hier()
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    match = SHOWN.search(properties.name)
    visible = bool(match)
    shown += visible
    properties.visible = visible
    if visible:
        colour = COLOURS[properties.name[match.start() + 1]]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
if shown == 0:
    raise RuntimeError("no routing layer found in the layer properties")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(output, 1200, 860)
print(f"picture: {output} ({shown} layers shown)")
