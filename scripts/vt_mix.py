# ============================================================================
# vt_mix.py: Vt mix of the standard cells of a database, by unit
# ============================================================================
#
#   openroad -python -exit -no_splash scripts/vt_mix.py DB [--out FILE]
#       [--check] [--rvt-min 30] [--slvt-max 35]
#   openroad -python -exit -no_splash scripts/vt_mix.py DB --write-bad KIND OUT.odb
#
# Counts and areas of the LVT (_L), RVT (_R) and SLVT (_SL) masters, for:
#   - each unit: the first level of the hierarchical instance names (the
#     four lanes, the sequencer, permute, pivot, reciprocal, ingress and
#     egress units, the RAM wrappers), found in the names;
#   - the top level: cells with no hierarchy in their name (port buffers,
#     hold and repair buffers);
#   - the clock tree: every cell between a clock port and the clock pins of
#     the flip-flops and RAMs (clock buffers, clock gates, clock loads),
#     traced through the nets from the ports whose nets are clock nets;
#   - the total.
# Taps, fillers and decaps are left out, and so are the RAM macros, which
# are no standard cells. Shares are of the count of standard cells.
#
# --check: the exit status is 1 if the RVT share is under --rvt-min or the
# SLVT share over --slvt-max (the requirements: RVT at least 30% after the
# leakage ECO, SLVT at most 35% throughout). Any failure to read is 2.
#
# Bad inputs for the check (the database is written and the script ends):
#   no_rvt     every RVT cell becomes its LVT twin: RVT 0%
#   half_slvt  every second RVT cell becomes its SLVT twin: SLVT over 35%

import argparse
import os
import re
import sys

import odb

