#!/usr/bin/env python3
# ============================================================================
# every_shape.py: every panel shape against the interface's cycle bound
# ============================================================================
#
# Usage: scripts/every_shape.py [--work DIR] [--jobs N] [--rtl DIR] [--sequencer FILE]
#                               [--sample] [--fault truncate|garble]

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, ROOT)

from model import every_shape as cases

PANEL_BOUND   = 12000
BUILD_TIMEOUT = 1800
RUN_TIMEOUT   = 300

# Lines of a bench run without stalls
RUN_LINE     = re.compile(r"run (\S+), period [0-9.]+ ns, seed 1, stalls off$")
CASE_LINE    = re.compile(r"case (\S+): \d+ input beats, \d+ expected beats, (\d+) groups, (\d+) results$")
RESULT_LINE  = re.compile(r"result (\d+): (\d+) x (\d+), (\d+) cycles from header to last trailer beat, "
                          r"bound (\d+)\.(\d\d)$")
BOUND_ERROR  = re.compile(r"ERROR cycle \d+: ((\d+) x (\d+) panel took (\d+) cycles, above its bound of "
                          r"(\d+)\.(\d\d))$")
PANEL_ERROR  = re.compile(r"ERROR cycle \d+: (256 x 16 panel took (\d+) cycles, above (\d+))$")
OTHER_ERROR  = re.compile(r"ERROR cycle \d+: (.*)$")
SUMMARY_LINE = re.compile(r"(\d+) results, 0 resets, \d+ cycles$")
FAIL_LINE    = re.compile(r"BENCH FAIL: (.*) \((\d+) errors\)$")
SIMULATOR    = re.compile(r"- (tb/aoraki_lu_tb\.sv:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t: .*"
                          r"|Verilator: .*)$")
ASSERTION    = re.compile(r"\[\d+\] %Error: aoraki_lu_tb\.sv:\d+: Assertion failed in aoraki_lu_tb\.finish_run: (.*)$")
STOP_LINES   = re.compile(r"%Error: tb/aoraki_lu_tb\.sv:\d+: Verilog \$stop$|Aborting\.\.\.$")


# ============================================================================
# Bounds
# ============================================================================

def legal_shapes():
    return {(height, width) for height in range(1, 257) for width in range(1, 17) if width <= height}


