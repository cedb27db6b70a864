#!/usr/bin/env python3
# ============================================================================
# test_packets.py: packet coding, stream rules and the case files
# ============================================================================

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)

from model import packets
from model.lu import factor
from model.packets import (Engine, beat, configuration_packet, expected_output, panel_packet,
                           result_packet, run, words)

CASES = os.path.join(ROOT, "tests", "cases")


# ============================================================================
# Coding
# ============================================================================

assert beat([1, 2, 3, 4]) == 0x00000004_00000003_00000002_00000001
assert words(0x00000004_00000003_00000002_00000001) == [1, 2, 3, 4]
assert configuration_packet(256, 16) == [(0x00000000_00000010_00000100_00000001, True)]
assert configuration_packet(5, 3, reserved=(1 << 128) - 1)[0][0] == \
    0xFFFFFFFF_FFFFFFE3_FFFFFE05_FFFFFF01

# 5 x 2 panel: two beats per column, rows 5 to 7 of the second beat are padding
matrix = [[0x3F800000 + 16 * row + column for column in range(2)] for row in range(5)]
packet = panel_packet(0xCAFEF00D, 5, 2, matrix, [0x7F800000])
assert len(packet) == 5 and [last for data, last in packet] == [False, False, False, False, True]
assert packet[0][0] == 0xCAFEF00D_00000000_00000000_00000002
assert words(packet[1][0]) == [0x3F800000, 0x3F800010, 0x3F800020, 0x3F800030]
assert words(packet[2][0]) == [0x3F800040, 0x7F800000, 0x7F800000, 0x7F800000]
assert words(packet[3][0]) == [0x3F800001, 0x3F800011, 0x3F800021, 0x3F800031]

# result of the same panel with the reset-free configuration 5 x 2
output = expected_output([configuration_packet(5, 2), packet])
assert len(output) == 1 + 4 + 2 and [last for data, last in output].count(True) == 1 and output[-1][1]
assert output[0][0] == 0xCAFEF00D_00000002_00000005_00000003
assert words(output[2][0])[1:] == [0, 0, 0]
assert output[-2][0] == 4 | (0 << 8), "%x" % output[-2][0]
assert output[-1][0] == 0

# subnormals are flushed as they are accepted
packet = panel_packet(1, 4, 1, [[0x00000001], [0x80400000], [0x3F800000], [0x00800000]])
outcome = run([configuration_packet(4, 1), packet])[1]
assert outcome.factorization.permutation == [2]
assert [row[0] for row in outcome.factorization.data] == [0, 0x80000000, 0x3F800000, 0x00800000]

# trailer layout for 16 columns and flags
result = factor(16, 16, [[0x3F800000 if column == 15 - row else 0 for column in range(16)] for row in range(16)])
trailer = result_packet(0, result)[-2:]
assert trailer[0][0] == sum((15 - j) << (8 * j) for j in range(16)), "%x" % trailer[0][0]
assert trailer[1][0] == 0
result = factor(4, 2, [[0, 0x7F800000], [0, 0], [0x80000000, 0], [0, 0]])
assert result_packet(0, result)[-1][0] == (0b01 | (0b10 << 16))


# ============================================================================
# Stream rules against a beat-by-beat parser
# ============================================================================

