#!/usr/bin/env python3
# ============================================================================
# test_lu.py: cross-checks of model/lu.py
# ============================================================================

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.fp32 import SIGN_BIT, fma, flush, key, recip
from model.lu import factor


# ============================================================================
# Right-looking reference with explicit row exchanges
# ============================================================================

def factor_right_looking(height, width, matrix):
    rows = [list(matrix[row][:width]) for row in range(height)]
    origin = list(range(height))
    zero_pivot = 0
    nonfinite = 0
    for j in range(width):
        magnitudes = [key(rows[i][j]) for i in range(j, height)]
        best = max(magnitudes)
        pivot = j + magnitudes.index(best)
        if best >= 0x7F800000:
            nonfinite |= 1 << j
        if best == 0:
            zero_pivot |= 1 << j
        else:
            rows[j], rows[pivot] = rows[pivot], rows[j]
            origin[j], origin[pivot] = origin[pivot], origin[j]
            reciprocal = recip(rows[j][j])
            for i in range(j + 1, height):
                rows[i][j] = fma(rows[i][j], reciprocal, SIGN_BIT, False)

        # trailing update, one step of every later column
        for column in range(j + 1, width):
            for i in range(j + 1, height):
                rows[i][column] = fma(rows[i][j], rows[j][column], rows[i][column], True)

    data = [None] * height
    for i in range(height):
        data[origin[i]] = rows[i]
    return data, origin[:width], zero_pivot, nonfinite


# ============================================================================
# Panels
# ============================================================================

def random_value(generator, low=-8, high=8):
    sign = generator.getrandbits(1) << 31
    return sign | ((127 + generator.randint(low, high)) << 23) | generator.getrandbits(23)


SPECIALS = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
            0x7F800001, 0x00000001, 0x807FFFFF, 0x7F7FFFFF, 0xFF000000, 0x00800000,
            0x3F800000, 0xBF800000, 0x7E800001]


def random_panel(generator, height, width, special_rate):
    matrix = []
    for row in range(height):
        values = []
        for column in range(width):
            if generator.random() < special_rate:
                values.append(generator.choice(SPECIALS))
            else:
                values.append(random_value(generator))
        matrix.append([flush(value) for value in values])
    return matrix


def shape(generator):
    width = generator.randint(1, 16)
    height = generator.randint(width, generator.choice([width, 24, 64, 256]))
    return height, width


generator = random.Random(7)
trials = 0
for trial in range(160):
    height, width = shape(generator)
    special_rate = generator.choice([0.0, 0.0, 0.02, 0.2])
    matrix = random_panel(generator, height, width, special_rate)
    if trial % 5 == 0:
        # exact ties and whole zero columns
        for row in range(height):
            matrix[row][generator.randrange(width)] = generator.choice([0x40400000, 0xC0400000, 0, 0x80000000])
    result = factor(height, width, matrix)
    data, permutation, zero_pivot, nonfinite = factor_right_looking(height, width, matrix)
    assert result.data == data, "data mismatch in trial %d (%d x %d)" % (trial, height, width)
    assert result.permutation == permutation, "permutation mismatch in trial %d" % trial
    assert result.zero_pivot == zero_pivot, "zero pivot mismatch in trial %d" % trial
    assert result.nonfinite == nonfinite, "non-finite mismatch in trial %d" % trial
    trials += 1
print("test_lu: %d panels agree with the right-looking reference" % trials)


# ============================================================================
# Hand-checked panels
# ============================================================================

# trailer example of the interface: column 0 pivot at physical 5, column 1
# pivot at the displaced row 0
matrix = [[0x3F800000, 0x41000000]] + [[0x3F800000, 0] for row in range(4)] + [[0x40800000, 0]]
result = factor(6, 2, matrix)
assert result.permutation == [5, 0], result.permutation
assert result.data[0] == [0x3E800000, 0x41000000], ["%08x" % value for value in result.data[0]]
assert result.data[5] == [0x40800000, 0], result.data[5]

# ties of both signs go to the lowest logical row
result = factor(4, 1, [[0x3F800000], [0xC0400000], [0x40400000], [0x40000000]])
assert result.permutation == [1], result.permutation
assert result.data[2][0] == 0xBF800000 and result.data[0][0] == 0xBEAAAAAB

# a zero pivot exchanges and scales nothing
result = factor(3, 2, [[0x80000000, 0x3F800000], [0, 0x40000000], [0x80000000, 0x40400000]])
assert result.zero_pivot == 1 and result.permutation == [0, 2]
assert [row[0] for row in result.data] == [0x80000000, 0, 0x80000000]


# ============================================================================
# Rational sanity check on well-conditioned panels
# ============================================================================

def to_fraction(x):
    field = (x >> 23) & 0xFF
    value = Fraction((1 << 23) | (x & 0x7FFFFF), 1 << 23) * Fraction(2) ** (field - 127)
    return -value if x >> 31 else value


worst = 0
for trial in range(20):
    height = generator.randint(4, 40)
    width = generator.randint(1, min(height, 16))
    matrix = [[random_value(generator, -2, 0) for column in range(width)] for row in range(height)]
    for j in range(width):
        matrix[j][j] = 0x42000000 | generator.getrandbits(23) | (generator.getrandbits(1) << 31)
    result = factor(height, width, matrix)
    assert result.permutation == list(range(width))

    exact = [[to_fraction(value) for value in row] for row in matrix]
    for j in range(width):
        for k in range(j):
            for i in range(k + 1, height):
                exact[i][j] -= exact[i][k] * exact[k][j]
        for i in range(j + 1, height):
            exact[i][j] /= exact[j][j]

    for i in range(height):
        for j in range(width):
            error = abs(to_fraction(result.data[i][j]) - exact[i][j])
            ulp = Fraction(2) ** -23 * max(abs(exact[i][j]), Fraction(1, 64))
            worst = max(worst, error / ulp)
assert worst <= 8, "rational check: %s ulps" % float(worst)
print("test_lu: rational check within %.2f ulps" % float(worst))
