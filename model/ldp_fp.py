# Themisto-LDP binary32 arithmetic

import struct

SIGN = 0x8000_0000
MAGNITUDE = 0x7FFF_FFFF
INF = 0x7F80_0000
NAN = 0x7FC0_0000
ZERO = 0x0000_0000
ONE = 0x3F80_0000
TWO = 0x4000_0000
INT_MIN = -(1 << 31)
INT_MAX = (1 << 31) - 1
DEPTH_MAX = 0xFFFE


def fields(a):
    return (a >> 31) & 1, (a >> 23) & 0xFF, a & 0x7F_FFFF


def is_nan(a):
    return (a & INF) == INF and (a & 0x7F_FFFF) != 0


def is_inf(a):
    return (a & MAGNITUDE) == INF


def is_zero(a):
    return (a & INF) == 0


def _round(sign, significand, shift):
    # Round sign * significand * 2^shift to 24 bits with an unbounded exponent,
    # then flush below 2^-126 and overflow at 2^128.
    drop = significand.bit_length() - 24
    if drop > 0:
        kept = significand >> drop
        rest = significand & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                drop += 1
    else:
        kept = significand << -drop
    exponent = shift + drop + 23 + 127
    if exponent < 1:
        return sign << 31
    if exponent > 254:
        return (sign << 31) | INF
    return (sign << 31) | (exponent << 23) | (kept & 0x7F_FFFF)


def neg(a):
    return a ^ SIGN


def mul(a, b):
    sign_a, exp_a, frac_a = fields(a)
    sign_b, exp_b, frac_b = fields(b)
    sign = sign_a ^ sign_b

    # NaN and infinities
    if is_nan(a) or is_nan(b):
        return NAN
    if exp_a == 255 or exp_b == 255:
        if exp_a == 0 or exp_b == 0:
            return NAN
        return (sign << 31) | INF

    # Zeros, subnormal inputs included
    if exp_a == 0 or exp_b == 0:
        return sign << 31

    product = (frac_a | 1 << 23) * (frac_b | 1 << 23)
    return _round(sign, product, exp_a + exp_b - 300)


def add(a, b):
    sign_a, exp_a, frac_a = fields(a)
    sign_b, exp_b, frac_b = fields(b)

    # NaN and infinities
    if is_nan(a) or is_nan(b):
        return NAN
    if exp_a == 255 and exp_b == 255:
        return a if sign_a == sign_b else NAN
    if exp_a == 255:
        return a
    if exp_b == 255:
        return b

    # Zeros, subnormal inputs included
    if exp_a == 0 and exp_b == 0:
        return SIGN if sign_a and sign_b else ZERO
    if exp_a == 0:
        return b
    if exp_b == 0:
        return a

    # Align both on the smaller exponent and add exactly
    low = min(exp_a, exp_b)
    value_a = (frac_a | 1 << 23) << (exp_a - low)
    value_b = (frac_b | 1 << 23) << (exp_b - low)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return ZERO
    return _round(1 if total < 0 else 0, abs(total), low - 150)


def cvt(value):
    value = to_int32(value)
    if value == 0:
        return ZERO
    return _round(1 if value < 0 else 0, abs(value), 0)


def _seed_entry(index):
    divisor = 257 + 2 * index
    return min(255, (2 * 131072 + divisor) // (2 * divisor) - 256)


SEED_TABLE = [_seed_entry(index) for index in range(128)]


def seed(z):
    sign, exponent, fraction = fields(z)
    if is_nan(z):
        return NAN
    if exponent == 255 or exponent >= 253:
        return sign << 31
    if exponent == 0:
        return (sign << 31) | INF
    return (sign << 31) | ((253 - exponent) << 23) | (SEED_TABLE[fraction >> 16] << 15)


def recip(z):
    s0 = seed(z)
    e1 = mul(z, s0)
    f1 = add(TWO, neg(e1))
    s1 = mul(s0, f1)
    e2 = mul(z, s1)
    f2 = add(TWO, neg(e2))
    return mul(s1, f2)


def floor_int(x):
    sign, exponent, fraction = fields(x)
    if is_nan(x):
        return INT_MIN
    if exponent == 255:
        return INT_MIN if sign else INT_MAX
    if exponent == 0:
        return 0

    # Python's shift floors negative values
    significand = fraction | 1 << 23
    if sign:
        significand = -significand
    shift = exponent - 150
    value = significand << shift if shift >= 0 else significand >> -shift
    return max(INT_MIN, min(INT_MAX, value))


def depth(z):
    sign, exponent, fraction = fields(z)
    if is_nan(z):
        return 0
    if exponent == 255:
        return 0 if sign else DEPTH_MAX
    if exponent == 0:
        return 0

    # Scale by 256 without rounding
    significand = fraction | 1 << 23
    if sign:
        significand = -significand
    shift = exponent - 150 + 8
    value = significand << shift if shift >= 0 else significand >> -shift
    return max(0, min(DEPTH_MAX, value))


def _order_key(a):
    if is_zero(a):
        return 0
    magnitude = a & MAGNITUDE
    return -magnitude if a & SIGN else magnitude


def gt(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) > _order_key(b)


def to_int32(value):
    value &= 0xFFFF_FFFF
    return value - (1 << 32) if value & SIGN else value


def from_float(value):
    """Round a Python float to a binary32 bit pattern (IEEE, subnormals kept)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(a):
    """Read a binary32 bit pattern as a Python float, flushing a zero exponent."""
    if is_zero(a):
        return -0.0 if a & SIGN else 0.0
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFF_FFFF))[0]
