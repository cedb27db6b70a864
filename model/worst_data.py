#!/usr/bin/env python3
# ============================================================================
# worst_data.py: data that lengthens the tight shapes' cycle counts
# ============================================================================
#
# Usage: model/worst_data.py [--work DIR] [--jobs N] [--random N] [--shapes HxW,...]
#                            [--rtl DIR] [--sequencer FILE]

import argparse
import concurrent.futures
import glob
import hashlib
import itertools
import os
import subprocess
import sys
import time
import zlib

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, ROOT)

from model.every_shape import cycle_estimate, write_lines
from model.fp32 import flush
from model.gen_cases import MINUS_INF, PLUS_INF, QUIET_NAN, Case, pivoted_panel, random_panel
from model.lu import factor
from model.packets import beats_per_column
from scripts import every_shape as runner

RANDOM_PANELS = 200
WORD_LIMIT    = 60000
CYCLE_BUDGET  = 100000

# Three-column heights within two cycles of the least three-column margin
# of the every-shape run (4.48 cycles at 65 x 3), taken by whole groups of
# four heights that share ceil(h/4)
THREE_COLUMN_HEIGHTS = [3, 4, 5, 6, 7, 8, 17, 18, 19, 20, 65, 66, 67, 68, 81, 82, 83, 84, 97, 98, 99, 100]

# Every pair or triple of pivot rows is tried at these shapes, and the rows
# of class_rows() elsewhere
EVERY_PAIR_HEIGHTS   = list(range(2, 41)) + [49, 50, 51, 52, 65, 66, 67, 68]
EVERY_TRIPLE_HEIGHTS = [3, 4, 5, 6, 7, 8, 17, 18, 19, 20]

SIGNALLING_NAN = 0x7F800001
SUBNORMAL      = 0x00000001
PADDING        = [QUIET_NAN, PLUS_INF, 0xFFFFFFFF, SIGNALLING_NAN]


# ============================================================================
# Shapes and pivot rows
# ============================================================================

def tight_shapes():
    return [(height, 2) for height in range(2, 257)] + [(height, 3) for height in THREE_COLUMN_HEIGHTS]


def every_row(height, width):
    return height in (EVERY_PAIR_HEIGHTS if width == 2 else EVERY_TRIPLE_HEIGHTS)


def bank_slots(height, bank):
    return (height + 3 - bank) // 4


def class_rows(height):
    """Rows at the first two slots, a word boundary and the last slot of each bank."""
    rows = []
    for bank in range(4):
        slots = bank_slots(height, bank)
        rows += [4 * slot + bank for slot in sorted({0, 1, 3, 4, slots - 1}) if 0 <= slot < slots]
    return sorted(rows)


