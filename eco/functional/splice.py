"""splice.py: the wires of the functional ECO's changed nets, copied from
the scratch routing session into the patched database.

Usage (in OpenROAD's Python):
    openroad -python -exit -no_splash eco/functional/splice.py \
        PLACED.odb SCRATCH.odb NETS.txt RELEASED.txt OUT.odb

PLACED.odb is the patched database of eco/functional/patch.tcl, in which
the changed nets (NETS.txt) have no wires and every other net keeps
release 2.1's. SCRATCH.odb is eco/functional/route.tcl's session, in which
only the changed nets and the nets of release 2.1 that it released
(RELEASED.txt, name and reason) were routed. The released nets' wires are
removed from the patched database; then each routed net's wire is decoded
in the scratch database and encoded again in the patched one, with layers
and vias matched by name, a non-default rule (a clock net's) by its name
and layer, and junctions by their new ids. The copy is then decoded again
and compared entry by entry with the scratch wire, and its encoding with
the scratch wire's; any difference, or an entry that this script does not
copy (a mask colour, a pin or a virtual wire), stops it without writing
OUT.odb.
"""

import sys

import odb

D = odb.dbWireDecoder


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"splice: no block in {path}")
    return db, chip.getBlock()


def rect_offsets(wire, index, name):
    """The four offsets of a RECT entry: its datum and three operands. The
    decoder's getRect has no binding that returns them."""
    offsets = []
    for k in range(4):
        code = wire.getOpcode(index + k) & 0x1F
        if code != (14 if k == 0 else 11):
            sys.exit(f"splice: patch entry {k} of net {name} reads opcode {code}")
        offsets.append(wire.getData(index + k))
    return offsets


def entries(wire, name):
    """The wire as a list of entries in names and coordinates, for the
    copy and for the comparison."""
    out = []
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            return out
        if op == D.PATH:
            out.append(("path", dec.getLayer().getName(), dec.getWireType()))
        elif op == D.JUNCTION:
            out.append(("junction", dec.getJunctionValue(), dec.getWireType()))
        elif op == D.SHORT:
            out.append(("short", dec.getJunctionValue(), dec.getLayer().getName(), dec.getWireType()))
        elif op == D.POINT:
            x, y = dec.getPoint()[:2]
            out.append(("point", dec.getJunctionId(), x, y))
        elif op == D.POINT_EXT:
            x, y, ext = dec.getPoint_ext()[:3]
            out.append(("point_ext", dec.getJunctionId(), x, y, ext))
        elif op == D.TECH_VIA:
            out.append(("tech_via", dec.getJunctionId(), dec.getTechVia().getName()))
        elif op == D.VIA:
            out.append(("via", dec.getJunctionId(), dec.getVia().getName()))
        elif op == D.RECT:
            out.append(("rect", dec.getJunctionId(), *rect_offsets(wire, dec.getJunctionId(), name)))
        elif op == D.RULE:
            if not out or out[-1][0] not in ("path", "junction", "short"):
                sys.exit(f"splice: a non-default rule of net {name} follows no path")
            rule = dec.getRule()
            out.append(("rule", rule.getNonDefaultRule().getName(), rule.getLayer().getName()))
        else:
            kinds = {D.VWIRE: "virtual wire", D.ITERM: "pin", D.BTERM: "port"}
            sys.exit(f"splice: net {name} has a {kinds.get(op, f'entry of opcode {op}')}, which is not copied")


