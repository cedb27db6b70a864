#!/usr/bin/env python3
# ============================================================================
# compare.py: cells and wires of a layout against its start
# ============================================================================
#
# Usage: openroad -python -exit compare.py START.odb FINAL.odb REPORT.txt

import os
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = ["asap7_tech_1x_201209.lef"] + ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")] \
       + ["fakeram_256x128.lef", "fakeregfile_64x64.lef"]


def load(path):
    database = odb.dbDatabase.create()
    for lef in LEFS:
        odb.read_lef(database, os.path.join(PLATFORM, lef))
    if odb.read_db(database, path) is None:
        raise SystemExit("compare: cannot read %s" % path)
    return database.getChip().getBlock()


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        found[inst.getName()] = (master.getName(), master.isFiller(), tuple(inst.getOrigin()), inst.getOrient())
    return found


def wires(block):
    found = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            found[net.getName()] = ()
            continue
        found[net.getName()] = tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: compare.py START.odb FINAL.odb REPORT.txt")
    start, final = load(sys.argv[1]), load(sys.argv[2])
    before, after = cells(start), cells(final)
    lines = []
    counts = {"added": 0, "removed": 0, "moved": 0, "resized": 0, "filler added": 0, "filler removed": 0}
    for name in sorted(set(before) | set(after)):
        if name not in before:
            kind = "filler added" if after[name][1] else "added"
            lines.append("%s\t%s\t%s" % (kind, name, after[name][0]))
        elif name not in after:
            kind = "filler removed" if before[name][1] else "removed"
            lines.append("%s\t%s\t%s" % (kind, name, before[name][0]))
        elif before[name][2:] != after[name][2:]:
            kind = "moved"
            lines.append("moved\t%s\t%s %s -> %s %s" % (name, *before[name][2:], *after[name][2:]))
        elif before[name][0] != after[name][0]:
            kind = "resized"
            lines.append("resized\t%s\t%s -> %s" % (name, before[name][0], after[name][0]))
        else:
            continue
        counts[kind] += 1
    old_wires, new_wires = wires(start), wires(final)
    rerouted = sorted(name for name in new_wires if name in old_wires and new_wires[name] != old_wires[name])
    created = sorted(name for name in new_wires if name not in old_wires)
    deleted = sorted(name for name in old_wires if name not in new_wires)
    lines += ["rerouted\t%s" % name for name in rerouted]
    lines += ["net added\t%s" % name for name in created]
    lines += ["net removed\t%s" % name for name in deleted]
    summary = ("compare: cells %d added, %d removed, %d moved, %d resized; filler cells %d added, %d removed; "
               "nets %d rerouted, %d added, %d removed"
               % (counts["added"], counts["removed"], counts["moved"], counts["resized"], counts["filler added"],
                  counts["filler removed"], len(rerouted), len(created), len(deleted)))
    with open(sys.argv[3], "w") as handle:
        handle.write(summary + "\n" + "\n".join(lines) + "\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