def worst_pivots(height, width):
    """Pivot rows that take none of the savings of runs/worst_data.rst.

    Rows of banks with fewer slots come first, then the highest slots. Slot 0
    of a bank with the most slots is used only when no other row is left.
    """
    most = max(bank_slots(height, bank) for bank in range(4))
    rows = [row for row in range(height) if row >= 4 or bank_slots(height, row % 4) < most]
    rows.sort(key=lambda row: (bank_slots(height, row % 4) == most, -(row // 4), -(row % 4)))
    if len(rows) < width:
        rows += [row for row in range(height) if row not in rows]
    return rows[:width]


# ============================================================================
# Panels
# ============================================================================

# A panel is given by a label from which matrix() rebuilds it:
#   random SEED             random_panel of that seed
#   pivots R0,R1[,R2]       pivot of column j on physical row Rj
#   worst R0,R1[,R2]        the same, from worst_pivots()
#   zero MASK SIGN          random panel, columns of MASK all +0 or -0
#   special COLUMN VALUE    random panel, VALUE on the worst pivot row of COLUMN
#   subnormal COLUMN        random panel, COLUMN all subnormal
#   padding                 worst pivots, padding beats filled with NaN and infinity
def plan_shape(height, width, random_count):
    labels = ["worst " + ",".join(map(str, worst_pivots(height, width)))]
    rows = range(height) if every_row(height, width) else class_rows(height)
    labels += ["pivots " + ",".join(map(str, pivots)) for pivots in itertools.permutations(rows, width)]
    for mask in range(1, 1 << width):
        labels += ["zero %d +0" % mask, "zero %d -0" % mask]
    for column in range(width):
        labels += ["special %d %08x" % (column, value) for value in (PLUS_INF, MINUS_INF, QUIET_NAN, SIGNALLING_NAN)]
        labels.append("subnormal %d" % column)
    if height % 4:
        labels.append("padding")
    labels += ["random %d" % (1000000 * width + 1000 * height + index) for index in range(random_count)]
    return [(height, width, label) for label in labels]


def matrix(height, width, label):
    """Panel and padding of a label."""
    kind, *fields = label.split()
    seed = zlib.crc32(("%d x %d %s" % (height, width, label)).encode())
    if kind == "random":
        return random_panel(int(fields[0]), height, width), None
    if kind in ("pivots", "worst"):
        return pivoted_panel(seed, height, width, [int(row) for row in fields[0].split(",")]), None
    if kind == "padding":
        return pivoted_panel(seed, height, width, worst_pivots(height, width)), PADDING
    panel = random_panel(seed, height, width)
    if kind == "zero":
        value = 0x80000000 if fields[1] == "-0" else 0
        for column in range(width):
            if int(fields[0]) >> column & 1:
                for row in panel:
                    row[column] = value
    elif kind == "special":
        column = int(fields[0])
        panel[worst_pivots(height, width)[column]][column] = int(fields[1], 16)
    elif kind == "subnormal":
        column = int(fields[0])
        for index, row in enumerate(panel):
            row[column] = SUBNORMAL + index
    else:
        raise ValueError("unknown panel label: %s" % label)
    return panel, None


def panel_lines(index, height, width, label):
    case = Case("worst_data_%d" % index, label)
    panel, padding = matrix(height, width, label)
    case.configured_panel(height, width, panel, padding)
    in_lines, out_lines = case.render()
    return in_lines[2:-1], out_lines[2:-1]


def pivot_rows_decide(results):
    """Panels of the every-row shapes against the enumerated panel of their own pivot rows.

    Returns the number of panels without a zero pivot and those whose count
    differs from that of the enumerated panel.
    """
    enumerated = {}
    for name, height, width, label, cycles in results:
        if label.startswith("pivots ") and every_row(height, width):
            enumerated[(height, width, label.split()[1])] = cycles
    checked = 0
    differ = []
    for name, height, width, label, cycles in results:
        if label.startswith("pivots ") or not every_row(height, width):
            continue
        panel, padding = matrix(height, width, label)
        result = factor(height, width, [[flush(value) for value in row] for row in panel])
        if result.zero_pivot:
            continue
        checked += 1
        rows = ",".join(map(str, result.permutation))
        if enumerated.get((height, width, rows)) != cycles:
            differ.append((height, width, label, cycles, rows, enumerated.get((height, width, rows))))
    return checked, differ


def chunks(panels):
    """Cuts the panel list into cases below the bench's word and cycle limits."""
    cut = []
    current = []
    words = cycles = 0
    for height, width, label in panels:
        panel_words = 3 + width * beats_per_column(height)
        panel_cycles = cycle_estimate(height, width) + 8
        if current and (words + panel_words > WORD_LIMIT or cycles + panel_cycles > CYCLE_BUDGET):
            cut.append(current)
            current = []
            words = cycles = 0
        current.append((height, width, label))
        words += panel_words
        cycles += panel_cycles
    if current:
        cut.append(current)
    return cut


# ============================================================================
# Runs
# ============================================================================

# A chunk is written, run and, when its logs hold no problem, deleted, so
# that the 1.2 GB of case files of a full run never exist at once.
def run_job(job):
    work, binary, period, name, panels = job
    folder = os.path.join(work, "tests", "cases")
    in_lines = []
    out_lines = []
    for index, (height, width, label) in enumerate(panels):
        panel_in, panel_out = panel_lines(index, height, width, label)
        in_lines += panel_in
        out_lines += panel_out
    write_lines(os.path.join(folder, name + ".in"), name, in_lines)
    write_lines(os.path.join(folder, name + ".out"), name, out_lines)

    logs = runner.run_chunk(work, binary, period, name, [(height, width) for height, width, label in panels], None)
    counts = [None] * len(panels)
    problems = []
    for first, log in logs:
        problems += log.problems
        for offset, (height, width, cycles) in enumerate(log.results):
            counts[first + offset] = cycles
    if not problems:
        for path in glob.glob(os.path.join(folder, name + ".*")) + glob.glob(os.path.join(folder, name + "_from_*")):
            os.remove(path)
    return name, counts, problems, len(logs) - 1


def parse_shapes(text):
    shapes = []
    for item in text.split(","):
        height, width = item.lower().split("x")
        shapes.append((int(height), int(width)))
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Run directed and random panels of the tight shapes without "
                                                 "stalls and report each shape's longest count against N(h, w).")
    parser.add_argument("--work", default="build/worst_data")
    parser.add_argument("--jobs", type=int, default=6, help="simulations at once, and build jobs")
    parser.add_argument("--random", type=int, default=RANDOM_PANELS, help="random panels per shape")
    parser.add_argument("--shapes", help="comma list such as 17x2,65x3 in place of the tight shapes")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL files of design.json")
    parser.add_argument("--sequencer", help="lu_sequencer.sv to use in place of the folder's")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    start = time.time()
    work = arguments.work
    failures = []

    # Sources and build
    top, period, files = runner.sources(arguments.rtl, arguments.sequencer)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print("worst_data: missing source %s" % " ".join(missing))
        print("worst_data: FAIL")
        return 1
    sequencer = [path for path in files if os.path.basename(path) == "lu_sequencer.sv"][0]
    with open(sequencer, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    for folder in ("logs", os.path.join("tests", "cases")):
        os.makedirs(os.path.join(work, folder), exist_ok=True)
        for entry in os.listdir(os.path.join(work, folder)):
            os.remove(os.path.join(work, folder, entry))
    problem = runner.build(work, top, files, arguments.jobs)
    if problem:
        print("worst_data: %s" % problem)
        print("worst_data: FAIL")
        return 1
    binary = os.path.abspath(os.path.join(work, "obj", "V" + top))
    print("worst_data: commit %s, sequencer %s (SHA-256 %s), build in %.0f s"
          % (commit or "unknown", sequencer, digest[:16], time.time() - start))

    # Plan
    shapes = parse_shapes(arguments.shapes) if arguments.shapes else tight_shapes()
    panels = [panel for height, width in shapes for panel in plan_shape(height, width, arguments.random)]
    plan = [("worst_data_%04d" % index, chunk) for index, chunk in enumerate(chunks(panels))]
    print("worst_data: %d panels of %d shapes in %d chunks" % (len(panels), len(shapes), len(plan)))

    # Runs
    ran = time.time()
    results = []
    reruns = 0
    with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
        jobs = [(work, binary, period, name, chunk) for name, chunk in plan]
        for (name, chunk), (done, counts, problems, again) in zip(plan, pool.map(run_job, jobs)):
            failures += problems
            reruns += again
            for (height, width, label), cycles in zip(chunk, counts):
                if cycles is None:
                    failures.append("%s: no count for %d x %d %s" % (name, height, width, label))
                else:
                    results.append((name, height, width, label, cycles))
    print("worst_data: runs in %.0f s, %d after a bench stop" % (time.time() - ran, reruns))

    # Tables
    title = "# written by model/worst_data.py at commit %s, sequencer %s\n" % (commit or "unknown", sequencer)
    with open(os.path.join(work, "panels.tsv"), "w") as handle:
        handle.write(title + "chunk\theight\twidth\tcycles\tpanel\n")
        for name, height, width, label, cycles in results:
            handle.write("%s\t%d\t%d\t%d\t%s\n" % (name, height, width, cycles, label))

    by_shape = {}
    for name, height, width, label, cycles in results:
        by_shape.setdefault((height, width), []).append((cycles, label))
    rows = []
    for (height, width), counts in sorted(by_shape.items(), key=lambda item: (item[0][1], item[0][0])):
        most = max(cycles for cycles, label in counts)
        first = next(label for cycles, label in counts if cycles == most)
        worst = next(cycles for cycles, label in counts if label.startswith("worst "))
        bound = runner.cycle_bound(height, width)
        rows.append((height, width, len(counts), min(cycles for cycles, label in counts), most,
                     sum(1 for cycles, label in counts if cycles == most), worst, bound, bound - 100 * most, first))
    with open(os.path.join(work, "worst_data.tsv"), "w") as handle:
        handle.write(title + "height\twidth\tpanels\tleast\tmost\tat_most\tworst\tbound\tmargin\tpanel\n")
        for height, width, count, least, most, at_most, worst, bound, margin, first in rows:
            handle.write("%d\t%d\t%d\t%d\t%d\t%d\t%d\t%s\t%s\t%s\n"
                         % (height, width, count, least, most, at_most, worst, runner.hundredths(bound),
                            runner.hundredths(margin), first))
    over = [(name, height, width, label, cycles) for name, height, width, label, cycles in results
            if 100 * cycles > runner.cycle_bound(height, width)]
    with open(os.path.join(work, "misses.tsv"), "w") as handle:
        handle.write(title + "chunk\theight\twidth\tcycles\tbound\tpanel\n")
        for name, height, width, label, cycles in over:
            handle.write("%s\t%d\t%d\t%d\t%s\t%s\n"
                         % (name, height, width, cycles, runner.hundredths(runner.cycle_bound(height, width)), label))

    # Summary
    summary = ["worst-data run, written by model/worst_data.py",
               "commit %s, sequencer %s, SHA-256 %s" % (commit or "unknown", sequencer, digest),
               "%d panels of %d shapes counted, %d above N(h, w)" % (len(results), len(by_shape), len(over))]
    for width in sorted({row[1] for row in rows}):
        least = min((row for row in rows if row[1] == width), key=lambda row: (row[8], row[0]))
        summary.append("least margin at %d columns: %s cycles at %d x %d (%d cycles, bound %s, panel %s)"
                       % (width, runner.hundredths(least[8]), least[0], width, least[4],
                          runner.hundredths(least[7]), least[9]))
    below = [row for row in rows if row[6] < row[4]]
    summary.append("%d of %d shapes reach their longest count with the worst-pivot panel" % (len(rows) - len(below),
                                                                                             len(rows)))
    checked, differ = pivot_rows_decide(results)
    summary.append("%d of %d panels without a zero pivot at the every-row shapes take the count of the "
                   "enumerated panel with their pivot rows" % (checked - len(differ), checked))
    for height, width, label, cycles, rows, enumerated in differ[:10]:
        summary.append("pivot rows %s at %d x %d: %s took %d cycles, the enumerated panel %s"
                       % (rows, height, width, label, cycles, enumerated))
    for row in below:
        summary.append("worst-pivot panel short at %d x %d: %d cycles, longest %d (%s)"
                       % (row[0], row[1], row[6], row[4], row[9]))
    for name, height, width, label, cycles in over[:40]:
        summary.append("above the bound: %d x %d, %d cycles, bound %s, %s in %s"
                       % (height, width, cycles, runner.hundredths(runner.cycle_bound(height, width)), label, name))
    summary.append("run time %.0f s with %d jobs" % (time.time() - start, arguments.jobs))
    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")

    for line in summary:
        print("worst_data: %s" % line)
    for failure in failures[:40]:
        print("worst_data: problem: %s" % failure)
    if len(failures) > 40:
        print("worst_data: %d more problems" % (len(failures) - 40))
    print("worst_data: tables in %s" % work)
    passed = not failures and not over and len(by_shape) == len(shapes)
    print("worst_data: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
