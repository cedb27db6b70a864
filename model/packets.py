# ============================================================================
# packets.py: beats, packets and stream behaviour of the engine
# ============================================================================

from dataclasses import dataclass, field

from model.fp32 import flush
from model.lu import factor

KIND_CONFIGURATION = 0x01
KIND_PANEL         = 0x02
KIND_RESULT        = 0x03

RESET_HEIGHT = 256
RESET_WIDTH  = 16


# ============================================================================
# Beats
# ============================================================================

def beat(words):
    assert len(words) == 4
    value = 0
    for q, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * q)
    return value


def words(data):
    return [(data >> (32 * q)) & 0xFFFFFFFF for q in range(4)]


def kind(data):
    return data & 0xFF


def header_height(data):
    return (data >> 32) & 0x1FF


def header_width(data):
    return (data >> 64) & 0x1F


def header_tag(data):
    return (data >> 96) & 0xFFFFFFFF


def beats_per_column(height):
    return (height + 3) // 4


def legal_size(height, width):
    return 1 <= height <= 256 and 1 <= width <= 16 and width <= height


# ============================================================================
# Packets
# ============================================================================

# A packet is a list of (data, last) pairs.

def configuration_packet(height, width, reserved=0, last=True):
    """Reserved bits are ORed in outside the height and width fields."""
    data = KIND_CONFIGURATION | ((height & 0x1FF) << 32) | ((width & 0x1F) << 64)
    data |= reserved & ~((0xFF) | (0x1FF << 32) | (0x1F << 64))
    return [(data, last)]


def panel_data(height, width, matrix, padding=None):
    """Column-major data beats of a panel; padding gives the words past the height."""
    padding = padding or [0]
    beats = []
    count = 0
    for column in range(width):
        for m in range(beats_per_column(height)):
            values = []
            for q in range(4):
                row = 4 * m + q
                if row < height:
                    values.append(matrix[row][column])
                else:
                    values.append(padding[count % len(padding)])
                    count += 1
            beats.append(beat(values))
    return beats


def panel_packet(tag, height, width, matrix, padding=None, reserved=0):
    header = KIND_PANEL | ((tag & 0xFFFFFFFF) << 96) | (reserved & ~(0xFF | (0xFFFFFFFF << 96)))
    data = panel_data(height, width, matrix, padding)
    return [(header, False)] + [(value, index == len(data) - 1) for index, value in enumerate(data)]


def result_packet(tag, result):
    header = KIND_RESULT | (result.height << 32) | (result.width << 64) | ((tag & 0xFFFFFFFF) << 96)
    data = panel_data(result.height, result.width, result.data, [0])
    trailer = 0
    for j, row in enumerate(result.permutation):
        trailer |= row << (8 * j)
    flags = result.zero_pivot | (result.nonfinite << 16)
    beats = [header] + data + [trailer, flags]
    return [(value, index == len(beats) - 1) for index, value in enumerate(beats)]


def unpack_panel(height, width, beats):
    """Matrix of a panel's data beats, flushed, padding stored as +0."""
    matrix = [[0] * width for row in range(height)]
    count = beats_per_column(height)
    for column in range(width):
        for m in range(count):
            values = words(beats[column * count + m])
            for q in range(4):
                row = 4 * m + q
                if row < height:
                    matrix[row][column] = flush(values[q])
    return matrix


# ============================================================================
# Engine
# ============================================================================

@dataclass
class Outcome:
    """What the engine does with one input packet (a run of beats ending at in_last)."""
    beats:         list
    dropped:       bool
    error_beat:    int = None                          # beat that makes it malformed
    result:        list = field(default_factory=list)
    factorization: object = None


class Engine:

    def __init__(self):
        self.reset()

    def reset(self):
        self.height = RESET_HEIGHT
        self.width = RESET_WIDTH
        self.status_error = False
        self.status_zero_pivot = False

    def take(self, beats):
        """Handle one packet; only its final beat may have in_last high."""
        assert all(not last for data, last in beats[:-1]) and beats[-1][1]
        header = beats[0][0]

        if kind(header) == KIND_CONFIGURATION:
            if len(beats) != 1 or not legal_size(header_height(header), header_width(header)):
                return self._drop(beats, 0)
            self.height = header_height(header)
            self.width = header_width(header)
            self.status_error = False
            return Outcome(beats, False)

        if kind(header) != KIND_PANEL:
            return self._drop(beats, 0)

        height = self.height
        width = self.width
        expected = width * beats_per_column(height)
        if len(beats) == 1:
            return self._drop(beats, 0)
        if len(beats) < expected + 1:
            return self._drop(beats, len(beats) - 1)
        if len(beats) > expected + 1:
            return self._drop(beats, expected)

        matrix = unpack_panel(height, width, [data for data, last in beats[1:]])
        result = factor(height, width, matrix)
        self.status_zero_pivot = result.zero_pivot != 0
        return Outcome(beats, False, None, result_packet(header_tag(header), result), result)

    def _drop(self, beats, error_beat):
        self.status_error = True
        return Outcome(beats, True, error_beat)


def split(beats):
    """Cut a beat stream into packets at in_last; an unfinished tail is returned apart."""
    packets = []
    current = []
    for data, last in beats:
        current.append((data, last))
        if last:
            packets.append(current)
            current = []
    return packets, current


def run(packets, engine=None):
    """Outcomes for a list of input packets, which may be cut anywhere.

    The engine sees packets where in_last is high, not where the list cuts
    them, so a packet that lacks in_last swallows the beats that follow.
    """
    engine = engine or Engine()
    stream = [pair for packet in packets for pair in packet]
    whole, tail = split(stream)
    assert not tail, "input ends inside a packet"
    return [engine.take(packet) for packet in whole]


def expected_output(packets, engine=None):
    return [pair for outcome in run(packets, engine) for pair in outcome.result]
