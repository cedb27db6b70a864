#!/usr/bin/env python3
# ============================================================================
# gen_fma_vectors.py: FMA unit test vectors from the reference model
# ============================================================================
"""Writes tests/cases/fma_vectors.hex for tb/unit/lu_fma_tb.sv.

The first word is the vector count. Each vector is one line of five words:
negate, a, b, c and the expected result.
"""

import argparse
import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import fp32  # noqa: E402

SIGN      = 0x80000000
MIN_NORM  = 0x00800000
MAX_FLOAT = 0x7F7FFFFF
INFINITY  = 0x7F800000


# ============================================================================
# Operand helpers
# ============================================================================

def pack(sign, field, fraction):
    return (sign << 31) | ((field & 0xFF) << 23) | (fraction & 0x007FFFFF)


def random_sign():
    return random.getrandbits(1)


def random_normal(low=1, high=254):
    return pack(random_sign(), random.randint(low, high), random.getrandbits(23))


def random_bits():
    return random.getrandbits(32)


def random_subnormal():
    return pack(random_sign(), 0, random.randint(1, 0x007FFFFF))


def random_nan():
    payload = random.choice([1, 0x00400000, 0x003FFFFF, 0x007FFFFF, random.randint(1, 0x007FFFFF)])
    return pack(random_sign(), 0xFF, payload)


def random_special():
    return random.choice([
        0x00000000, SIGN, INFINITY, INFINITY | SIGN,
        random_nan(), random_subnormal(),
        MIN_NORM, MIN_NORM | SIGN, MAX_FLOAT, MAX_FLOAT | SIGN,
    ])


def field_of(x):
    return (x >> 23) & 0xFF


def with_field(x, field):
    return (x & 0x807FFFFF) | ((field & 0xFF) << 23)


def negated(x):
    return x ^ SIGN


def float_of_integer(sign, value, exponent):
    """Encoding of sign * value * 2^exponent, value odd, normal range only."""
    width = value.bit_length()
    field = exponent + width - 1 + 127
    assert 1 <= field <= 254 and value < (1 << 24)
    return pack(sign, field, (value << (24 - width)) & 0x007FFFFF)


def product_pair(sign, value, exponent):
    """Normal a and b (b a power of two) with a * b = sign * value * 2^exponent."""
    top = exponent + value.bit_length() - 1
    low = max(-126, top - 127)
    high = min(127, top + 126)
    scale = random.randint(low, high)
    return float_of_integer(sign, value, exponent - scale), float_of_integer(0, 1, scale)


def nearest(value):
    """Binary32 encoding nearest to a Python float, saturating at the largest finite."""
    try:
        return struct.unpack(">I", struct.pack(">f", value))[0]
    except OverflowError:
        return MAX_FLOAT | (SIGN if value < 0 else 0)


def value_of(x):
    return struct.unpack(">f", struct.pack(">I", fp32.flush(x)))[0]


def factor_for(a, target):
    """b such that a * b is close to target."""
    return nearest(target / value_of(a))


# ============================================================================
# Vector groups
# ============================================================================

def group_random(count):
    for _ in range(count):
        yield random_bits(), random_bits(), random_bits(), random_sign()


def group_near_product(count):
    # addend exponent close to the product's, including every alignment shift
    for index in range(count):
        a = random_normal(64, 190)
        b = random_normal(64, 190)
        offset = (index % 140) - 60
        field = field_of(a) + field_of(b) - 127 - offset
        c = with_field(random_bits(), min(max(field, 1), 254))
        yield a, b, c, random_sign()


def group_cancellation(count):
    for _ in range(count):
        a = random_normal(40, 214)
        b = random_normal(40, 214)
        negate = random_sign()
        product = fp32.fma(a, b, SIGN, 0)
        if negate:
            c = (product + random.randint(-4, 4)) & 0xFFFFFFFF
        else:
            c = negated((product + random.randint(-4, 4)) & 0xFFFFFFFF)
        if random.random() < 0.3:
            c = (c & 0xFF800000) | (random.getrandbits(23) & ~((1 << random.randint(0, 22)) - 1) & 0x007FFFFF)
        yield a, b, c, negate


def group_short_significands(count):
    # few significand bits so that sums are often exact or exactly halfway
    for _ in range(count):
        values = []
        for _ in range(3):
            bits = random.randint(1, 12)
            value = random.getrandbits(bits) | 1
            values.append(float_of_integer(random_sign(), value, random.randint(-40, 40)))
        yield values[0], values[1], values[2], random_sign()


def group_ties(count):
    for index in range(count):
        kind = index % 3
        if kind == 0:
            # odd significand times 1.5 drops one set bit below the ulp
            a = pack(random_sign(), random.randint(20, 230), random.getrandbits(23) | 1)
            b = pack(random_sign(), 127 + random.randint(-20, 20), 0x00400000)
            c = random.choice([0, SIGN, random_normal(1, 40)])
            yield a, b, c, random_sign()
        elif kind == 1:
            # addend plus an odd multiple of half its ulp
            c = random_normal(40, 220)
            multiple = 2 * random.randint(0, 3) + 1
            a, b = product_pair(random_sign(), multiple, field_of(c) - 151)
            yield a, b, c, random_sign()
        else:
            # addend just above a power of two, less half an ulp below it
            c = pack(random_sign(), random.randint(40, 220), random.choice([0, 1, 2, 3]))
            a, b = product_pair(random_sign(), random.choice([1, 3]), field_of(c) - 152 + random.choice([0, 1]))
            yield a, b, c, random_sign()