def copy(source_entries, wire, tech, block, name):
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    ids = {}

    def layer(layer_name):
        found = tech.findLayer(layer_name)
        if found is None:
            sys.exit(f"splice: layer {layer_name} of net {name} is not in the patched database")
        return found

    def junction(src):
        if src not in ids:
            sys.exit(f"splice: net {name} branches from junction {src}, which was not copied")
        return ids[src]

    def rule(entry):
        ndr = block.findNonDefaultRule(entry[1]) or tech.findNonDefaultRule(entry[1])
        if ndr is None:
            sys.exit(f"splice: non-default rule {entry[1]} of net {name} is not in the patched database")
        found = ndr.getLayerRule(layer(entry[2]))
        if found is None:
            sys.exit(f"splice: non-default rule {entry[1]} of net {name} has no {entry[2]} in the patched database")
        return found

    for index, entry in enumerate(source_entries):
        kind = entry[0]
        follows = source_entries[index + 1] if index + 1 < len(source_entries) else ("",)
        ruled = (rule(follows),) if follows[0] == "rule" else ()
        if kind == "path":
            enc.newPath(layer(entry[1]), entry[2], *ruled)
        elif kind == "junction":
            enc.newPath(junction(entry[1]), entry[2], *ruled)
        elif kind == "short":
            enc.newPathShort(junction(entry[1]), layer(entry[2]), entry[3], *ruled)
        elif kind == "point":
            ids[entry[1]] = enc.addPoint(entry[2], entry[3])
        elif kind == "point_ext":
            ids[entry[1]] = enc.addPoint(entry[2], entry[3], entry[4])
        elif kind == "tech_via":
            via = tech.findVia(entry[2])
            if via is None:
                sys.exit(f"splice: via {entry[2]} of net {name} is not in the patched database")
            ids[entry[1]] = enc.addTechVia(via)
        elif kind == "via":
            via = block.findVia(entry[2])
            if via is None:
                sys.exit(f"splice: generated via {entry[2]} of net {name} is not in the patched database")
            ids[entry[1]] = enc.addVia(via)
        elif kind == "rect":
            enc.addRect(*entry[2:6])
    enc.end()
    return ids


def raw(wire):
    """The wire's encoding, entry by entry. A mask colour, which the copy
    does not carry, would show here as an entry that the copy lacks."""
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def renumbered(items, ids):
    """Entries with the scratch junction ids replaced by the copy's."""
    out = []
    for entry in items:
        if entry[0] in ("junction", "short"):
            out.append((entry[0], ids[entry[1]], *entry[2:]))
        elif entry[0] in ("point", "point_ext", "tech_via", "via"):
            out.append((entry[0], ids[entry[1]], *entry[2:]))
        elif entry[0] == "rect":
            # addRect returns no id; the raw comparison covers its place
            out.append(entry)
        else:
            out.append(entry)
    return out


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    placed, scratch, names_path, released_path, out_path = sys.argv[1:]
    db, block = load(placed)
    _, source = load(scratch)
    tech = db.getTech()
    with open(names_path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    with open(released_path) as stream:
        released = [line.split("\t")[0] for line in stream if line.strip()]
    for name in released:
        net = block.findNet(name)
        if name in names or net is None or net.getWire() is None:
            sys.exit(f"splice: released net {name} is changed, missing or without a wire in the patched database")
        odb.dbWire.destroy(net.getWire())
    names = names + released

    copied = 0
    unrouted = 0
    shapes = 0
    for name in names:
        net = block.findNet(name)
        src = source.findNet(name)
        if net is None or src is None:
            sys.exit(f"splice: net {name} is missing from {'the patched' if net is None else 'the scratch'} database")
        if net.getWire() is not None:
            sys.exit(f"splice: net {name} already has a wire in the patched database")
        pins = len(net.getITerms()) + len(net.getBTerms())
        if src.getWire() is None:
            if pins > 1:
                sys.exit(f"splice: net {name} has {pins} pins and no wire in the scratch database")
            unrouted += 1
            continue
        source_entries = entries(src.getWire(), name)
        wire = odb.dbWire.create(net)
        ids = copy(source_entries, wire, tech, block, name)
        if entries(wire, name) != renumbered(source_entries, ids):
            sys.exit(f"splice: the copy of net {name} differs from its scratch wire")
        if raw(wire) != raw(src.getWire()):
            sys.exit(f"splice: the copy of net {name} is encoded unlike its scratch wire")
        copied += 1
        shapes += len(source_entries)

    # Every other net was held in the scratch session
    listed = set(names)
    for net in source.getNets():
        if net.getName() not in listed and not net.isSpecial() and net.getWire() is not None:
            sys.exit(f"splice: net {net.getName()} was routed in the scratch session but is not in {names_path}")

    odb.write_db(db, out_path)
    print(f"splice: {len(released)} wires of release 2.1 removed; {copied} wires copied ({shapes} entries, "
          f"each read back equal), {unrouted} nets of one pin left without one")
    print(f"splice: {out_path} written")


main()
