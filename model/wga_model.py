"""Bit-exact reference model of Orangelotus-WGA, numerics and order-only behaviour."""

ELEMENTS = 32
BLOCK_BITS = 8 * ELEMENTS + 8
ROWS = 3
COLS = 4
TILES = ROWS * COLS
ACCUMULATORS = 16
RESULT_MEMS = TILES // 2
WORDS_PER_PASS = ACCUMULATORS * RESULT_MEMS + 1

FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000
FP32_SIGN = 0x80000000
FP32_MAGNITUDE = 0x7FFFFFFF
SCALE_NAN = 255

# Element classes
ZERO = 0
FINITE = 1
INF = 2
NAN = 3

FMT_E4M3 = 0
FMT_E5M2 = 1
EMAX = {FMT_E4M3: 8, FMT_E5M2: 15}


# Element decode

def decode_e4m3(code):
    """Return (class, sign, significand, unbiased exponent) of an E4M3 code."""
    sign = code >> 7
    field = (code >> 3) & 0xF
    fraction = code & 0x7
    if field == 0xF and fraction == 0x7:
        return NAN, sign, 0, 0
    if field == 0:
        return (ZERO if fraction == 0 else FINITE), sign, fraction, -6
    return FINITE, sign, 8 + fraction, field - 7


def decode_e5m2(code):
    """Return (class, sign, significand, unbiased exponent) of an E5M2 code."""
    sign = code >> 7
    field = (code >> 2) & 0x1F
    fraction = code & 0x3
    if field == 0x1F:
        return (INF if fraction == 0 else NAN), sign, 0, 0
    if field == 0:
        return (ZERO if fraction == 0 else FINITE), sign, fraction, -14
    return FINITE, sign, 4 + fraction, field - 15


E4M3_TABLE = [decode_e4m3(code) for code in range(256)]
E5M2_TABLE = [decode_e5m2(code) for code in range(256)]


# FP32 rounding

def round_fp32(negative, magnitude, exponent):
    """Round magnitude * 2^exponent (magnitude > 0) to FP32 bits.

    Rounding is to nearest, ties to even, with an unbounded exponent. The
    limits are applied to the rounded value: 2^128 or more is an infinity and
    anything below 2^-126 is a zero, both keeping the sign.
    """
    sign = FP32_SIGN if negative else 0
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        magnitude = kept
        exponent += shift
    else:
        magnitude <<= 24 - width
        exponent -= 24 - width

    leading = exponent + 23
    if leading >= 128:
        return sign | FP32_INF
    if leading < -126:
        return sign
    return sign | ((leading + 127) << 23) | (magnitude - (1 << 23))


def fp32_fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_nan(bits):
    return (bits & FP32_MAGNITUDE) > FP32_INF


# Dot product

def dot_product(grad, grad_scale, act, act_scale):
    """FP32 bits of one block dot product.

    grad holds 32 E5M2 codes and act 32 E4M3 codes, element i of each taken
    together. The scales are E8M0 codes.
    """
    if grad_scale == SCALE_NAN or act_scale == SCALE_NAN:
        return FP32_NAN

    products = []
    infinite_signs = set()
    for grad_code, act_code in zip(grad, act):
        grad_class, grad_sign, grad_significand, grad_exponent = E5M2_TABLE[grad_code]
        act_class, act_sign, act_significand, act_exponent = E4M3_TABLE[act_code]
        if grad_class == NAN or act_class == NAN:
            return FP32_NAN
        sign = grad_sign ^ act_sign
        if grad_class == INF:
            if act_class == ZERO:
                return FP32_NAN
            infinite_signs.add(sign)
            continue
        significand = grad_significand * act_significand
        if significand:
            products.append((sign, significand, grad_exponent + act_exponent))

    if len(infinite_signs) == 2:
        return FP32_NAN
    if infinite_signs:
        return (FP32_SIGN if infinite_signs.pop() else 0) | FP32_INF
    if not products:
        return 0

    # 40-bit window: bit 6 of the largest product at window bit 39
    largest = max(exponent for _, _, exponent in products)
    total = 0
    for sign, significand, exponent in products:
        shift = 33 - (largest - exponent)
        placed = significand << shift if shift >= 0 else significand >> -shift
        total += -placed if sign else placed

    # An exact zero sum is +0 whatever the signs of the products.
    if total == 0:
        return 0
    return round_fp32(total < 0, abs(total), largest - 38 + grad_scale + act_scale - 254)


# Accumulation

def fp32_add(a, b):
    """FP32 add as done in the accumulators.

    Subnormal inputs are read as zeros of their sign and a subnormal result
    is written as a zero of its sign.
    """
    if is_nan(a) or is_nan(b):
        return FP32_NAN
    a_sign, a_field, a_fraction = fp32_fields(a)
    b_sign, b_field, b_fraction = fp32_fields(b)

    if a_field == 0xFF and b_field == 0xFF:
        return a if a_sign == b_sign else FP32_NAN
    if a_field == 0xFF:
        return a
    if b_field == 0xFF:
        return b

    # Both inputs are zeros or normals from here on
    if a_field == 0 and b_field == 0:
        # IEEE sign rule for a sum of zeros under round to nearest
        return FP32_SIGN if a_sign and b_sign else 0
    if a_field == 0:
        return b
    if b_field == 0:
        return a

    # Values in units of 2^-149
    a_value = (1 << 23 | a_fraction) << (a_field - 1)
    b_value = (1 << 23 | b_fraction) << (b_field - 1)
    total = (-a_value if a_sign else a_value) + (-b_value if b_sign else b_value)
    if total == 0:
        return 0

    # Every normal is a multiple of 2^-149, so a sum below 2^-126 is exact
    # and the flush decision does not depend on rounding.
    return round_fp32(total < 0, abs(total), -149)


# Next scale

def magnitude(bits):
    return bits & FP32_MAGNITUDE


def next_scale(history_max, next_fmt):
    """E8M0 scale for the next step from the largest history magnitude."""
    if history_max >= FP32_INF:
        return 255
    if history_max == 0:
        return 127
    scale = (history_max >> 23) - EMAX[next_fmt]
    return min(max(scale, 0), 254)
