#!/usr/bin/env python3
# ============================================================================
# test_fp32.py: hand-computed and random checks of model/fp32.py
# ============================================================================

import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.fp32 import CANONICAL_NAN, flush, fma, key, recip

ONE       = 0x3F800000
TWO       = 0x40000000
MIN_NORM  = 0x00800000
MAX_FLOAT = 0x7F7FFFFF
PLUS_INF  = 0x7F800000
MINUS_INF = 0xFF800000
MINUS     = 0x80000000


def check(name, got, expected):
    assert got == expected, "%s: got %08x, expected %08x" % (name, got, expected)


# ============================================================================
# Hand-computed cases
# ============================================================================

# flush and key
check("flush min subnormal",  flush(0x00000001), 0x00000000)
check("flush neg subnormal",  flush(0x807FFFFF), 0x80000000)
check("flush min normal",     flush(MIN_NORM),   MIN_NORM)
check("flush nan",            flush(0x7FC00001), 0x7FC00001)
check("flush negative zero",  flush(MINUS),      MINUS)
check("key negative",         key(0xBF800000),   0x3F800000)
check("key negative nan",     key(0xFFFFFFFF),   0x7FFFFFFF)

# plain products and sums
check("1 + 1*1",              fma(ONE, ONE, ONE, False), TWO)
check("2 - 1*1",              fma(ONE, ONE, TWO, True),  ONE)
check("3 * 3",                fma(0x40400000, 0x40400000, 0, False), 0x41100000)
check("scale 3 by 1/3",       fma(0x40400000, 0x3EAAAAAB, MINUS, False), ONE)

# ties to even: 1 + 2^-24 stays 1, (1 + 2^-23) + 2^-24 goes to 1 + 2^-22
check("tie down to even",     fma(0x39800000, 0x39800000, ONE, False),        ONE)
check("tie up to even",       fma(0x39800000, 0x39800000, 0x3F800001, False), 0x3F800002)
check("above tie",            fma(0x39800001, 0x39800000, ONE, False),        0x3F800001)
check("negative tie",         fma(0x39800000, 0x39800000, 0xBF800001, True),  0xBF800002)

# tininess after rounding at 2^-126
check("2^-126 - 2^-151 rounds to 2^-126",  fma(0x1A000000, 0x19800000, MIN_NORM, True),  MIN_NORM)
check("2^-126 - 2^-150 is +0",             fma(0x1A000000, 0x1A000000, MIN_NORM, True),  0x00000000)
check("-2^-126 + 2^-150 is -0",            fma(0x1A000000, 0x1A000000, 0x80800000, False), MINUS)
check("2^-64 * 2^-63 is +0",               fma(0x1F800000, 0x20000000, 0, False),        0x00000000)
check("-2^-64 * 2^-63 is -0",              fma(0x9F800000, 0x20000000, MINUS, False),    MINUS)
check("2^-63 * 2^-63 is 2^-126",           fma(0x20000000, 0x20000000, 0, False),        MIN_NORM)

# exact zero signs
check("1 - 1*1 is +0",                     fma(ONE, ONE, ONE, True),        0x00000000)
check("-1 + 1*1 is +0",                    fma(ONE, ONE, 0xBF800000, False), 0x00000000)
check("-0 - 0*1 is -0",                    fma(0, ONE, MINUS, True),        MINUS)
check("-0 + 0*1 is +0",                    fma(0, ONE, MINUS, False),       0x00000000)
check("+0 - 0*1 is +0",                    fma(0, ONE, 0, True),            0x00000000)
check("scale -0 keeps -0",                 fma(MINUS, 0x3F000000, MINUS, False), MINUS)
check("scale +0 keeps +0",                 fma(0, 0x3F000000, MINUS, False), 0x00000000)
check("scale +0 by -r is -0",              fma(0, 0xBF000000, MINUS, False), MINUS)
check("zero product keeps c",              fma(0, ONE, 0xC0A00000, True),   0xC0A00000)
check("subnormal product keeps c",         fma(0x00000001, ONE, 0x40A00000, False), 0x40A00000)
check("subnormal c read as -0",            fma(0, ONE, 0x80000001, True),   MINUS)

# infinities
check("inf - inf is nan",                  fma(PLUS_INF, ONE, PLUS_INF, True),   CANONICAL_NAN)
check("inf + inf is inf",                  fma(PLUS_INF, ONE, PLUS_INF, False),  PLUS_INF)
check("-inf*1 + inf is nan",               fma(MINUS_INF, ONE, PLUS_INF, False), CANONICAL_NAN)
check("inf product, finite addend",        fma(MINUS_INF, TWO, 0x40A00000, False), MINUS_INF)
check("inf product negated",               fma(MINUS_INF, TWO, 0x40A00000, True),  PLUS_INF)
check("finite product, inf addend",        fma(TWO, TWO, MINUS_INF, True),       MINUS_INF)
check("zero product, inf addend",          fma(0, TWO, PLUS_INF, True),          PLUS_INF)
check("0 * inf is nan",                    fma(0, PLUS_INF, ONE, False),         CANONICAL_NAN)
check("inf * -0 is nan",                   fma(PLUS_INF, MINUS, ONE, False),     CANONICAL_NAN)
check("subnormal * inf is nan",            fma(0x00000010, PLUS_INF, ONE, False), CANONICAL_NAN)