def cycle_bound(height, width):
    """N(h, w) of the interface, section 4.4, in hundredths of a cycle."""
    beats = (height + 3) // 4
    spacing = max(beats, min(beats + 12, 17))
    schedule = (4 + 3 * width * beats + 14 * width + (width - 1) * (beats + 12)
                + spacing * (width - 1) * (width - 2) // 2)
    return 102 * schedule + 2100


def hundredths(value):
    return "%s%d.%02d" % ("-" if value < 0 else "", abs(value) // 100, abs(value) % 100)


# ============================================================================
# Log parsing
# ============================================================================

class Log:

    def __init__(self, name):
        self.name = name
        self.results = []
        self.problems = []
        self.errors = []
        self.last = 0
        self.verdict = None
        self.stopped = False

    def problem(self, text):
        self.problems.append("%s: %s" % (self.name, text))


def parse(name, shapes, text, returncode):
    """Reads one bench log; every line must be one that a run without stalls prints."""
    log = Log(name)
    pending = []
    started = False
    for number, line in enumerate(text.splitlines(), 1):
        line = line.rstrip()
        where = "line %d" % number

        # bound errors of the panel just finished
        if pending:
            match = PANEL_ERROR.match(line) or BOUND_ERROR.match(line)
            if match and match.group(1) == pending[0]:
                log.errors.append(pending.pop(0))
                continue
            fail = FAIL_LINE.match(line)
            if not (fail and int(fail.group(2)) == len(log.errors) and len(log.errors) == 4):
                log.problem("%s: the bench did not report '%s'" % (where, pending[0]))
            pending = []

        if log.verdict is not None:
            if SIMULATOR.match(line):
                continue
            assertion = ASSERTION.match(line)
            if log.verdict == "fail" and assertion and log.errors and assertion.group(1) == log.errors[0]:
                continue
            if log.verdict == "fail" and STOP_LINES.match(line):
                continue
            log.problem("%s after the verdict: %s" % (where, line))
            continue

        if not started:
            match = RUN_LINE.match(line)
            if not match or match.group(1) != name:
                log.problem("%s: expected the run line of %s, found: %s" % (where, name, line))
            started = True
            continue

        match = CASE_LINE.match(line)
        if match:
            if match.group(1) != name or int(match.group(2)) != len(shapes) or int(match.group(3)) != len(shapes):
                log.problem("%s: case line does not give %d groups and results: %s" % (where, len(shapes), line))
            continue

        match = RESULT_LINE.match(line)
        if match:
            index, height, width, cycles, whole, part = (int(field) for field in match.groups())
            bound = 100 * whole + part
            if index <= log.last or index > len(shapes):
                log.problem("%s: result %d out of order" % (where, index))
                continue
            if index != log.last + 1:
                log.problem("%s: no result line for result %d" % (where, log.last + 1))
            log.last = index
            if (height, width) != shapes[index - 1]:
                log.problem("%s: result %d is %d x %d, the case has %d x %d there"
                            % (where, index, height, width, *shapes[index - 1]))
                continue
            if bound != cycle_bound(height, width):
                log.problem("%s: bench bound %s for %d x %d, the interface gives %s"
                            % (where, hundredths(bound), height, width, hundredths(cycle_bound(height, width))))
            log.results.append((height, width, cycles))
            if height == 256 and width == 16 and cycles > PANEL_BOUND:
                pending.append("256 x 16 panel took %d cycles, above %d" % (cycles, PANEL_BOUND))
            if 100 * cycles > bound:
                pending.append("%d x %d panel took %d cycles, above its bound of %s"
                               % (height, width, cycles, hundredths(bound)))
            continue

        match = BOUND_ERROR.match(line) or PANEL_ERROR.match(line)
        if match:
            log.problem("%s: bound error that no result line calls for: %s" % (where, line))
            log.errors.append(match.group(1))
            continue

        match = OTHER_ERROR.match(line)
        if match:
            log.problem("%s: %s" % (where, line))
            log.errors.append(match.group(1))
            continue

        match = SUMMARY_LINE.match(line)
        if match:
            if int(match.group(1)) != log.last:
                log.problem("%s: summary gives %s results, the last result line %d" % (where, match.group(1), log.last))
            continue

        if line == "BENCH PASS":
            log.verdict = "pass"
            if log.errors:
                log.problem("%s: BENCH PASS after %d errors" % (where, len(log.errors)))
            continue

        match = FAIL_LINE.match(line)
        if match:
            log.verdict = "fail"
            log.stopped = int(match.group(2)) >= 4
            if int(match.group(2)) != len(log.errors) or not log.errors or match.group(1) != log.errors[0]:
                log.problem("%s: verdict does not match the errors printed: %s" % (where, line))
            continue

        log.problem("%s: unparsed line: %s" % (where, line))

    if pending:
        log.problem("log ends before the bench reported '%s'" % pending[0])
    if returncode is None:
        log.problem("time-out after %d s" % RUN_TIMEOUT)
    elif log.verdict is None:
        log.problem("log ends without BENCH PASS or BENCH FAIL (exit status %d)" % returncode)
    elif returncode < 0:
        log.problem("simulator ended by signal %d" % -returncode)
    elif (returncode == 0) != (log.verdict == "pass"):
        log.problem("exit status %d with BENCH %s" % (returncode, log.verdict.upper()))
    if log.verdict == "pass" and log.last != len(shapes):
        log.problem("BENCH PASS with %d of %d results" % (log.last, len(shapes)))
    return log


# ============================================================================
# Runs
# ============================================================================

def damage(path, fault):
    """Bad input of the check: the log cut after its third result, or one result line garbled."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    results = [index for index, line in enumerate(lines) if line.startswith("result ")]
    third = results[min(2, len(results) - 1)]
    if fault == "truncate":
        lines = lines[:third + 1]
    else:
        lines[third] = lines[third].replace(" x ", " * ", 1)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("every_shape: fault %s applied to %s at line %d" % (fault, path, third + 1))


def run_chunk(work, binary, period, name, shapes, fault):
    """Runs one chunk; after a bench stop on errors the rest of the chunk runs as a new case."""
    folder = os.path.join(work, "tests", "cases")
    logs = []
    first = 0
    case = name
    while True:
        path = os.path.join(work, "logs", case + ".log")
        try:
            done = subprocess.run([binary, "+test=" + case, "+period_ns=" + period], cwd=work,
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                  timeout=RUN_TIMEOUT)
            text, returncode = done.stdout, done.returncode
        except subprocess.TimeoutExpired as expired:
            text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            text += "\n"
            returncode = None
        with open(path, "w") as handle:
            handle.write(text)
        if fault and name == cases.chunk_name(0) and first == 0:
            damage(path, fault)
        with open(path) as handle:
            log = parse(case, shapes[first:], handle.read(), returncode)
        logs.append((first, log))

        # A stop after four errors leaves shapes without a count
        taken = log.last
        if log.verdict != "fail" or not log.stopped or taken == 0 or first + taken >= len(shapes):
            return logs
        first += taken
        case = "%s_from_%d" % (name, first)
        try:
            cases.write_rest(folder, name, first, case)
        except (OSError, AssertionError, ValueError) as error:
            logs.append((first, Log(case)))
            logs[-1][1].problem("cannot write the rest of the chunk: %s" % error)
            return logs


def sources(rtl, sequencer):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for path in design["files"]:
        base = os.path.relpath(path, "rtl")
        files.append(sequencer if sequencer and base == "lu_sequencer.sv" else os.path.join(rtl, base))
    return design["bench"]["top"], str(design["clocks"][0]["period_ns"]), files + design["bench"]["files"]


def build(work, top, files, jobs):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", top, "-Mdir", os.path.join(work, "obj"), "-Itb",
               "--build-jobs", str(jobs), "sim/ICGx1_ASAP7_75t_R.sv", "sim/fakeram_256x128.sv",
               "sim/fakeregfile_64x64.sv"] + files
    log = os.path.join(work, "build.log")
    try:
        with open(log, "w") as handle:
            done = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
    except subprocess.TimeoutExpired:
        return "build time-out after %d s, see %s" % (BUILD_TIMEOUT, log)
    except OSError as error:
        return "cannot start verilator: %s" % error
    binary = os.path.join(work, "obj", "V" + top)
    if done.returncode != 0 or not os.path.isfile(binary):
        return "build failed, see %s" % log
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Run every legal panel shape once, without stalls, "
                                                 "against the cycle bound N(h, w) of the interface.")
    parser.add_argument("--work", default="build/every_shape")
    parser.add_argument("--jobs", type=int, default=6, help="simulations at once, and build and generator jobs")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL files of design.json")
    parser.add_argument("--sequencer", help="lu_sequencer.sv to use in place of the folder's")
    parser.add_argument("--sample", action="store_true", help="every width at the sample heights only")
    parser.add_argument("--fault", choices=("truncate", "garble"),
                        help="damage the first log of chunk 00 before it is read: cut after its third "
                             "result line, or garble that line; the run must then fail")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    start = time.time()
    work = arguments.work
    failures = []

    # Sources
    top, period, files = sources(arguments.rtl, arguments.sequencer)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print("every_shape: missing source %s" % " ".join(missing))
        print("every_shape: FAIL")
        return 1
    sequencer = [path for path in files if os.path.basename(path) == "lu_sequencer.sv"][0]
    with open(sequencer, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    print("every_shape: commit %s, RTL %s/, sequencer %s (SHA-256 %s)"
          % (commit or "unknown", arguments.rtl, sequencer, digest[:16]))

    # Cases
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)
    for entry in os.listdir(os.path.join(work, "logs")):
        os.remove(os.path.join(work, "logs", entry))
    for entry in ("every_shape.tsv", "misses.tsv", "summary.txt"):
        if os.path.exists(os.path.join(work, entry)):
            os.remove(os.path.join(work, entry))
    folder = os.path.join(work, "tests", "cases")
    cases.write_cases(folder, arguments.sample, arguments.jobs)
    plan = cases.read_manifest(folder)
    planned = [shape for name, shapes in plan for shape in shapes]
    expected = set(cases.sample_shapes()) if arguments.sample else legal_shapes()
    if len(planned) != len(set(planned)) or set(planned) != expected:
        failures.append("the chunks do not hold every shape exactly once")
    print("every_shape: %d shapes in %d chunks, %d jobs, cases in %.0f s"
          % (len(planned), len(plan), arguments.jobs, time.time() - start))

    # Build
    built = time.time()
    problem = build(work, top, files, arguments.jobs)
    if problem:
        print("every_shape: %s" % problem)
        print("every_shape: FAIL")
        return 1
    print("every_shape: build in %.0f s" % (time.time() - built))

    # Runs
    ran = time.time()
    binary = os.path.abspath(os.path.join(work, "obj", "V" + top))
    logs = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run_chunk, work, binary, period, name, shapes, arguments.fault)
                   for name, shapes in plan]
        for (name, shapes), future in zip(plan, futures):
            try:
                logs += [log for first, log in future.result()]
            except (OSError, IndexError, ValueError) as error:
                failures.append("%s: run failed: %s" % (name, error))
    print("every_shape: %d runs (%d after a bench stop) in %.0f s"
          % (len(logs), len(logs) - len(plan), time.time() - ran))

    # Counts of every shape
    counts = {}
    seen = {}
    for log in logs:
        failures += log.problems
        for height, width, cycles in log.results:
            seen[(height, width)] = seen.get((height, width), 0) + 1
            counts[(height, width)] = cycles
    for shape in sorted(expected - set(seen)):
        failures.append("no count for %d x %d" % shape)
    for shape in sorted(shape for shape, times in seen.items() if times > 1):
        failures.append("%d x %d ran %d times" % (*shape, seen[shape]))

    rows = []
    for (height, width), cycles in sorted(counts.items()):
        bound = cycle_bound(height, width)
        rows.append((height, width, cycles, bound, bound - 100 * cycles))
    misses = [row for row in rows if row[4] < 0]
    large = [row for row in rows if row[0] == 256 and row[1] == 16]
    title = "# written by scripts/every_shape.py at commit %s, sequencer %s\n" % (commit or "unknown", sequencer)
    for name, table in (("every_shape.tsv", rows), ("misses.tsv", misses)):
        with open(os.path.join(work, name), "w") as handle:
            handle.write(title + "height\twidth\tcycles\tbound\tmargin\n")
            for height, width, cycles, bound, margin in table:
                handle.write("%d\t%d\t%d\t%s\t%s\n" % (height, width, cycles, hundredths(bound), hundredths(margin)))

    # Summary
    summary = ["every-shape run, written by scripts/every_shape.py%s" % (" --sample" if arguments.sample else ""),
               "commit %s, sequencer %s, SHA-256 %s" % (commit or "unknown", sequencer, digest),
               "%d of %d shapes ran exactly once" % (sum(1 for shape in expected if seen.get(shape) == 1),
                                                     len(expected)),
               "%d of %d shapes within the bound" % (len(rows) - len(misses), len(expected))]
    if rows:
        least = min(rows, key=lambda row: (row[4], row[1], row[0]))
        sharing = sum(1 for row in rows if row[4] == least[4])
        summary.append("least margin %s cycles at %d x %d (%d cycles, bound %s), %d shape%s at that margin"
                       % (hundredths(least[4]), least[0], least[1], least[2], hundredths(least[3]),
                          sharing, "" if sharing == 1 else "s"))
    for height, width, cycles, bound, margin in large:
        summary.append("256 x 16: %d cycles, limit %d" % (cycles, PANEL_BOUND))
        if cycles > PANEL_BOUND:
            failures.append("256 x 16 took %d cycles, above %d" % (cycles, PANEL_BOUND))
    for height, width, cycles, bound, margin in misses:
        summary.append("miss %d x %d: %d cycles, bound %s" % (height, width, cycles, hundredths(bound)))
    summary.append("run time %.0f s with %d jobs" % (time.time() - start, arguments.jobs))
    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")

    for line in summary:
        print("every_shape: %s" % line)
    for failure in failures[:40]:
        print("every_shape: problem: %s" % failure)
    if len(failures) > 40:
        print("every_shape: %d more problems" % (len(failures) - 40))
    print("every_shape: table in %s" % os.path.join(work, "every_shape.tsv"))
    passed = not failures and not misses and len(rows) == len(expected)
    print("every_shape: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
