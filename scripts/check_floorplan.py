# ============================================================================
# check_floorplan.py: floorplan, scan and layer checks of a database
# ============================================================================

import argparse
import decimal
import os
import re
import sys

# odb exists only inside OpenROAD:
#   openroad -python -exit -no_splash scripts/check_floorplan.py DB SETTINGS... [--pin-file FILE]
#   openroad -python -exit -no_splash scripts/check_floorplan.py DB --write-bad KIND OUT.odb
import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTIL_TARGET       = 0.56
UTIL_TOLERANCE    = 0.02    # absolute, 54% to 58%
ASPECT_TARGET     = 1.4
ASPECT_TOLERANCE  = 0.01    # relative
HALO              = 2.0     # um
FLUSH_TOLERANCE   = 0.1     # um, macro placement snaps to the track grid
PIN_TOLERANCE     = 0.01    # um from the die edge
SCAN_CHAINS       = 8
SLVT_LIMIT        = 0.35
SIGNAL_TOP_LAYER  = "M7"
SIGNAL_LOW_LAYERS = ("M1", "M2")
SUPPLY_LAYERS     = ("M8", "M9")
PIN_FILE          = "flow/pins.tsv"

PANEL_MASTER  = "fakeram_256x128"
COLUMN_MASTER = "fakeregfile_64x64"
BANKS         = 4

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL",
                  "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                  "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}

results = []


def report(name, figure, passed):
    verdict = {True: "PASS", False: "FAIL", None: "INFO"}[passed]
    if passed is not None:
        results.append(passed)
    print(f"{name:<14} {figure:<84} {verdict}", flush=True)


def run(name, check, *args):
    try:
        figure, passed = check(*args)
    except Exception as error:
        figure, passed = f"cannot check: {error}", False
    report(name, figure, passed)


# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------

def um(value):
    return value / UNITS


def is_logic_cell(inst):
    master = inst.getMaster()
    if master.isBlock():
        return False
    if master.getType() in PHYSICAL_TYPES:
        return False
    return not master.getName().startswith(("DECAP", "FILLER", "TAPCELL"))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def find_macros(block):
    macros = {PANEL_MASTER: {}, COLUMN_MASTER: {}}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master not in macros:
            continue
        match = re.search(r"bank\W*(\d+)", inst.getName())
        if not match:
            raise RuntimeError(f"no bank index in {inst.getName()}")
        bank = int(match.group(1))
        if bank in macros[master]:
            raise RuntimeError(f"two {master} in bank {bank}")
        macros[master][bank] = inst
    for master, banks in macros.items():
        missing = sorted(set(range(BANKS)) - set(banks))
        if missing:
            raise RuntimeError(f"no {master} in bank {missing}")
    return macros


# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

# Every standard cell counts except taps, fillers, end caps and decaps, so
# the target applies to the database right after scan stitching. Repair and
# the clock tree add area later.
def check_utilization(block, informative):
    core = box_um(block.getCoreArea())
    halos = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = box_um(inst.getBBox())
            halos.append((max(x0 - HALO, core[0]), max(y0 - HALO, core[1]),
                          min(x1 + HALO, core[2]), min(y1 + HALO, core[3])))
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(halos)
    cells = [inst for inst in block.getInsts() if is_logic_cell(inst)]
    area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in cells)
    utilization = area / free
    passed = abs(utilization - UTIL_TARGET) <= UTIL_TOLERANCE
    figure = (f"{100 * utilization:.1f}% ({area:.0f} of {free:.0f} um2, "
              f"target {100 * UTIL_TARGET:.0f} +/- {100 * UTIL_TOLERANCE:.0f}%)")
    if informative:
        return figure + ", final after the clock tree and repair, reported only (judged on 3_place.odb)", None
    return figure, passed


def check_aspect(block):
    die = box_um(block.getDieArea())
    core = box_um(block.getCoreArea())
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    core_ratio = (core[2] - core[0]) / (core[3] - core[1])
    passed = abs(ratio / ASPECT_TARGET - 1) <= ASPECT_TOLERANCE
    figure = (f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {ratio:.3f}:1 "
              f"(core {core_ratio:.3f}:1, target {ASPECT_TARGET}:1 +/- {100 * ASPECT_TOLERANCE:.0f}%)")
    return figure, passed


def check_orientation(block):
    macros = find_macros(block)
    wrong = []
    for master, wanted in ((PANEL_MASTER, "R0"), (COLUMN_MASTER, "MY")):
        for bank, inst in sorted(macros[master].items()):
            if inst.getOrient() != wanted:
                wrong.append(f"{'P' if master == PANEL_MASTER else 'C'}{bank} {inst.getOrient()}")
    figure = "panel RAMs R0 (pins west), column RAMs MY (pins east)"
    if wrong:
        figure = "wrong: " + ", ".join(wrong)
    return figure, not wrong


