#!/usr/bin/env python3
# ============================================================================
# gen_reciprocal_vectors.py: reciprocal unit test vectors
# ============================================================================
"""Writes one line per vector: operand and expected 1/operand, in hex."""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model import fp32  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases", "reciprocal_vectors.hex")
TOTAL  = 12000
SEED   = 20240611

FRACTION_ALL_ONES = 0x7FFFFF
LEADING_THIRD     = 0x2AAAAA


def encode(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def both_signs(values):
    return [value | (sign << 31) for value in values for sign in (0, 1)]


# ============================================================================
# Near-halfway divisors
# ============================================================================

def small_primes(limit):
    sieve = bytearray([1]) * limit
    sieve[0:2] = b"\x00\x00"
    for n in range(2, int(limit ** 0.5) + 1):
        if sieve[n]:
            sieve[n * n::n] = bytearray(len(sieve[n * n::n]))
    return [n for n in range(limit) if sieve[n]]


def divisors_in_range(number, primes, low, high):
    factors = []
    rest = number
    for prime in primes:
        while rest % prime == 0:
            factors.append(prime)
            rest //= prime
    if rest > 1:
        factors.append(rest)
    found = {1}
    for factor in factors:
        found |= {divisor * factor for divisor in found if divisor * factor < high}
    return sorted(divisor for divisor in found if low < divisor < high)


def near_halfway_significands(count):
    """Significands D with 2^48 = D*m - j for small j.

    1/d = 2^23/D, so 2^47/D is the quotient in units of the last significand
    place. It is within j/D of m/2, a halfway point when m is odd and an
    exact significand when m is even.
    """
    primes = small_primes(5000)
    halfway = []
    exact = []
    offset = 1
    while len(halfway) < count or len(exact) < count // 4:
        for j in (offset, -offset):
            number = (1 << 48) + j
            for divisor in divisors_in_range(number, primes, 1 << 23, 1 << 24):
                if (number // divisor) % 2:
                    halfway.append(divisor)
                else:
                    exact.append(divisor)
        offset += 1
    return halfway[:count] + exact[:count // 4]


# ============================================================================
# Vector sets
# ============================================================================

def special_operands(rng):
    values = [0x00000000, 0x7F800000]
    values += [0x00000001, 0x00000002, 0x00400000, 0x007FFFFF]
    values += [rng.randrange(1, 1 << 23) for _ in range(12)]
    values += [0x7F800001, 0x7FA00000, 0x7FC00000, 0x7FC00001, 0x7FFFFFFF]
    values += [0x7F800000 | rng.randrange(1, 1 << 23) for _ in range(12)]
    return both_signs(values)


def edge_operands(rng):
    values = []
    for exponent in range(1, 255):
        values.append(encode(0, exponent, 0))
        values.append(encode(0, exponent, FRACTION_ALL_ONES))

    # Leading digit 3 or 2 on either side of d = 4/3
    for exponent in (1, 64, 127, 200, 252):
        for fraction in range(LEADING_THIRD - 2, LEADING_THIRD + 3):
            values.append(encode(0, exponent, fraction))

    # Largest results and results next to 2^-126
    fractions = [0, 1, 2, 3, 0x400000, LEADING_THIRD, FRACTION_ALL_ONES - 1, FRACTION_ALL_ONES]
    fractions += [rng.randrange(1 << 23) for _ in range(8)]
    for exponent in (1, 2, 3, 251, 252, 253, 254):
        values += [encode(0, exponent, fraction) for fraction in fractions]

    # One-hot and low-order fractions
    for bit in range(23):
        values.append(encode(0, 127, 1 << bit))
        values.append(encode(0, 127, FRACTION_ALL_ONES ^ (1 << bit)))
    return both_signs(values)


def halfway_operands(rng, count):
    values = []
    for significand in near_halfway_significands(count):
        exponent = rng.randrange(1, 255)
        sign = rng.randrange(2)
        values.append(encode(sign, exponent, significand & FRACTION_ALL_ONES))
    return values


def random_operands(rng, count):
    values = []
    for _ in range(count):
        sign = rng.randrange(2)
        exponent = rng.randrange(1, 255)
        fraction = rng.randrange(1 << 23)
        values.append(encode(sign, exponent, fraction))
    return values


# ============================================================================
# Output
# ============================================================================

def main():
    rng = random.Random(SEED)
    operands = special_operands(rng)
    operands += edge_operands(rng)
    operands += halfway_operands(rng, 1200)
    operands += random_operands(rng, TOTAL - len(operands))
    with open(OUTPUT, "w") as handle:
        for operand in operands:
            handle.write(f"{operand:08x} {fp32.recip(operand):08x}\n")
    print(f"wrote {len(operands)} vectors to {os.path.relpath(OUTPUT, ROOT)}")


if __name__ == "__main__":
    main()
