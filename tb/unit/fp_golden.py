"""Binary32 golden functions in integer arithmetic, from the Binary32 arithmetic rules."""

NAN = 0x7FC00000


def fields(x):
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    _, e, f = fields(x)
    return e == 255 and f != 0


def is_inf(x):
    _, e, f = fields(x)
    return e == 255 and f == 0


def is_zero(x):
    return fields(x)[1] == 0


def significand(x):
    """Integer significand and power of two, value = m * 2**p."""
    _, e, f = fields(x)
    return f | (1 << 23), e - 150


def round_pack(sign, magnitude, power):
    """Round magnitude * 2**power to 24 bits, ties to even, then flush or saturate."""
    bits = magnitude.bit_length()
    if bits > 24:
        shift = bits - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        power += shift
    else:
        kept = magnitude << (24 - bits)
        power -= 24 - bits
    exponent = power + 150
    if exponent >= 255:
        return (sign << 31) | 0x7F800000
    if exponent <= 0:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


def mul(a, b):
    sign = (a ^ b) >> 31
    if is_nan(a) or is_nan(b):
        return NAN
    if (is_inf(a) and is_zero(b)) or (is_inf(b) and is_zero(a)):
        return NAN
    if is_inf(a) or is_inf(b):
        return (sign << 31) | 0x7F800000
    if is_zero(a) or is_zero(b):
        return sign << 31
    ma, pa = significand(a)
    mb, pb = significand(b)
    return round_pack(sign, ma * mb, pa + pb)


def add(a, b):
    sa = a >> 31
    sb = b >> 31
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) and is_inf(b):
        return NAN if sa != sb else a
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        return (sa & sb) << 31
    terms = []
    for x in (a, b):
        if not is_zero(x):
            m, p = significand(x)
            terms.append((-m if x >> 31 else m, p))
    low = min(p for _, p in terms)
    total = sum(m << (p - low) for m, p in terms)
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), low)


def neg(x):
    return x ^ 0x80000000


def cvt(i):
    i &= 0xFFFFFFFF
    if i & 0x80000000:
        i -= 1 << 32
    if i == 0:
        return 0
    return round_pack(1 if i < 0 else 0, abs(i), 0)


def seed_entry(i):
    divisor = 257 + 2 * i
    return min(255, (262144 - 511 * divisor) // (2 * divisor))


def seed(z):
    s, e, f = fields(z)
    if is_nan(z):
        return NAN
    if e == 0:
        return (s << 31) | 0x7F800000
    if e >= 253:
        return s << 31
    return (s << 31) | ((253 - e) << 23) | (seed_entry(f >> 16) << 15)


def floor_int(x):
    """Floor as a signed 32-bit integer, returned as its 32-bit pattern."""
    s, e, f = fields(x)
    if is_nan(x):
        return 0x80000000
    if e == 255:
        return 0x80000000 if s else 0x7FFFFFFF
    if e == 0:
        return 0
    m, p = significand(x)
    if s:
        m = -m
    value = m << p if p >= 0 else m >> -p
    if value < -(1 << 31):
        value = -(1 << 31)
    if value > (1 << 31) - 1:
        value = (1 << 31) - 1
    return value & 0xFFFFFFFF


def depth(z):
    """floor(z * 256) limited to 0 .. 0xFFFE, a NaN gives 0."""
    s, e, f = fields(z)
    if is_nan(z):
        return 0
    if e == 255:
        return 0 if s else 0xFFFE
    if e == 0 or s:
        return 0
    m, p = significand(z)
    p += 8
    value = m << p if p >= 0 else m >> -p
    return min(value, 0xFFFE)


def gt(a, b):
    if is_nan(a) or is_nan(b):
        return 0

    def real(x):
        if is_zero(x):
            return (0, 0)
        s, e, f = fields(x)
        if e == 255:
            magnitude = (1, 0)
        else:
            magnitude = (0, (f | (1 << 23)) << e)
        return (-magnitude[0], -magnitude[1]) if s else magnitude

    return 1 if real(a) > real(b) else 0
