# ============================================================================
# lu.py: left-looking Crout factorization as the engine computes it
# ============================================================================

from dataclasses import dataclass

from model.fp32 import SIGN_BIT, fma, key, recip

NONFINITE_KEY = 0x7F800000


@dataclass
class Factorization:
    height:       int
    width:        int
    data:         list   # physical row order, height x width encodings
    permutation:  list   # entry j: physical row of logical row j after column j
    zero_pivot:   int    # bit j: column j had a zero pivot
    nonfinite:    int    # bit j: column j's pivot was an infinity or a NaN


def factor(height, width, matrix):
    """Factor a flushed height x width panel given in arrival (physical) order."""
    assert 1 <= width <= height <= 256 and width <= 16
    data = [list(matrix[row][:width]) for row in range(height)]
    logical = list(range(height))
    permutation = []
    zero_pivot = 0
    nonfinite = 0

    for j in range(width):

        # update passes
        for k in range(j):
            multiplier = data[logical[k]][j]
            for i in range(k + 1, height):
                row = data[logical[i]]
                row[j] = fma(row[k], multiplier, row[j], True)

        # pivot search
        pivot = j
        for i in range(j + 1, height):
            if key(data[logical[i]][j]) > key(data[logical[pivot]][j]):
                pivot = i
        pivot_value = data[logical[pivot]][j]
        if key(pivot_value) >= NONFINITE_KEY:
            nonfinite |= 1 << j

        if key(pivot_value) == 0:
            zero_pivot |= 1 << j
        else:
            logical[j], logical[pivot] = logical[pivot], logical[j]

            # scale pass
            reciprocal = recip(pivot_value)
            for i in range(j + 1, height):
                row = data[logical[i]]
                row[j] = fma(row[j], reciprocal, SIGN_BIT, False)

        permutation.append(logical[j])

    return Factorization(height, width, data, permutation, zero_pivot, nonfinite)
