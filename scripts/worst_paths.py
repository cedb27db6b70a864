#!/usr/bin/env python3
# ============================================================================
# worst_paths.py: trimmed worst path of OpenSTA path reports
# ============================================================================

import argparse
import os
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
GAP = "    ..."
STAGES_KEPT = 3


def fail(path, message):
    print(f"worst_paths: {path}: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(path, f"cannot be read ({error})")


# Report rows

class Row:
    def __init__(self, line):
        tokens = line.split()
        count = 0
        while count < len(tokens) and NUMBER.match(tokens[count]):
            count += 1
        self.numbers = [float(token) for token in tokens[:count]]
        rest = tokens[count:]
        self.edge = rest[0] if rest and rest[0] in ("^", "v") else None
        if self.edge:
            rest = rest[1:]
        self.text = " ".join(rest)
        self.is_pin = self.edge is not None and count >= 3 and len(rest) in (1, 2)
        self.is_driver = self.is_pin and count > 3

    @property
    def delay(self):
        return self.numbers[-2]


def first_path(path, lines):
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        fail(path, "no path in the report")
    end = starts[1] if len(starts) > 1 else len(lines)
    return [line.rstrip() for line in lines[starts[0]:end]]


def find(path, rows, label, begin, end):
    for index in range(begin, end):
        if rows[index].text == label:
            return index
    fail(path, f"no line '{label}' in the first path")


# Lines kept of a path

def kept_lines(path, lines):
    rows = [Row(line) for line in lines]

    endpoint = next((index for index, line in enumerate(lines) if line.startswith("Endpoint:")), None)
    if endpoint is None:
        fail(path, "no line 'Endpoint:' in the first path")
    head_end = endpoint + 1
    while head_end < len(lines) and lines[head_end][:1].isspace() and lines[head_end].strip():
        head_end += 1
    kept = set(range(head_end))

    arrival = find(path, rows, "data arrival time", head_end, len(lines))
    required = find(path, rows, "data required time", arrival + 1, len(lines))

    slack_lines = [index for index in range(required + 1, len(lines)) if "slack" in lines[index]]
    if not slack_lines:
        fail(path, "no slack line in the first path")
    slack = SLACK.match(lines[slack_lines[0]])
    if not slack:
        fail(path, f"slack line does not parse: '{lines[slack_lines[0]].strip()}'")
    kept.add(slack_lines[0])

    # Launch
    input_delay = next((index for index in range(head_end, arrival)
                        if rows[index].text == "input external delay"), None)
    launch_end = input_delay if input_delay is not None else arrival
    clock_pin = next((index for index in range(head_end, launch_end)
                      if rows[index].is_pin and not rows[index].is_driver), None)
    if clock_pin is not None:
        kept.add(clock_pin)
    if input_delay is not None:
        kept.add(input_delay)
        start = input_delay + 1
    elif clock_pin is not None:
        start = clock_pin + 1
    else:
        fail(path, "neither a launch clock pin nor an input external delay in the first path")

    # Data path
    if not rows[arrival - 1].is_pin:
        fail(path, "no endpoint pin line above 'data arrival time'")
    stages = [index for index in range(start, arrival - 1) if rows[index].is_driver]
    stages.sort(key=lambda index: rows[index].delay, reverse=True)
    kept.update(stages[:STAGES_KEPT])
    kept.update((arrival - 1, arrival))

    # Capture
    capture = [index for index in range(arrival + 1, required) if rows[index].is_pin]
    if capture:
        capture_start = capture[-1]
    else:
        edges = [index for index in range(arrival + 1, required)
                 if re.match(r"clock \S+ \((rise|fall) edge\)$", rows[index].text)]
        if not edges:
            fail(path, "neither a capture clock pin nor a clock edge line in the first path")
        capture_start = edges[0] + 1
    kept.update(range(capture_start, required + 1))

    return sorted(kept), float(slack.group(1))


def excerpt(lines, kept):
    text = []
    previous = -1
    for index in kept:
        gap = index - previous - 1
        if previous >= 0 and gap == 1:
            text.append(lines[previous + 1])
        elif gap > 1:
            text.append(GAP)
        text.append(lines[index])
        previous = index
    return text


def worst_path(path):
    lines = first_path(path, read_lines(path))
    kept, slack = kept_lines(path, lines)
    return excerpt(lines, kept), slack


# Blocks

def shown_path(path):
    # From the timing folder on, which names the report within its configuration
    parts = os.path.normpath(path).split(os.sep)
    if "timing" in parts:
        last = len(parts) - 1 - parts[::-1].index("timing")
        return "/".join(parts[last:])
    return path


def block(entry):
    label, _, paths = entry.partition("=")
    paths = paths.split(",")
    lines, _ = worst_path(paths[0])

    title = f"== {label}: {shown_path(paths[0])}"
    others = []
    for other in paths[1:]:
        _, slack = worst_path(other)
        corner = os.path.basename(os.path.dirname(os.path.abspath(other)))
        others.append(f"{corner} {slack * 1000:+.1f} ps")
    if others:
        title += f" ({', '.join(others)})"
    return [title, ""] + lines


def entry_argument(text):
    label, equals, paths = text.partition("=")
    if not equals or not label.strip() or not paths or "" in paths.split(","):
        raise argparse.ArgumentTypeError(f"'{text}' is not LABEL=PATH[,PATH...]")
    return text


def main():
    parser = argparse.ArgumentParser(
        description="Trimmed worst path of each OpenSTA path report (setup.rpt, hold.rpt).")
    parser.add_argument("--header", action="append", required=True,
                        help="header line of the excerpt; may be given more than once")
    parser.add_argument("--out", help="output file (default: stdout)")
    parser.add_argument("entries", nargs="+", type=entry_argument, metavar="LABEL=PATH[,PATH...]",
                        help="block title and report; further reports of the same check "
                             "add their worst slack, named by their corner folder, to the title")
    arguments = parser.parse_args()

    text = [line for header in arguments.header for line in header.splitlines()]
    for entry in arguments.entries:
        text += [""] + block(entry)
    output = "\n".join(text) + "\n"

    if arguments.out:
        try:
            with open(arguments.out, "w") as stream:
                stream.write(output)
        except OSError as error:
            fail(arguments.out, f"cannot be written ({error})")
    else:
        sys.stdout.write(output)


if __name__ == "__main__":
    main()
