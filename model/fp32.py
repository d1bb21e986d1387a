"""Binary32 arithmetic of the block, bit for bit (doc/plan.rst, section Arithmetic).

Values are 32-bit integers holding the IEEE encoding.
"""

QNAN = 0x7FC00000
SIGN = 0x80000000
ONE = 0x3F800000
EIGHTH = 0x3E000000
THIRD = 0x3EAAAAAB


def fields(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    sign, exponent, fraction = fields(x)
    return exponent == 255 and fraction != 0


def is_inf(x):
    sign, exponent, fraction = fields(x)
    return exponent == 255 and fraction == 0


def is_zero(x):
    sign, exponent, fraction = fields(x)
    return exponent == 0


def neg(x):
    return x ^ SIGN


def zero(sign):
    return sign << 31


def inf(sign):
    return (sign << 31) | 0x7F800000


def pack_rounded(sign, exponent, significand, extra_bits):
    """Round significand >> extra_bits to nearest even, then flush or saturate.

    significand >> extra_bits has 24 bits with the leading one at bit 23, and
    exponent is the biased exponent of that leading one, unbounded.
    """
    if extra_bits > 0:
        kept = significand >> extra_bits
        rest = significand & ((1 << extra_bits) - 1)
        half = 1 << (extra_bits - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
    else:
        kept = significand << (-extra_bits)
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    if exponent >= 255:
        return inf(sign)
    if exponent <= 0:
        return zero(sign)
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


def fmul(a, b):
    sa, ea, fa = fields(a)
    sb, eb, fb = fields(b)
    sign = sa ^ sb
    if is_nan(a) or is_nan(b):
        return QNAN
    if ea == 255 or eb == 255:
        if ea == 0 or eb == 0:
            return QNAN
        return inf(sign)
    if ea == 0 or eb == 0:
        return zero(sign)
    product = ((1 << 23) | fa) * ((1 << 23) | fb)
    exponent = ea + eb - 127
    if product >> 47:
        return pack_rounded(sign, exponent + 1, product, 24)
    return pack_rounded(sign, exponent, product, 23)


def fadd(a, b):
    sa, ea, fa = fields(a)
    sb, eb, fb = fields(b)
    if is_nan(a) or is_nan(b):
        return QNAN
    if ea == 255 and eb == 255:
        return inf(sa) if sa == sb else QNAN
    if ea == 255:
        return a
    if eb == 255:
        return b
    if ea == 0 and eb == 0:
        return zero(sa & sb)
    if ea == 0:
        return b
    if eb == 0:
        return a
    low = min(ea, eb)
    va = ((1 << 23) | fa) << (ea - low)
    vb = ((1 << 23) | fb) << (eb - low)
    total = (-va if sa else va) + (-vb if sb else vb)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    width = magnitude.bit_length()
    return pack_rounded(sign, low + width - 24, magnitude, width - 24)


def fsub(a, b):
    return fadd(a, neg(b))


def fscale8(x):
    return fmul(x, EIGHTH)


RECIP_SEED_BITS = 8


def recip_seed(index):
    """Seed table: 2^16 / (1 + (2 index + 1) / 512), rounded to nearest."""
    return (2 * 65536 * 512 + (512 + 2 * index + 1)) // (2 * (512 + 2 * index + 1))


RECIP_TABLE = [recip_seed(index) for index in range(1 << RECIP_SEED_BITS)]


def recip_significand(fraction):
    """Two Newton-Raphson steps from the seed table, in integers.

    Returns y2, an estimate of 2^30 / (1 + fraction / 2^23).
    """
    m = (1 << 23) | fraction
    y0 = RECIP_TABLE[fraction >> 15]
    p1 = m * y0
    e1 = ((1 << 40) - p1) >> 16
    y1 = (y0 * e1) >> 15
    p2 = m * y1
    e2 = ((1 << 48) - p2) >> 20
    y2 = (y1 * e2) >> 21
    return y2


def recip(d):
    sign, exponent, fraction = fields(d)
    if is_nan(d):
        return QNAN
    if exponent == 255:
        return zero(sign)
    if exponent == 0:
        return inf(sign)
    y2 = recip_significand(fraction)
    if y2 >= 1 << 30:
        return pack_rounded(sign, 254 - exponent, 1 << 23, 0)
    return pack_rounded(sign, 253 - exponent, y2, 6)