def group_overflow(count):
    for _ in range(count):
        a = random.choice([MAX_FLOAT, random_normal(200, 254), pack(0, 254, 0x007FFFFF - random.randint(0, 15))])
        a |= random_sign() << 31
        target = random.randint(250, 258)
        field = max(1, min(254, target - field_of(a) + 127))
        b = pack(random_sign(), field, random.choice([0, random.getrandbits(23), 0x007FFFFF]))
        c = random.choice([
            0, SIGN, MAX_FLOAT, MAX_FLOAT | SIGN,
            pack(random_sign(), random.randint(100, 254), random.getrandbits(23)),
            pack(random_sign(), 230, 0),
        ])
        yield a, b, c, random_sign()


def group_underflow(count):
    smallest = 2.0 ** -126
    for index in range(count):
        kind = index % 4
        sign = -1.0 if random_sign() else 1.0
        if kind == 0:
            # product alone near 2^-126
            a = random_normal(1, 140)
            target = sign * smallest * (1.0 + random.uniform(-2.0 ** -21, 2.0 ** -21))
            b = factor_for(a, target)
            c = random.choice([0, SIGN, random_subnormal()])
        elif kind == 1:
            # product and addend of opposite signs meeting near 2^-126
            c = pack(random_sign(), random.randint(1, 4), random.getrandbits(23))
            a = random_normal(20, 120)
            target = sign * smallest * (1.0 + random.uniform(-2.0 ** -21, 2.0 ** -21)) - value_of(c)
            b = factor_for(a, target)
        elif kind == 2:
            # smallest normal less a product of about half an ulp
            c = random.choice([MIN_NORM, MIN_NORM + 1, MIN_NORM + 2]) | (random_sign() << 31)
            value = random.choice([1, 3, (1 << 24) - 1, random.getrandbits(24) | 1, (1 << 23) + 1])
            a, b = product_pair(random_sign(), value, -151 - value.bit_length() + 1 + random.randint(-2, 1))
        else:
            # product near 2^-126 with a small addend of either sign
            a = random_normal(1, 140)
            target = sign * smallest * (1.0 + random.uniform(-2.0 ** -20, 2.0 ** -20))
            b = factor_for(a, target)
            c = pack(random_sign(), random.randint(1, 2), random.getrandbits(23))
        yield a, b, c, random_sign()


def group_special(count):
    for _ in range(count):
        operands = []
        for _ in range(3):
            operands.append(random_special() if random.random() < 0.6 else random_normal())
        yield operands[0], operands[1], operands[2], random_sign()


def group_zeros():
    zeros = [0x00000000, SIGN, 0x00000001, 0x807FFFFF]
    for a in zeros:
        for b in zeros:
            for c in zeros:
                for negate in (0, 1):
                    yield a, b, c, negate
    for a in zeros + [random_normal() for _ in range(4)]:
        for c in [random_normal(), random_normal(), random_subnormal()]:
            for negate in (0, 1):
                yield a, random_normal(), c, negate
                yield random_normal(), a, c, negate


def group_infinity_nan():
    values = [0x00000000, SIGN, 0x00000005, INFINITY, INFINITY | SIGN, 0x7FC00000, 0xFFC00000,
              0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF, 0x3F800000, 0xBF800000, MAX_FLOAT, MIN_NORM]
    for a in values:
        for b in values:
            for c in values:
                yield a, b, c, random_sign()


def group_scaling(count):
    for index in range(count):
        if index % 5 == 0:
            a = random_special()
        else:
            a = random_normal()
        b = random.choice([random_normal(), random_normal(100, 150), random_special()])
        yield a, b, SIGN, 0


def group_exponent_sweep():
    # every product exponent against every addend exponent band
    for field_a in range(0, 256, 5):
        for field_b in range(0, 256, 7):
            a = pack(random_sign(), field_a, random.getrandbits(23))
            b = pack(random_sign(), field_b, random.getrandbits(23))
            c = pack(random_sign(), random.randint(0, 255), random.getrandbits(23))
            yield a, b, c, random_sign()


# ============================================================================
# Output
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "fma_vectors.hex"))
    parser.add_argument("--seed", type=int, default=20240)
    args = parser.parse_args()

    random.seed(args.seed)
    groups = [
        ("random bits",         group_random(6000)),
        ("near product",        group_near_product(5600)),
        ("cancellation",        group_cancellation(6000)),
        ("short significands",  group_short_significands(4000)),
        ("ties",                group_ties(3000)),
        ("near overflow",       group_overflow(2000)),
        ("near underflow",      group_underflow(4000)),
        ("special operands",    group_special(2000)),
        ("zeros",               group_zeros()),
        ("infinities and NaNs", group_infinity_nan()),
        ("scaling",             group_scaling(2000)),
        ("exponent sweep",      group_exponent_sweep()),
    ]

    lines = []
    for name, group in groups:
        start = len(lines)
        for a, b, c, negate in group:
            result = fp32.fma(a, b, c, negate)
            lines.append(f"{negate:08x} {a:08x} {b:08x} {c:08x} {result:08x}")
        print(f"{name:20s} {len(lines) - start:6d}")

    with open(args.out, "w") as handle:
        handle.write(f"{len(lines):08x}\n")
        handle.write("\n".join(lines))
        handle.write("\n")
    print(f"{'total':20s} {len(lines):6d} -> {os.path.relpath(args.out, ROOT)}")


if __name__ == "__main__":
    main()