# NaN canonicalisation
check("signalling nan a",                  fma(0x7F800001, ONE, ONE, False),  CANONICAL_NAN)
check("negative nan c",                    fma(ONE, ONE, 0xFFFFFFFF, True),   CANONICAL_NAN)
check("nan b with inf a",                  fma(PLUS_INF, 0xFFC00000, 0, False), CANONICAL_NAN)
check("nan c with zero product",           fma(0, 0, 0x7FC12345, False),      CANONICAL_NAN)

# overflow
check("2^64 * 2^64 is inf",                fma(0x5F800000, 0x5F800000, 0, False), PLUS_INF)
check("-2^64 * 2^64 is -inf",              fma(0xDF800000, 0x5F800000, 0, False), MINUS_INF)
check("max + half ulp rounds to inf",      fma(0x59800000, 0x59000000, MAX_FLOAT, False), PLUS_INF)
check("max + quarter ulp stays max",       fma(0x59000000, 0x59000000, MAX_FLOAT, False), MAX_FLOAT)
check("-max - half ulp rounds to -inf",    fma(0x59800000, 0x59000000, 0xFF7FFFFF, True), MINUS_INF)

# reciprocal
check("recip 1",                           recip(ONE),        ONE)
check("recip -2",                          recip(0xC0000000), 0xBF000000)
check("recip 3",                           recip(0x40400000), 0x3EAAAAAB)
check("recip 10",                          recip(0x41200000), 0x3DCCCCCD)
check("recip 2^-126",                      recip(MIN_NORM),   0x7E800000)
check("recip 2^126",                       recip(0x7E800000), MIN_NORM)
check("recip just below 2^126 rounds up",   recip(0x7E7FFFFF), 0x00800001)
check("recip just above 2^126 is +0",      recip(0x7E800001), 0x00000000)
check("recip 2^127 is +0",                 recip(0x7F000000), 0x00000000)
check("recip -max is -0",                  recip(0xFF7FFFFF), MINUS)
check("recip inf",                         recip(PLUS_INF),   0x00000000)
check("recip -inf",                        recip(MINUS_INF),  MINUS)
check("recip +0",                          recip(0),          PLUS_INF)
check("recip -0",                          recip(MINUS),      MINUS_INF)
check("recip subnormal",                   recip(0x80000001), MINUS_INF)
check("recip nan",                         recip(0xFF800001), CANONICAL_NAN)


# ============================================================================
# Random cross-check against rational arithmetic
# ============================================================================

def to_fraction(x):
    field = (x >> 23) & 0xFF
    value = Fraction((1 << 23) | (x & 0x7FFFFF), 1 << 23) * Fraction(2) ** (field - 127)
    return -value if x >> 31 else value


def nearest(value):
    """Nearest binary32 of a non-zero rational, by search over the encodings."""
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    low, high = 0x00800000, 0x7F7FFFFF
    if magnitude >= to_fraction(high) + Fraction(2) ** 103:
        return sign | PLUS_INF
    if magnitude <= to_fraction(low):
        below = to_fraction(low) - Fraction(2) ** -150
        return sign | (low if magnitude >= below else 0)
    while high - low > 1:
        middle = (low + high) // 2
        if to_fraction(middle) <= magnitude:
            low = middle
        else:
            high = middle
    distance_low = magnitude - to_fraction(low)
    distance_high = to_fraction(high) - magnitude
    if distance_low < distance_high or (distance_low == distance_high and low % 2 == 0):
        return sign | low
    return sign | high


def random_operand(generator):
    sign = generator.getrandbits(1) << 31
    field = generator.randint(90, 164)
    return sign | (field << 23) | generator.getrandbits(23)


generator = random.Random(20240901)
for trial in range(3000):
    a = random_operand(generator)
    b = random_operand(generator)
    c = random_operand(generator)
    if trial % 3 == 0:
        # near cancellation
        c = fma(a, b, 0, False) ^ (generator.getrandbits(1) << 31)
        c ^= generator.getrandbits(3)
    negate = bool(generator.getrandbits(1))
    exact = to_fraction(c) + (-1 if negate else 1) * to_fraction(a) * to_fraction(b)
    expected = 0 if exact == 0 else nearest(exact)
    check("random fma %08x %08x %08x %d" % (a, b, c, negate), fma(a, b, c, negate), expected)

for trial in range(1000):
    v = random_operand(generator)
    if trial % 4 == 0:
        v = (v & 0x807FFFFF) | (generator.choice([1, 2, 252, 253, 254]) << 23)
    check("random recip %08x" % v, recip(v), nearest(1 / to_fraction(v)))

# the model should agree with the host for plain in-range products
for trial in range(1000):
    a = random_operand(generator)
    b = random_operand(generator)
    host = struct.unpack("<I", struct.pack("<f", struct.unpack("<f", struct.pack("<I", a))[0]
                                           * struct.unpack("<f", struct.pack("<I", b))[0]))[0]
    check("host product %08x %08x" % (a, b), fma(a, b, MINUS, False), host)

print("test_fp32: all checks passed")
