# ============================================================================
# unit_picture.py: small layout picture of a database, cells coloured by unit
# ============================================================================
# Run as:
#   openroad -python -exit -no_splash -threads 1 scripts/unit_picture.py DB PNG [WIDTH] [--mark PATTERN]
#
# Reads the database (it writes nothing into it) and draws, without routing:
# the die and core outlines, the RAM macros with their wrappers' instance
# names, every standard cell coloured by the unit that holds it, the signal
# pins on the die edges with the names of their buses, and a legend. WIDTH is
# the picture's width in pixels (default 900); the height follows the die.
#
# The units are the module instances at the top of the hierarchy. A cell
# belongs to the unit whose instance name begins its own hierarchical name;
# the logic beside the RAM macros (the units that hold a macro) shares one
# colour. Cells with no unit, which the clock tree, repair and port buffering
# added at the top, and the few gates of the top module itself, are grey:
# dark for cells on a clock net (the clock tree and its dummy loads), light
# for the rest. Cells whose names match --mark are drawn black over all
# others. Tap and filler cells are not drawn. The picture is drawn with KLayout's Python module.

import fnmatch
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

# ----------------------------------------------------------------------------
# Drawing settings, in um at the die's scale
# ----------------------------------------------------------------------------
TEXT_SIZE      = 1.9      # legend, pin and title text (KLayout text size)
RAM_TEXT_MAX   = 2.2      # largest instance name inside a RAM
PIN_LENGTH     = 1.8      # pin mark, outward from the die edge
PIN_WIDTH      = 0.25     # pin mark, along the edge
PIN_CLUSTER    = 5.0      # pins closer than this along an edge share a label
GAP            = 1.0
OVERSAMPLING   = 3

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Colours of the units, by instance name; lanes first, then the shared units
UNIT_COLOURS = [
    (re.compile(r"^g_lane\[0\]"), 0x4e79a7),
    (re.compile(r"^g_lane\[1\]"), 0x59a14f),
    (re.compile(r"^g_lane\[2\]"), 0xe15759),
    (re.compile(r"^g_lane\[3\]"), 0xb07aa1),
    (re.compile(r"^u_sequencer$"), 0xff9da7),
    (re.compile(r"^u_permute$"), 0xf28e2b),
    (re.compile(r"^u_reduce$"), 0xedc948),
    (re.compile(r"^u_reciprocal$"), 0x9c755f),
    (re.compile(r"^u_ingress$"), 0x17becf),
    (re.compile(r"^u_egress$"), 0x2f4b7c),
]
SPARE_COLOURS = [0x8cd17d, 0xd37295, 0x86bcb6, 0xfabfd2]
RAM_LOGIC_COLOUR = 0x6a3d9a
CLOCK_COLOUR     = 0x505050
UNITLESS_COLOUR  = 0xb8b8b8
MARK_COLOUR      = 0x000000
RAM_FILL         = 0xe4e4e4
OUTLINE          = 0x000000
CORE_OUTLINE     = 0x808080
INPUT_PIN        = 0x1f3b99
OUTPUT_PIN       = 0xc0392b
TEXT             = 0x000000
BACKGROUND       = 0xffffff


def fail(message):
    print(f"unit_picture: {message}")
    sys.exit(1)


def plain(name):
    """An odb name without the escapes of its brackets and slashes."""
    return name.replace("\\", "")


def split_path(name):
    """Hierarchical parts of an odb instance name (escaped slashes stay)."""
    return [plain(part) for part in re.split(r"(?<!\\)/", name)]