def check_flush(block):
    macros = find_macros(block)
    core = box_um(block.getCoreArea())
    gaps = []
    for bank, inst in macros[PANEL_MASTER].items():
        gaps.append((f"P{bank} north", core[3] - box_um(inst.getBBox())[3]))
    for bank, inst in macros[COLUMN_MASTER].items():
        gaps.append((f"C{bank} south", box_um(inst.getBBox())[1] - core[1]))
    gaps.append(("C0 west", box_um(macros[COLUMN_MASTER][0].getBBox())[0] - core[0]))
    gaps.append(("P3 east", core[2] - box_um(macros[PANEL_MASTER][BANKS - 1].getBBox())[2]))
    worst = max(gaps, key=lambda gap: abs(gap[1]))
    off = [f"{name} {gap:+.3f}" for name, gap in gaps if abs(gap) > FLUSH_TOLERANCE]
    figure = f"largest gap {worst[0]} {worst[1]:+.3f} um (tolerance {FLUSH_TOLERANCE} um)"
    if off:
        figure = "not flush: " + ", ".join(off)
    return figure, not off


def check_keepouts(block):
    macros = [box_um(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 2 * BANKS:
        raise RuntimeError(f"{len(macros)} macros, {2 * BANKS} expected")
    keepouts = [(x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO) for x0, y0, x1, y1 in macros]
    inside = []
    unplaced = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        x0, y0, x1, y1 = box_um(inst.getBBox())
        for k in keepouts:
            if x0 < k[2] and k[0] < x1 and y0 < k[3] and k[1] < y1:
                inside.append(inst.getName())
                break
    if unplaced:
        return f"{unplaced} standard cells not placed", False
    figure = f"{len(inside)} standard cells within {HALO} um of a macro"
    if inside:
        figure += f", first {inside[0]}"
    return figure, not inside


def port_side(name):
    if name.startswith("in_"):
        return "west"
    if name.startswith(("out_", "status_")):
        return "east"
    if name in ("clk", "rst_n", "scan_en") or name.startswith(("scan_in[", "scan_out[")):
        return "south"
    return None


def check_pins(block):
    die = box_um(block.getDieArea())
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = port_side(name)
        if wanted is None:
            wrong.append(f"{name} unknown port")
            continue
        boxes = [box_um(box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes or any(pin.getPlacementStatus() == "NONE" for pin in bterm.getBPins()):
            wrong.append(f"{name} not placed")
            continue
        x0, y0, x1, y1 = boxes[0]
        distance = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        side = min(distance, key=distance.get)
        if side != wanted or distance[side] > PIN_TOLERANCE:
            wrong.append(f"{name} {side}")
        count += 1
    figure = f"{count} ports on their edges"
    if wrong:
        figure = f"{len(wrong)} wrong: " + ", ".join(wrong[:6])
    return figure, not wrong


# ----------------------------------------------------------------------------
# Fixed pins
# ----------------------------------------------------------------------------

PIN_COLUMNS = ("port", "layer", "edge", "x", "y", "width", "height")


def read_pin_file(path):
    """Layer, edge, centre and size in database units of each port."""
    pins = {}
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    if not lines or tuple(lines[0].split("\t")) != PIN_COLUMNS:
        raise RuntimeError(f"{path} has no header row {' '.join(PIN_COLUMNS)}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(PIN_COLUMNS):
            raise RuntimeError(f"{path}: unreadable line '{line}'")
        port, layer, edge = fields[:3]
        figures = []
        for field in fields[3:]:
            value = decimal.Decimal(field) * UNITS
            if value != value.to_integral_value():
                raise RuntimeError(f"{path}: {port} {field} is off the database grid")
            figures.append(int(value))
        if port in pins:
            raise RuntimeError(f"{path}: {port} twice")
        pins[port] = (layer, edge, *figures)
    if not pins:
        raise RuntimeError(f"{path} names no pins")
    return pins


def pin_edge(box, die):
    touches = {"south": box.yMin() == die.yMin(), "west": box.xMin() == die.xMin(),
               "north": box.yMax() == die.yMax(), "east": box.xMax() == die.xMax()}
    edges = [edge for edge, touching in touches.items() if touching]
    return edges[0] if len(edges) == 1 else "none"


def describe(layer, edge, x, y, width, height):
    return f"{layer} {edge} at {um(x):.3f} {um(y):.3f} ({um(width):.3f} x {um(height):.3f})"


def check_pin_file(block, path):
    wanted = read_pin_file(path)
    die = block.getDieArea()
    wrong = []
    seen = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        seen.add(name)
        if name not in wanted:
            wrong.append(f"{name} not in the file")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            wrong.append(f"{name} has {len(boxes)} shapes")
            continue

        # Centres doubled, so that a half-unit centre compares exactly
        box = boxes[0]
        layer, edge, x, y, width, height = wanted[name]
        found = (box.getTechLayer().getName(), pin_edge(box, die), box.xMin() + box.xMax(),
                 box.yMin() + box.yMax(), box.xMax() - box.xMin(), box.yMax() - box.yMin())
        if found != (layer, edge, 2 * x, 2 * y, width, height):
            wrong.append(f"{name} {describe(found[0], found[1], found[2] / 2, found[3] / 2, *found[4:])}, "
                         f"file {describe(*wanted[name])}")
    wrong += [f"{name} missing" for name in sorted(set(wanted) - seen)]
    figure = f"{len(seen)} signal pins as in {path} (layer, edge, centre, size)"
    if wrong:
        figure = f"{len(wrong)} of {len(set(wanted) | seen)} differ from {path}: " + "; ".join(wrong[:2])
    return figure, not wrong


def write_bad(database, block, kind, path):
    """One pin moved three tracks along its edge, or the clock pin two layers up."""
    bterm = block.findBTerm("in_valid" if kind == "moved" else "clk")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    bounds = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
    status = bpin.getPlacementStatus()
    if kind == "moved":
        step = 3 * layer.getPitch()
        axis = 1 if layer.getDirection() == "HORIZONTAL" else 0
        bounds[axis] += step
        bounds[axis + 2] += step
    else:
        layer = database.getTech().findRoutingLayer(layer.getRoutingLevel() + 2)
    odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, *bounds)
    bpin.setPlacementStatus(status)
    odb.write_db(database, path)
    print(f"check_floorplan: bad input {kind}: {bterm.getName()} on {layer.getName()} at "
          f"{' '.join(f'{um(value):.3f}' for value in bounds)}, written to {path}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def scan_sinks(net):
    """SI pins and scan_out ports reached from a net through repeaters."""
    sinks, inversions, todo, seen = [], {}, [(net, 0)], set()
    while todo:
        net, inverted = todo.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                sinks.append(("port", bterm.getName(), inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().getName().startswith("SDF") and pin == "SI":
                sinks.append(("flop", inst, inverted))
            elif is_repeater(inst):
                flip = inst.getMaster().getName().startswith("INV")
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet():
                        todo.append((out.getNet(), inverted ^ flip))
    return sinks


def scan_enable_nets(block):
    """scan_en and every net that buffers it."""
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        raise RuntimeError("no scan_en port or net")
    nets, todo = set(), [port.getNet()]
    while todo:
        net = todo.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    todo.append(output)
    return nets


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    if plain:
        return f"{len(plain)} flip-flops without scan, first {plain[0].getName()}", False
    if not flops:
        return "no scan flip-flops", False
    enable_nets = scan_enable_nets(block)
    bad_enable = [f for f in flops if not f.findITerm("SE").getNet()
                  or f.findITerm("SE").getNet().getName() not in enable_nets]
    if bad_enable:
        return f"{len(bad_enable)} SE pins not on scan_en, first {bad_enable[0].getName()}", False

    lengths, chained = [], set()
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            return f"scan_in[{chain}] missing or unconnected", False
        net, length = port.getNet(), 0
        while True:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                return f"chain {chain} breaks after {length} flops ({len(sinks)} scan loads)", False
            kind, target, _ = sinks[0]
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    return f"chain {chain} ends on {target}", False
                break
            if target.getName() in chained:
                return f"chain {chain} loops at {target.getName()}", False
            chained.add(target.getName())
            length += 1
            net = target.findITerm("QN").getNet()
            if net is None:
                return f"chain {chain} breaks at {target.getName()}, QN unconnected", False
        lengths.append(length)
    missing = len(flops) - len(chained)
    spread = max(lengths) - min(lengths)
    figure = f"lengths {' '.join(map(str, lengths))}, {len(chained)} of {len(flops)} scan flops"
    return figure, missing == 0 and spread <= 1


# ----------------------------------------------------------------------------
# Layers and flavours
# ----------------------------------------------------------------------------

def read_layers(text, kind):
    """Lowest and highest routing layer of a kind, from Make or Tcl settings."""
    prefix = "" if kind == "signal" else "CLK_"
    found = set()
    pairs = {}
    for end in ("MIN", "MAX"):
        name = f"{end}_{prefix}ROUTING_LAYER"
        patterns = (rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)",
                    rf"^\s*set\s+(?:::)?(?:env\()?{name}\)?\s+\"?([^\s\"]+)")
        pairs[end] = {value for pattern in patterns for value in re.findall(pattern, text, re.MULTILINE)}
    if len(pairs["MIN"]) == 1 and len(pairs["MAX"]) == 1:
        found.add((pairs["MIN"].pop(), pairs["MAX"].pop()))
    elif pairs["MIN"] or pairs["MAX"]:
        raise RuntimeError(f"{kind} layers set inconsistently: {sorted(pairs['MIN'])} {sorted(pairs['MAX'])}")
    for low, high in re.findall(rf"^\s*set_routing_layers\b.*-{kind}\s+(M\d+)-(M\d+)", text, re.MULTILINE):
        found.add((low, high))
    if len(found) > 1:
        raise RuntimeError(f"{kind} layers set to several ranges {sorted(found)}")
    return found.pop() if found else None


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise RuntimeError(f"layer {layer} is not a metal")
    return int(match.group(1))


def signal_wire_layers(block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.RECT):
                layers.add(decoder.getLayer().getName())
    return layers


def check_layers(block, settings_paths):
    text = ""
    for path in settings_paths:
        with open(path) as settings:
            text += settings.read() + "\n"
    signal = read_layers(text, "signal")
    if signal is None:
        raise RuntimeError("no signal routing layers in the settings")
    low, high = signal
    passed = high == SIGNAL_TOP_LAYER and low in SIGNAL_LOW_LAYERS
    figure = f"signals {low} to {high}"
    clock = read_layers(text, "clock")
    if clock is not None:
        figure += f", clock {clock[0]} to {clock[1]}"
        passed = passed and layer_number(clock[1]) <= layer_number(SIGNAL_TOP_LAYER)
    wired = signal_wire_layers(block)
    if wired:
        on_supply = sorted(layer for layer in wired if layer in SUPPLY_LAYERS)
        figure += f", wires on {' '.join(sorted(wired, key=layer_number))}"
        passed = passed and not on_supply
    else:
        figure += ", no signal wires yet"
    return figure, passed


def check_slvt(block):
    cells = [inst for inst in block.getInsts() if is_logic_cell(inst)]
    if not cells:
        raise RuntimeError("no standard cells")
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = slvt / len(cells)
    figure = f"{100 * share:.1f}% ({slvt} of {len(cells)} cells, limit {100 * SLVT_LIMIT:.0f}%)"
    return figure, share <= SLVT_LIMIT


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(prog="check_floorplan.py")
parser.add_argument("database")
parser.add_argument("settings", nargs="*", help="flow files that set the routing layers")
parser.add_argument("--util-informative", action="store_true",
                    help="report utilization without judging it, for the final database")
parser.add_argument("--pin-file", default=PIN_FILE, help="fixed pins to compare with")
parser.add_argument("--write-bad", nargs=2, metavar=("KIND", "OUT"),
                    help="write a bad input (moved or layer) and stop")
arguments = parser.parse_args(sys.argv[1:])
if arguments.write_bad and arguments.write_bad[0] not in ("moved", "layer"):
    parser.error(f"unknown bad input {arguments.write_bad[0]}")
if not arguments.write_bad and not arguments.settings:
    parser.error("no settings files")

block = None
if not os.path.isfile(arguments.database):
    report("database", f"{arguments.database} not found", False)
else:
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, arguments.database)
        block = database.getChip().getBlock()
    except Exception as error:
        report("database", f"{arguments.database} unreadable: {error}", False)
for path in arguments.settings:
    if not os.path.isfile(path):
        report("settings", f"{path} not found", False)

if block is not None and arguments.write_bad:
    UNITS = block.getDbUnitsPerMicron()
    write_bad(database, block, *arguments.write_bad)
    sys.exit(0)

if block is not None:
    UNITS = block.getDbUnitsPerMicron()
    print(f"{'database':<14} {arguments.database}")
    run("utilization",  check_utilization, block, arguments.util_informative)
    run("aspect ratio", check_aspect, block)
    run("keep-outs",    check_keepouts, block)
    run("pin sides",    check_pins, block)
    run("pin file",     check_pin_file, block, arguments.pin_file)
    run("orientation",  check_orientation, block)
    run("macros flush", check_flush, block)
    run("scan chains",  check_scan, block)
    run("layers",       check_layers, block, arguments.settings)
    run("SLVT share",   check_slvt, block)

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed or block is None else 0)