FLAVOURS = ("L", "R", "SL")
SUFFIX = re.compile(r"^(.+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
TOP_LEVEL = "top level"
CLOCK_TREE = "clock tree"


def flavour_of(master_name):
    match = SUFFIX.match(master_name)
    return (match.group(1), match.group(2)) if match else (None, None)


def is_standard_cell(inst):
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(PHYSICAL):
        return False
    return flavour_of(master.getName())[1] is not None


def unit_of(name):
    """First level of a hierarchical name; '/' escaped by '\\' is no level."""
    parts = re.split(r"(?<!\\)/", name)
    if len(parts) == 1:
        return TOP_LEVEL
    return parts[0].replace("\\", "")


def clock_tree(block):
    """Cells on the clock nets between the clock ports and the clock pins."""
    tree = set()
    queue = [bterm.getNet() for bterm in block.getBTerms()
             if bterm.getNet() is not None and bterm.getNet().getSigType() == "CLOCK"]
    if not queue:
        raise RuntimeError("no clock port: no port's net is a clock net")
    seen = set()
    while queue:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            # A flip-flop's clock pin ends the tree; a clock gate's does not
            if iterm.getMTerm().getSigType() == "CLOCK" and not master.getName().startswith("ICG"):
                continue
            if inst.getName() in tree:
                continue
            tree.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    queue.append(out.getNet())
    return tree


def tally(block):
    units = {}
    tree = clock_tree(block)
    dbu = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        if not is_standard_cell(inst):
            continue
        master = inst.getMaster()
        flavour = flavour_of(master.getName())[1]
        name = inst.getName()
        unit = CLOCK_TREE if name in tree else unit_of(name)
        row = units.setdefault(unit, {f: [0, 0.0] for f in FLAVOURS})
        row[flavour][0] += 1
        row[flavour][1] += master.getWidth() * master.getHeight() / dbu / dbu
    return units


def order(units):
    def key(unit):
        lane = re.match(r"g_lane\[(\d+)\]", unit)
        if lane:
            return (0, int(lane.group(1)), unit)
        if unit == TOP_LEVEL:
            return (2, 0, unit)
        if unit == CLOCK_TREE:
            return (3, 0, unit)
        return (1, 0, unit)
    return sorted(units, key=key)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def table(units):
    lines = []
    header = (f"{'unit':<22} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} "
              f"{'LVT um2':>9} {'RVT um2':>9} {'SLVT um2':>9} {'RVT %':>6} {'SLVT %':>6}")
    lines.append(header)
    lines.append("-" * len(header))
    total = {f: [0, 0.0] for f in FLAVOURS}

    def line(name, row):
        cells = sum(row[f][0] for f in FLAVOURS)
        return (f"{name:<22} {cells:>7} {row['L'][0]:>7} {row['R'][0]:>7} {row['SL'][0]:>7} "
                f"{row['L'][1]:>9.1f} {row['R'][1]:>9.1f} {row['SL'][1]:>9.1f} "
                f"{share(row['R'][0], cells):>6.1f} {share(row['SL'][0], cells):>6.1f}")

    for unit in order(units):
        lines.append(line(unit, units[unit]))
        for f in FLAVOURS:
            total[f][0] += units[unit][f][0]
            total[f][1] += units[unit][f][1]
    lines.append("-" * len(header))
    lines.append(line("total", total))
    return lines, total


def write_bad(block, db, kind, path):
    changed = 0
    rvt_seen = 0
    for inst in block.getInsts():
        if not is_standard_cell(inst):
            continue
        base, flavour = flavour_of(inst.getMaster().getName())
        if flavour != "R":
            continue
        rvt_seen += 1
        if kind == "no_rvt":
            target = f"{base}_ASAP7_75t_L"
        elif rvt_seen % 2 == 0:
            target = f"{base}_ASAP7_75t_SL"
        else:
            continue
        master = db.findMaster(target)
        if master is None:
            continue
        inst.swapMaster(master)
        changed += 1
    odb.write_db(db, path)
    print(f"vt_mix: bad input {kind}: {changed} RVT cells swapped, written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Vt mix of the standard cells, by unit")
    parser.add_argument("db")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--check", action="store_true", help="fail if the shares break the limits")
    parser.add_argument("--rvt-min", type=float, default=30.0, help="least RVT share, %%")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="largest SLVT share, %%")
    parser.add_argument("--write-bad", nargs=2, metavar=("KIND", "OUT"),
                        help="write a bad input (no_rvt or half_slvt) and stop")
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        raise RuntimeError(f"no database {args.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{args.db} holds no design")
    block = db.getChip().getBlock()

    if args.write_bad:
        kind, path = args.write_bad
        if kind not in ("no_rvt", "half_slvt"):
            raise RuntimeError(f"unknown bad input {kind}")
        write_bad(block, db, kind, path)
        return 0

    units = tally(block)
    lines, total = table(units)
    cells = sum(total[f][0] for f in FLAVOURS)
    area = sum(total[f][1] for f in FLAVOURS)
    if cells == 0:
        raise RuntimeError("no standard cells with an LVT, RVT or SLVT master")
    rvt = share(total["R"][0], cells)
    slvt = share(total["SL"][0], cells)
    lines.insert(0, f"# Vt mix of {args.db}: standard cells, taps, fill and RAM macros aside")
    lines.append(f"RVT  {rvt:5.1f}% of standard cells ({share(total['R'][1], area):5.1f}% of their area), "
                 f"at least {args.rvt_min:g}%")
    lines.append(f"SLVT {slvt:5.1f}% of standard cells ({share(total['SL'][1], area):5.1f}% of their area), "
                 f"at most {args.slvt_max:g}%")
    text = "\n".join(lines)
    print(text, flush=True)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text + "\n")

    if not args.check:
        return 0
    failed = []
    if rvt < args.rvt_min:
        failed.append(f"RVT {rvt:.1f}% under {args.rvt_min:g}%")
    if slvt > args.slvt_max:
        failed.append(f"SLVT {slvt:.1f}% over {args.slvt_max:g}%")
    if failed:
        print("vt_mix: FAIL: " + "; ".join(failed), flush=True)
        return 1
    print("vt_mix: PASS", flush=True)
    return 0


try:
    status = main()
except SystemExit:
    raise
except Exception as error:
    print(f"vt_mix: cannot count: {error}", flush=True)
    status = 2
sys.exit(status)