class BeatParser:
    """Parses one beat per call as the interface describes; independent of Engine."""

    def __init__(self):
        self.height, self.width = 256, 16
        self.state = "header"
        self.error = False
        self.results = []

    def step(self, data, last):
        kind = data & 0xFF
        if self.state == "header":
            if kind == 0x01:
                height = (data >> 32) & 0x1FF
                width = (data >> 64) & 0x1F
                if last and 1 <= height <= 256 and 1 <= width <= 16 and width <= height:
                    self.height, self.width = height, width
                    self.error = False
                else:
                    self.malformed(last)
            elif kind == 0x02 and not last:
                self.state = "data"
                self.remaining = self.width * ((self.height + 3) // 4)
                self.tag = data >> 96
                self.size = (self.height, self.width)
            else:
                self.malformed(last)
        elif self.state == "data":
            self.remaining -= 1
            if last and self.remaining == 0:
                self.results.append((self.tag, self.size))
                self.state = "header"
            elif last or self.remaining == 0:
                self.malformed(last)
        else:
            if last:
                self.state = "header"

    def malformed(self, last):
        self.error = True
        self.state = "header" if last else "drop"


def compare_with_parser(beats):
    parser = BeatParser()
    engine = Engine()
    whole, tail = packets.split(beats)
    for packet in whole:
        outcome = engine.take(packet)
        before = parser.error
        errors = []
        for data, last in packet:
            parser.step(data, last)
            errors.append(parser.error)
        if outcome.dropped:
            assert errors[outcome.error_beat]
            assert before or not any(errors[:outcome.error_beat])
        assert parser.error == engine.status_error
        assert (parser.height, parser.width) == (engine.height, engine.width)
        if outcome.result:
            tag, size = parser.results.pop()
            assert (outcome.factorization.height, outcome.factorization.width) == size
            assert outcome.result[0][0] >> 96 == tag
        else:
            assert not parser.results


generator = random.Random(11)
for trial in range(300):
    beats = []
    for item in range(generator.randint(1, 12)):
        choice = generator.randrange(6)
        height = generator.choice([0, 1, 3, 4, 5, 8, 17, 256, 257])
        width = generator.choice([0, 1, 2, 3, 16, 17])
        if choice == 0:
            beats += configuration_packet(height, width, last=generator.randrange(4) != 0)
        elif choice == 1:
            count = generator.randint(0, 12)
            beats += [(generator.getrandbits(128), False) for beat_index in range(count)]
        else:
            beats.append((0x02 | (generator.getrandbits(32) << 96), False))
            count = generator.randint(0, 9)
            beats += [(generator.getrandbits(128), False) for beat_index in range(count)]
        if generator.randrange(3):
            beats.append((generator.choice([0x01, 0x02, 0x03, 0x00]) | generator.getrandbits(8) << 32, True))
    compare_with_parser(beats)

# configuration while error: reset value kept, error cleared only by a legal one
engine = Engine()
engine.take(configuration_packet(0, 0))
assert engine.status_error and (engine.height, engine.width) == (256, 16)
engine.take(configuration_packet(300, 1))
assert engine.status_error and (engine.height, engine.width) == (256, 16)
engine.take(configuration_packet(300 & 0xFF, 1))
assert not engine.status_error and (engine.height, engine.width) == (44, 1)

# status_zero_pivot follows the last result
engine.take(configuration_packet(2, 1))
engine.take(panel_packet(0, 2, 1, [[0], [0x80000000]]))
assert engine.status_zero_pivot
engine.take(panel_packet(0, 2, 1, [[0], [0x3F800000]]))
assert not engine.status_zero_pivot
print("test_packets: coding and stream rules pass")


# ============================================================================
# Case files
# ============================================================================

def read_case(path):
    lines = [line.strip() for line in open(path)]
    assert lines[0] == "// generated by model/gen_cases.py; do not edit", path
    values = []
    for line in lines:
        if line.startswith("//"):
            assert not values, "%s: comment after data" % path
            continue
        assert len(line) == 33 and all(c in "0123456789abcdef" for c in line), "%s: %r" % (path, line)
        values.append(int(line, 16))
    assert values[-1] == 1 << 131, "%s: no end marker" % path
    assert all(value >> 131 == 0 for value in values[:-1])
    assert len(lines) < 5000, path
    return values[:-1]


names = sorted({name.rsplit(".", 1)[0] for name in os.listdir(CASES) if name.endswith((".in", ".out"))})
assert {"workload", "shapes", "short", "special", "malformed", "config_after", "reset"} <= set(names), names
for name in names:
    inputs = read_case(os.path.join(CASES, name + ".in"))
    outputs = read_case(os.path.join(CASES, name + ".out"))
    assert all((value >> 129) & 1 == 0 for value in outputs)

    # rerun every group on a fresh engine
    groups = []
    for value in inputs:
        if (value >> 130) & 1:
            groups.append([])
        groups[-1].append(value)
    expected = []
    for group_index, group in enumerate(groups):
        beats = [(value & ((1 << 128) - 1), bool((value >> 128) & 1)) for value in group]
        outcomes = run([beats])
        assert group_index == 0 or packets.kind(beats[0][0]) == packets.KIND_CONFIGURATION
        marks = [bool((value >> 129) & 1) for value in group]
        assert marks == [outcome.dropped for outcome in outcomes for pair in outcome.beats], name
        results = [pair for outcome in outcomes for pair in outcome.result]
        assert results, "%s: group %d without result" % (name, group_index)
        expected += [data | (int(last) << 128) | ((index == 0) << 130) for index, (data, last) in enumerate(results)]
    assert outputs == expected, "%s: expected output differs" % name
    print("test_packets: %-13s %5d input beats, %5d output beats, %2d groups"
          % (name, len(inputs), len(outputs), len(groups)))