def bus_label(names):
    """'in_data[127:0], in_last' from a list of port names."""
    buses = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, [])
    parts = []
    for base in sorted(buses):
        bits = sorted(buses[base])
        if not bits:
            parts.append(base)
        elif bits == list(range(bits[0], bits[-1] + 1)):
            parts.append(f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{base}[{bits[0]}]")
        else:
            parts.append(f"{base}[{len(bits)} bits]")
    return parts


# ----------------------------------------------------------------------------
# Arguments and database
# ----------------------------------------------------------------------------
arguments = sys.argv[1:]
mark = None
if "--mark" in arguments:
    index = arguments.index("--mark")
    if index + 1 >= len(arguments):
        fail("--mark needs a pattern")
    mark = arguments[index + 1]
    del arguments[index:index + 2]
if len(arguments) not in (2, 3):
    fail("usage: unit_picture.py DB PNG [WIDTH] [--mark PATTERN]")
database_path, output_path = arguments[0:2]
try:
    width_px = int(arguments[2]) if len(arguments) == 3 else 900
except ValueError:
    fail(f"width '{arguments[2]}' is not a number of pixels")

if not os.path.isfile(database_path):
    fail(f"no database {database_path}")
database = odb.dbDatabase.create()
try:
    odb.read_db(database, database_path)
except Exception as error:
    fail(f"cannot read {database_path}: {error}")
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{database_path} has no block")
block = chip.getBlock()
units_per_um = float(block.getDbUnitsPerMicron())


def um_box(box):
    return (box.xMin() / units_per_um, box.yMin() / units_per_um,
            box.xMax() / units_per_um, box.yMax() / units_per_um)


die = um_box(block.getDieArea())
core = um_box(block.getCoreArea())
die_width = die[2] - die[0]
die_height = die[3] - die[1]

# ----------------------------------------------------------------------------
# Units: the module instances at the top of the hierarchy
# ----------------------------------------------------------------------------
top_module = block.getTopModule()
if top_module is None:
    fail("the database keeps no module hierarchy")
unit_modules = {}
for child in top_module.getChildren():
    unit_modules[plain(child.getName())] = plain(child.getMaster().getName()).split("$")[0]
if not unit_modules:
    fail("the top module has no module instances")

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.append(inst)
if not macros:
    fail("no RAM macro in the block")

# A unit that holds a macro is a RAM wrapper
ram_units = set()
for inst in macros:
    parts = split_path(inst.getName())
    if len(parts) > 1 and parts[0] in unit_modules:
        ram_units.add(parts[0])

colours = {}
spare = iter(SPARE_COLOURS)
for unit in sorted(unit_modules):
    if unit in ram_units:
        continue
    for pattern, colour in UNIT_COLOURS:
        if pattern.search(unit):
            colours[unit] = colour
            break
    else:
        try:
            colours[unit] = next(spare)
        except StopIteration:
            fail(f"no colour left for unit {unit}")


def on_clock_net(inst):
    """A cell that drives a clock net, or a dummy load on one that drives nothing."""
    connected = [iterm for iterm in inst.getITerms() if iterm.getNet() is not None]
    outputs = [iterm for iterm in connected if iterm.isOutputSignal()]
    if outputs:
        return any(iterm.getNet().getSigType() == "CLOCK" for iterm in outputs)
    return any(iterm.isInputSignal() and iterm.getNet().getSigType() == "CLOCK" for iterm in connected)


# Classes in legend order: units, RAM wrapper logic, clock tree, the rest
cells = {}
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
        continue
    parts = split_path(inst.getName())
    if mark is not None and fnmatch.fnmatchcase(inst.getName(), mark):
        kind = "marked"
    elif len(parts) > 1 and parts[0] in colours:
        kind = parts[0]
    elif len(parts) > 1 and parts[0] in ram_units:
        kind = "ram logic"
    elif on_clock_net(inst):
        kind = "clock"
    else:
        kind = "unitless"
    cells.setdefault(kind, []).append(um_box(inst.getBBox()))
    counts[kind] = counts.get(kind, 0) + 1
if not cells:
    fail("no standard cell in the block")


def unit_order(unit):
    lane = re.match(r"^g_lane\[(\d+)\]", unit)
    return (0, int(lane.group(1)), unit) if lane else (1, 0, unit)


classes = []
for unit in sorted(colours, key=unit_order):
    classes.append((unit, colours[unit], f"{unit} ({unit_modules[unit]})", counts.get(unit, 0)))
classes.append(("ram logic", RAM_LOGIC_COLOUR, "logic of the RAM wrappers", counts.get("ram logic", 0)))
classes.append(("clock", CLOCK_COLOUR, "clock tree, no unit", counts.get("clock", 0)))
classes.append(("unitless", UNITLESS_COLOUR, "no unit: hold, repair and port buffers, top-level gates", counts.get("unitless", 0)))
if mark is not None:
    if not counts.get("marked"):
        fail(f"no cell matches {mark}")
    classes.append(("marked", MARK_COLOUR, f"marked: {mark}", counts["marked"]))

# ----------------------------------------------------------------------------
# Pins: signal terminals, by die edge
# ----------------------------------------------------------------------------
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x0, y0, x1, y1 = um_box(box)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
            side = min(distances, key=distances.get)
            pins.append((side, x, y, plain(bterm.getName()), bterm.getIoType()))
if not pins:
    fail("no signal pin in the block")

# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------
# Texts use KLayout's stroke font (number 2, sans serif), which scales and
# turns with the text. At size s, capitals reach 1.2 s above the base line
# and descenders 0.15 s below it. Widths are measured once per string by
# drawing it alone.
FONT   = 2
ASCENT = 1.2
DESCENT = 0.15
INK    = ASCENT + DESCENT


class TextWidths:
    """Width of a string at size 1, from a drawing of it at 20 pixels per um."""

    SCALE = 20

    def __init__(self):
        self.widths = {}

    def __call__(self, text):
        if text not in self.widths:
            self.widths[text] = self.measure(text)
        return self.widths[text]

    def measure(self, text):
        span = 2.0 * len(text) + 4.0
        sheet = kdb.Layout()
        sheet.dbu = 0.001
        cell = sheet.create_cell("measure")
        shape = kdb.Text(text, kdb.Trans(kdb.Point(1000, 1000)))
        shape.size = 1000
        shape.font = FONT
        cell.shapes(sheet.layer(1, 0)).insert(shape)
        # an undrawn frame, so that the text lies inside the cell's bounds
        cell.shapes(sheet.layer(2, 0)).insert(kdb.Box(0, 0, round(span * 1000), 3000))
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", str(FONT))
        view.set_config("text-lazy-rendering", "false")
        index = view.create_layout(False)
        view.cellview(index).layout().assign(sheet)
        view.cellview(index).cell_name = "measure"
        view.clear_layers()
        properties = klay.LayerPropertiesNode()
        properties.source = f"1/0@{index + 1}"
        properties.fill_color = 0
        properties.frame_color = 0
        view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        width, height = round(span * self.SCALE), 3 * self.SCALE
        pixels = view.get_pixels_with_options(width, height, 0, 1, 0, kdb.DBox(0, 0, span, 3))
        inked = [x for x in range(width) if any(pixels.pixel(x, y) & 0xffffff != 0xffffff for y in range(height))]
        if not inked:
            fail(f"the text '{text}' drew nothing")
        return (inked[-1] + 1) / self.SCALE - 1.0


text_width = TextWidths()

# ----------------------------------------------------------------------------
# Layout to draw
# ----------------------------------------------------------------------------
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
numbers = {}
styles = {}


def layer(name, fill, frame=None, hollow=False, width=1):
    """A drawing layer; drawn in the order in which layers are made."""
    if name not in layers:
        numbers[name] = len(layers) + 1
        layers[name] = layout.layer(numbers[name], 0, name)
        styles[name] = (fill, fill if frame is None else frame, hollow, width)
    return layers[name]


def dbox(x0, y0, x1, y1):
    return kdb.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


def place_text(text, x, y, size, upright=False):
    """Text with its base line starting at x, y; upright texts read upwards."""
    shape = kdb.Text(text, kdb.Trans(kdb.Trans.R90 if upright else kdb.Trans.R0,
                                     kdb.Point(round(x * 1000), round(y * 1000))))
    shape.size = round(size * 1000)
    shape.font = FONT
    # the text colour comes from the view; the layer's own colour marks each
    # text's origin, which the background colour hides
    top.shapes(layer("text", BACKGROUND)).insert(shape)


def place_lines(lines, centre, inner, outward, size, upright):
    """Lines centred at CENTRE along their direction, filling a band that
    starts at INNER across it and grows in the direction OUTWARD (+1 or -1).
    Returns the band's far end."""
    pitch = INK * size + 0.3 * size
    # the next line of upright text lies to the right, of level text lower
    order = lines if (outward > 0) == upright else list(reversed(lines))
    for index, line in enumerate(order):
        near = inner + outward * index * pitch
        low, high = sorted((near, near + outward * INK * size))
        start = centre - text_width(line) * size / 2
        if upright:
            place_text(line, high - DESCENT * size, start, size, upright=True)
        else:
            place_text(line, start, low + DESCENT * size, size)
    return inner + outward * (len(lines) * pitch - 0.3 * size)


# Standard cells
for kind, colour, _, _ in classes:
    shapes = top.shapes(layer(f"cells {kind}", colour))
    for box in cells.get(kind, []):
        shapes.insert(dbox(*box))

# RAM macros, named by their wrappers: one line, or two split after the
# last dot, whichever allows the larger text
ram_layer = layer("ram", RAM_FILL, OUTLINE)
ram_masters = {}
for inst in macros:
    x0, y0, x1, y1 = um_box(inst.getBBox())
    top.shapes(ram_layer).insert(dbox(x0, y0, x1, y1))
    master = inst.getMaster().getName()
    ram_masters[master] = ram_masters.get(master, 0) + 1
    parts = split_path(inst.getName())
    name = ".".join(parts[:-1]) if len(parts) > 1 else parts[0]
    upright = (y1 - y0) > (x1 - x0)
    along, across = ((y1 - y0), (x1 - x0)) if upright else ((x1 - x0), (y1 - y0))
    options = [[name]]
    if "." in name:
        split = name.rindex(".") + 1
        options.append([name[:split], name[split:]])
    best = None
    for lines in options:
        longest = max(text_width(line) for line in lines)
        size = min(RAM_TEXT_MAX, 0.85 * along / longest, 0.8 * across / (len(lines) * (INK + 0.3) - 0.3))
        if best is None or size > best[0] + 1e-6:
            best = (size, lines)
    size, lines = best
    depth = size * (len(lines) * (INK + 0.3) - 0.3)
    if upright:
        place_lines(lines, (y0 + y1) / 2, (x0 + x1) / 2 - depth / 2, +1, size, True)
    else:
        place_lines(lines, (x0 + x1) / 2, (y0 + y1) / 2 + depth / 2, -1, size, False)

# Die and core outlines
top.shapes(layer("core", CORE_OUTLINE, hollow=True)).insert(dbox(*core))
top.shapes(layer("die", OUTLINE, hollow=True, width=2)).insert(dbox(*die))

# Pin marks
for side, x, y, name, direction in pins:
    kind = "pin output" if direction == "OUTPUT" else "pin input"
    shapes = top.shapes(layer(kind, OUTPUT_PIN if direction == "OUTPUT" else INPUT_PIN))
    half = PIN_WIDTH / 2
    if side == "W":
        shapes.insert(dbox(die[0] - PIN_LENGTH, y - half, die[0], y + half))
    elif side == "E":
        shapes.insert(dbox(die[2], y - half, die[2] + PIN_LENGTH, y + half))
    elif side == "S":
        shapes.insert(dbox(x - half, die[1] - PIN_LENGTH, x + half, die[1]))
    else:
        shapes.insert(dbox(x - half, die[3], x + half, die[3] + PIN_LENGTH))

# Pin labels: pins close together along an edge share one label, wrapped to
# the edge's length; a label that would overlap the one before it on its edge
# goes a row further out
margins = {"W": PIN_LENGTH, "E": PIN_LENGTH, "S": PIN_LENGTH, "N": PIN_LENGTH}
for side in ("W", "E", "S", "N"):
    vertical = side in "WE"
    on_side = sorted((pin for pin in pins if pin[0] == side), key=lambda pin: pin[2] if vertical else pin[1])
    if not on_side:
        continue
    clusters = [[on_side[0]]]
    for pin in on_side[1:]:
        gap = (pin[2] - clusters[-1][-1][2]) if vertical else (pin[1] - clusters[-1][-1][1])
        if gap > PIN_CLUSTER:
            clusters.append([pin])
        else:
            clusters[-1].append(pin)
    edge_low, edge_high = (die[1], die[3]) if vertical else (die[0], die[2])
    outward = -1 if side in "WS" else +1
    edge_at = {"W": die[0], "E": die[2], "S": die[1], "N": die[3]}[side]
    rows = []              # per row: end of its last label along the edge, start and far end of its band
    for cluster in clusters:
        positions = [pin[2] if vertical else pin[1] for pin in cluster]
        words = bus_label([pin[3] for pin in cluster])
        lines = [words[0]]
        for word in words[1:]:
            candidate = f"{lines[-1]}, {word}"
            if text_width(candidate) * TEXT_SIZE > 0.9 * (edge_high - edge_low):
                lines[-1] += ","
                lines.append(word)
            else:
                lines[-1] = candidate
        length = max(text_width(line) for line in lines) * TEXT_SIZE
        centre = (min(positions) + max(positions)) / 2
        low = min(max(centre - length / 2, edge_low), edge_high - length)
        row = 0
        while row < len(rows) and rows[row][0] > low - GAP:
            row += 1
        if row == len(rows):
            start = PIN_LENGTH + GAP if row == 0 else rows[-1][2] + GAP
            rows.append([0.0, start, start])
        rows[row][0] = low + length
        inner = edge_at + outward * rows[row][1]
        far = place_lines(lines, low + length / 2, inner, outward, TEXT_SIZE, vertical)
        rows[row][2] = max(rows[row][2], abs(far - edge_at))
        margins[side] = max(margins[side], rows[row][2])
        # a later row starts beyond the farthest band of this one
        for later in range(row + 1, len(rows)):
            rows[later][1] = max(rows[later][1], rows[row][2] + GAP)

# Title above the die
title_base = die[3] + margins["N"] + GAP + DESCENT * TEXT_SIZE
title = (f"{block.getName()}, die {die_width:.1f} x {die_height:.1f} um: {sum(counts.values()):,} standard cells "
         f"by unit, {len(macros)} RAM macros, {len(pins)} signal pins")
place_text(title, die[0], title_base, TEXT_SIZE)
picture_top = title_base + ASCENT * TEXT_SIZE + GAP

# Legend below the die, in two columns
legend = [(f"cells {kind}", colour, f"{label}: {count:,}") for kind, colour, label, count in classes]
legend.append(("ram", RAM_FILL, "RAM macro, named by its wrapper"))
for master, count in sorted(ram_masters.items()):
    legend.append((None, None, f"{count} x {master}"))
legend.append(("pin input", INPUT_PIN, "input pin"))
legend.append(("pin output", OUTPUT_PIN, "output pin"))
left = die[0] - margins["W"]
right = die[2] + margins["E"]
legend_top = die[1] - margins["S"] - GAP
pitch = (INK + 0.5) * TEXT_SIZE
legend_rows = (len(legend) + 1) // 2
column_width = (right - left) / 2
for index, (name, colour, label) in enumerate(legend):
    column, row = divmod(index, legend_rows)
    x = left + column * column_width
    y = legend_top - (row + 1) * pitch
    if name is not None:
        top.shapes(layer(name, colour)).insert(dbox(x, y, x + INK * TEXT_SIZE, y + INK * TEXT_SIZE))
    # entries without a swatch list the RAM masters, indented
    indent = 2 * (INK * TEXT_SIZE + GAP) if name is None else INK * TEXT_SIZE + GAP
    place_text(label, x + indent, y + DESCENT * TEXT_SIZE, TEXT_SIZE)
    if text_width(label) * TEXT_SIZE + indent > column_width:
        fail(f"legend entry '{label}' is wider than its column")
picture_bottom = legend_top - legend_rows * pitch - GAP

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------
view = klay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
view.set_config("background-color", f"#{BACKGROUND:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", str(FONT))
view.set_config("text-lazy-rendering", "false")
view.set_config("text-color", f"#{TEXT:06x}")
view.clear_layers()
for name in layers:
    fill, frame, hollow, width = styles[name]
    properties = klay.LayerPropertiesNode()
    properties.source = f"{numbers[name]}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

target = kdb.DBox(left - GAP, picture_bottom, right + GAP, picture_top)
height_px = round(width_px * target.height() / target.width())
view.save_image_with_options(output_path, width_px, height_px, 0, OVERSAMPLING, 0, target, False)

print(f"picture: {output_path} ({width_px} x {height_px} px)")
for kind, _, label, count in classes:
    print(f"  {label:48s} {count:7,d} cells")
print(f"  RAM macros {len(macros)}, signal pins {len(pins)}")
