# ============================================================================
# ir_map.py: static IR drop map of both rails from a sign-off run
# ============================================================================
# Run as:
#   klayout -zz -r scripts/ir_map.py -rd signoff=build/signoff/aoraki_lu \
#     -rd lef=$FLOW_HOME/platforms/asap7/lef -rd output=runs/ir_map.png
#
# Reads the sign-off run's ir/VDD.voltage.csv and ir/VSS.voltage.csv (the
# voltage at every supply pin), ir/VDD.log for the supply, and
# power/instances.tsv for each instance's cell. Macros are the cells with a
# LEF file of their own in the lef folder; their outline comes from its SIZE,
# centred on the point where the solver reports the macro. Draws VDD left
# and VSS right, each tile of 2 um coloured by the worst drop in it, on a
# scale up to the limit (3% of the supply), and prints the worst drop of each
# rail and of each RAM.

import csv
import os
import re
import sys

import pya

TILE_UM = 2.0
LIMIT_PCT = 3.0
GAP_UM = 12.0
# Ten steps from green to red up to the limit; magenta above it
SCALE = [0x1a9850, 0x66bd63, 0xa6d96a, 0xd9ef8b, 0xffffbf,
         0xfee08b, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]
OVER = 0xff00ff


def fail(message):
    print(f"ir_map: {message}")
    sys.exit(1)


for name in ("signoff", "lef", "output"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
ir_dir = os.path.join(signoff, "ir")

# Supply of the corner, from the solver's report
supply = None
with open(os.path.join(ir_dir, "VDD.log"), encoding="utf-8") as stream:
    for line in stream:
        match = re.match(r"Supply voltage\s*:\s*(\S+) V", line)
        if match:
            supply = float(match.group(1))
if supply is None:
    fail(f"no supply voltage in {ir_dir}/VDD.log")
limit_mv = supply * LIMIT_PCT * 10.0

# Cell of each instance, and the macros among them
cells = {}
with open(os.path.join(signoff, "power", "instances.tsv"), encoding="utf-8") as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        cells[row["instance"]] = row["cell"]
sizes = {}
for cell in set(cells.values()):
    path = os.path.join(lef, cell + ".lef")
    if not os.path.exists(path):
        continue
    with open(path, encoding="utf-8") as stream:
        match = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", stream.read())
    if not match:
        fail(f"no SIZE in {path}")
    sizes[cell] = (float(match.group(1)), float(match.group(2)))
if not sizes:
    fail(f"no macro of power/instances.tsv has a LEF file in {lef}")


def ram_label(instance):
    match = re.search(r"bank\[(\d+)\]\.u_(panel|column)", instance)
    if match:
        return ("P" if match.group(2) == "panel" else "C") + match.group(1)
    return instance


def read_rail(net):
    """Worst drop per tile and per macro, and the worst pin, in mV."""
    tiles = {}
    macros = {}
    worst = None
    path = os.path.join(ir_dir, net + ".voltage.csv")
    with open(path, encoding="utf-8") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = (supply - volts if net == "VDD" else volts) * 1e3
            x = float(row["X location"])
            y = float(row["Y location"])
            key = (int(x // TILE_UM), int(y // TILE_UM))
            tiles[key] = max(tiles.get(key, 0.0), drop)
            instance = row["Instance"].replace("\\", "")
            if cells.get(instance) in sizes:
                macros[instance] = (drop, x, y, cells[instance])
            if worst is None or drop > worst[0]:
                worst = (drop, instance, x, y)
    if worst is None:
        fail(f"{path} has no pins")
    return tiles, macros, worst


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
layers = [layout.layer(number + 1, 0) for number in range(len(SCALE) + 1)]
outline = layout.layer(20, 0)
labels = layout.layer(21, 0)


def um(value):
    return round(value * 1000)


def colour_index(drop):
    if drop > limit_mv:
        return len(SCALE)
    return min(len(SCALE) - 1, int(drop / limit_mv * len(SCALE)))


def text(string, x, y, size):
    top.shapes(labels).insert(pya.Text(string, pya.Trans(um(x), um(y)), um(size), -1))


x_offset = 0.0
width = None
for net in ("VDD", "VSS"):
    tiles, macros, worst = read_rail(net)
    if width is None:
        width = (max(key[0] for key in tiles) + 1) * TILE_UM
        height = (max(key[1] for key in tiles) + 1) * TILE_UM
    for (ix, iy), drop in tiles.items():
        x0 = x_offset + ix * TILE_UM
        y0 = iy * TILE_UM
        top.shapes(layers[colour_index(drop)]).insert(pya.Box(um(x0), um(y0), um(x0 + TILE_UM), um(y0 + TILE_UM)))
    top.shapes(outline).insert(pya.Box(um(x_offset), 0, um(x_offset + width), um(height)))
    print(f"ir_map: {net} worst {worst[0]:.1f} mV ({worst[0] / supply / 10:.2f}% of {supply:.2f} V) "
          f"at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f}); limit {limit_mv:.1f} mV")
    for instance in sorted(macros, key=ram_label):
        drop, x, y, cell = macros[instance]
        w, h = sizes[cell]
        box = pya.Box(um(x_offset + x - w / 2), um(y - h / 2), um(x_offset + x + w / 2), um(y + h / 2))
        top.shapes(layers[colour_index(drop)]).insert(box)
        top.shapes(outline).insert(box)
        text(ram_label(instance), x_offset + x - w / 2 + 0.5, y + 1.5, 3.0)
        text(f"{drop:.1f}", x_offset + x - w / 2 + 0.5, y - 3.0, 3.0)
        print(f"ir_map: {net} {ram_label(instance)} {cell} {drop:.1f} mV ({drop / supply / 10:.2f}%)")
    text(f"{net}: worst {worst[0]:.1f} mV ({worst[0] / supply / 10:.2f}%)", x_offset, height + 3.0, 5.0)
    x_offset += width + GAP_UM

# Scale below the maps
step = width / (len(SCALE) + 1)
for index in range(len(SCALE) + 1):
    x0 = index * step
    top.shapes(layers[index]).insert(pya.Box(um(x0), um(-10.0), um(x0 + step), um(-6.0)))
    if index < len(SCALE):
        text(f"{limit_mv * index / len(SCALE):.1f}", x0, -13.0, 2.5)
text(f"> {limit_mv:.1f} mV (3%)", len(SCALE) * step, -13.0, 2.5)

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "ir_map"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "2.5")
view.clear_layers()
for number, colour in enumerate(SCALE + [OVER]):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for number, colour in ((20, 0x000000), (21, 0x000000)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(output, 1800, 800)
print(f"ir_map: written {output}")
