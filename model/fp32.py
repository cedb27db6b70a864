# ============================================================================
# fp32.py: bit-exact binary32 FMA and reciprocal
# ============================================================================
"""Exact integer arithmetic with one rounding per operation.

Subnormal inputs read as zero, and a result below 2^-126 after rounding to
24 bits with an unbounded exponent is a zero, so no subnormal is produced.
"""

SIGN_BIT      = 0x80000000
MAGNITUDE     = 0x7FFFFFFF
POSITIVE_INF  = 0x7F800000
CANONICAL_NAN = 0x7FC00000


# ============================================================================
# Encodings
# ============================================================================

def key(x):
    return x & MAGNITUDE


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x007FFFFF) != 0


def is_inf(x):
    return (x & MAGNITUDE) == POSITIVE_INF


def is_zero(x):
    return (x & 0x7F800000) == 0


def flush(x):
    if (x & 0x7F800000) == 0:
        return x & SIGN_BIT
    return x


def _sign(x):
    return (x >> 31) & 1


def _decode(x):
    """Finite non-zero normal x as (significand, exponent), value = m * 2^e."""
    field = (x >> 23) & 0xFF
    return (1 << 23) | (x & 0x007FFFFF), field - 150


def _infinity(sign):
    return (sign << 31) | POSITIVE_INF


# ============================================================================
# Rounding
# ============================================================================

def _round(sign, num, den, exponent):
    """Round sign * num / den * 2^exponent (num, den > 0) to binary32."""
    shift = num.bit_length() - den.bit_length()
    if (num << max(-shift, 0)) < (den << max(shift, 0)):
        shift -= 1

    # scale so that the quotient has 24 bits
    scale = 23 - shift
    if scale >= 0:
        quotient, remainder = divmod(num << scale, den)
    else:
        quotient, remainder = divmod(num, den << -scale)
        den <<= -scale
    exponent -= scale

    # nearest, ties to even
    if 2 * remainder > den or (2 * remainder == den and quotient & 1):
        quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            exponent += 1

    field = exponent + 150
    if field < 1:
        return sign << 31
    if field > 254:
        return _infinity(sign)
    return (sign << 31) | (field << 23) | (quotient & 0x007FFFFF)


# ============================================================================
# Operations
# ============================================================================

def fma(a, b, c, negate):
    """c - a*b if negate else c + a*b, rounded once."""
    a = flush(a)
    b = flush(b)
    c = flush(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    product_sign = _sign(a) ^ _sign(b) ^ (1 if negate else 0)

    # infinite operands
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_inf(c) and _sign(c) != product_sign:
            return CANONICAL_NAN
        return _infinity(product_sign)
    if is_inf(c):
        return c

    # zero product
    if is_zero(a) or is_zero(b):
        if not is_zero(c):
            return c
        return SIGN_BIT if (product_sign and _sign(c)) else 0

    # exact sum
    ma, ea = _decode(a)
    mb, eb = _decode(b)
    product = ma * mb
    product_exponent = ea + eb
    if is_zero(c):
        total = -product if product_sign else product
        exponent = product_exponent
    else:
        mc, ec = _decode(c)
        exponent = min(product_exponent, ec)
        product <<= product_exponent - exponent
        mc <<= ec - exponent
        total = (-product if product_sign else product) + (-mc if _sign(c) else mc)
    if total == 0:
        return 0
    return _round(1 if total < 0 else 0, abs(total), 1, exponent)


def recip(v):
    """1/v, rounded once."""
    v = flush(v)
    if is_nan(v):
        return CANONICAL_NAN
    sign = _sign(v)
    if is_inf(v):
        return sign << 31
    if is_zero(v):
        return _infinity(sign)
    significand, exponent = _decode(v)
    return _round(sign, 1, significand, -exponent)
