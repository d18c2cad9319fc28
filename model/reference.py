# ============================================================================
# reference.py
# Exact binary32 and integer reference arithmetic
# ============================================================================

from fractions import Fraction

QUIET_NAN = 0x7FC00000
SIGN = 0x80000000
INFINITY = 0x7F800000


def fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_nan(bits):
    _, exponent, fraction = fields(bits)
    return exponent == 255 and fraction != 0


def is_inf(bits):
    _, exponent, fraction = fields(bits)
    return exponent == 255 and fraction == 0


def flushed(bits):
    """Zero with the sign kept for a zero or subnormal operand."""
    return fields(bits)[1] == 0


def value(bits):
    sign, exponent, fraction = fields(bits)
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | fraction, 1 << 23) * Fraction(2) ** (exponent - 127)
    return -magnitude if sign else magnitude


def round_binary32(exact, sign_of_zero, ties_away=False):
    """Round to nearest even with gradual underflow, then flush a subnormal
    result to zero with its sign."""
    if exact == 0:
        return SIGN if sign_of_zero else 0
    sign = SIGN if exact < 0 else 0
    magnitude = abs(exact)

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    step = Fraction(2) ** (max(exponent, -126) - 23)
    scaled = magnitude / step
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and (ties_away or whole & 1)):
        whole += 1
    result = whole * step
    if result >= Fraction(2) ** 128:
        return sign | INFINITY
    if result < Fraction(2) ** -126:
        return sign
    exponent = result.numerator.bit_length() - result.denominator.bit_length()
    if Fraction(2) ** exponent > result:
        exponent -= 1
    fraction = result / Fraction(2) ** exponent - 1
    return sign | ((exponent + 127) << 23) | int(fraction * (1 << 23))


def add(a, b, ties_away=False):
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_inf(a) or is_inf(b):
        if is_inf(a) and is_inf(b) and (a ^ b) & SIGN:
            return QUIET_NAN
        return a if is_inf(a) else b
    exact = value(a) + value(b)
    if exact == 0:
        # an exact zero is negative only when both operands are
        return SIGN if a & b & SIGN else 0
    return round_binary32(exact, 0, ties_away)


def multiply(a, b, ties_away=False):
    sign = (a ^ b) & SIGN
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_inf(a) or is_inf(b):
        if flushed(a) or flushed(b):
            return QUIET_NAN
        return sign | INFINITY
    exact = value(a) * value(b)
    if exact == 0:
        return sign
    return round_binary32(exact, sign, ties_away)


def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v
