"""FP24 arithmetic of the vertex lighting engine, bit-exact with the RTL."""

import math

import sfu_tables

MAX = 0x7F7FFF
NEG_MAX = 0xFF7FFF
ONE = 0x3F8000

PLAIN = 0
CLAMP = 1
ZNEG = 2
ZNPOS = 3

RCP = 0
RSQ = 1
LOG2 = 2
EXP2 = 3


def fields(x):
    return (x >> 23) & 1, (x >> 15) & 0xFF, x & 0x7FFF


def significand(x):
    return 0x8000 | (x & 0x7FFF)


def is_zero(x):
    return ((x >> 15) & 0xFF) == 0


def negate(x):
    if is_zero(x):
        return 0
    return x ^ 0x800000


def round_pack(sign, value, scale):
    """Round sign * value * 2**scale (value a non-negative integer) to FP24."""
    if value == 0:
        return 0
    length = value.bit_length()
    shift = length - 16
    if shift > 0:
        kept = value >> shift
        rest = value & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 16:
            kept >>= 1
            shift += 1
    else:
        kept = value << -shift
    exponent = scale + shift + 15 + 127
    if exponent < 1:
        return 0
    if exponent > 254:
        return NEG_MAX if sign else MAX
    return (sign << 23) | (exponent << 15) | (kept & 0x7FFF)


def to_float(x):
    sign, exponent, fraction = fields(x)
    if exponent == 0:
        return 0.0
    value = math.ldexp(0x8000 | fraction, exponent - 127 - 15)
    return -value if sign else value


def from_float(value):
    if math.isnan(value) or value == 0.0:
        return 0
    sign = 1 if value < 0 else 0
    if math.isinf(value):
        return NEG_MAX if sign else MAX
    mantissa, exponent = math.frexp(abs(value))
    return round_pack(sign, int(mantissa * (1 << 53)), exponent - 53)


def from_fp32(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 255:
        if fraction:
            return 0
        return NEG_MAX if sign else MAX
    if exponent == 0:
        return 0
    kept = fraction >> 8
    rest = fraction & 0xFF
    if rest > 0x80 or (rest == 0x80 and (kept & 1)):
        kept += 1
    if kept == 0x8000:
        kept = 0
        exponent += 1
    if exponent == 255:
        return NEG_MAX if sign else MAX
    return (sign << 23) | (exponent << 15) | kept


def from_unorm8(channel):
    value = ((channel << 8) | channel) + (channel >> 7)
    return round_pack(0, value, -16)


def to_unorm8(x):
    sign, exponent, _ = fields(x)
    if sign or exponent == 0:
        return 0
    if exponent >= 127:
        return 255
    fixed = significand(x) >> (126 - exponent)
    return (fixed * 255 + 32768) >> 16


def fma(a, b, c, mode=PLAIN, negp=False, negc=False):
    """Correctly rounded sa*a*b + sc*c with the result mode applied."""
    sign_c = (c >> 23) & 1
    if negc:
        sign_c ^= 1
    if is_zero(c):
        sign_c = 0
    add_c = mode in (PLAIN, CLAMP)
    if mode == ZNEG and not is_zero(c) and sign_c:
        return 0
    if mode == ZNPOS and (is_zero(c) or sign_c):
        return 0

    terms = []
    if not (is_zero(a) or is_zero(b)):
        sign_p = ((a >> 23) ^ (b >> 23)) & 1
        if negp:
            sign_p ^= 1
        scale = ((a >> 15) & 0xFF) + ((b >> 15) & 0xFF) - 254 - 30
        terms.append((sign_p, significand(a) * significand(b), scale))
    if add_c and not is_zero(c):
        terms.append((sign_c, significand(c), ((c >> 15) & 0xFF) - 127 - 15))
    if not terms:
        return 0

    low = min(scale for _, _, scale in terms)
    total = 0
    for sign, magnitude, scale in terms:
        term = magnitude << (scale - low)
        total += -term if sign else term
    if total == 0:
        return 0
    result = round_pack(1 if total < 0 else 0, abs(total), low)
    if mode == CLAMP and (result >> 23):
        return 0
    return result


def spec_lookup(table, x):
    sign, exponent, _ = fields(x)
    if sign or exponent == 0:
        fixed = 0
    elif exponent >= 127:
        fixed = 0xFFFF
    else:
        fixed = significand(x) >> (126 - exponent)
    word = table[fixed >> 8]
    value = word & 0xFFFF
    slope = (word >> 16) & 0xFFFF
    if slope & 0x8000:
        slope -= 0x10000
    result = value + ((slope * (fixed & 0xFF)) >> 8)
    result = min(max(result, 0), 0xFFFF)
    return round_pack(0, result, -15)


def exp2_fixed(x):
    """floor(x * 2**18) for |x| < 128, the input of the EXP2 interpolation."""
    sign, exponent, _ = fields(x)
    if exponent < 109:
        magnitude = 0
        inexact = exponent != 0
    else:
        wide = significand(x) << (exponent - 109)
        magnitude = wide >> 15
        inexact = (wide & 0x7FFF) != 0
    if sign:
        return -(magnitude + (1 if inexact else 0))
    return magnitude


def sfu(func, x):
    """Special function of x; returns (result, saturate event)."""
    sign, exponent, fraction = fields(x)
    zero = exponent == 0
    segment = fraction >> 9
    offset = (fraction & 0x1FF) << 3

    if func == RCP:
        if zero:
            return MAX, True
        table = sfu_tables.RCP_TABLE
        scale = 127 - exponent
        result_sign = sign
    elif func == RSQ:
        if zero:
            return MAX, True
        table = sfu_tables.RSQ_ODD_TABLE if exponent & 1 else sfu_tables.RSQ_EVEN_TABLE
        scale = (128 - exponent) >> 1
        result_sign = 0
    elif func == LOG2:
        if zero:
            return NEG_MAX, False
        table = sfu_tables.LOG2_TABLE
        scale = 0
        result_sign = 1 if exponent < 127 else 0
    else:
        if exponent >= 134:
            return (0 if sign else MAX), False
        fixed = exp2_fixed(x)
        integer = fixed >> 18
        if integer < -126:
            return 0, False
        table = sfu_tables.EXP2_TABLE
        segment = (fixed >> 12) & 0x3F
        offset = fixed & 0xFFF
        scale = integer + 1
        result_sign = 0

    c0, c1, c2 = sfu_tables.TABLES[table][segment]
    value = sfu_tables.interpolate(c0, c1, c2, offset)
    if func == LOG2:
        if result_sign:
            # one's complement of the fraction part
            value = ((126 - exponent) << 24) | ((1 << 24) - 1 - value)
        else:
            value = ((exponent - 127) << 24) | value
    result = round_pack(result_sign, value, scale - 24)
    saturated = func in (RCP, RSQ) and (result & 0x7FFFFF) == MAX
    return result, saturated
