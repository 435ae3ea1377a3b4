"""Unit tests of the reference model."""

import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import wga_model as m  # noqa: E402

ONE_E4M3 = 0x38
ONE_E5M2 = 0x3C
UNIT = 127


def dot(pairs, grad_scale=UNIT, act_scale=UNIT):
    """Dot product of a block whose first lanes hold (grad, act) pairs and the rest zeros."""
    grad = [0] * m.ELEMENTS
    act = [0] * m.ELEMENTS
    for lane, (grad_code, act_code) in enumerate(pairs):
        grad[lane] = grad_code
        act[lane] = act_code
    return m.dot_product(grad, grad_scale, act, act_scale)


# Dot product, ordinary values

def test_one_times_one():
    # M = 8 * 4 = 32, E = 0, A = 32 << 33 = 2^38, 2^38 * 2^-38 = 1.0
    assert dot([(ONE_E5M2, ONE_E4M3)]) == 0x3F800000


def test_all_zero_block():
    assert m.dot_product([0] * 32, UNIT, [0] * 32, UNIT) == 0x00000000
    # Negative zeros give no product at all, so still +0
    assert m.dot_product([0x80] * 32, UNIT, [0x80] * 32, UNIT) == 0x00000000


def test_sum_of_lanes():
    # 32 lanes of 1.0 x -1.0 = -32.0
    assert m.dot_product([ONE_E5M2] * 32, UNIT, [0xB8] * 32, UNIT) == 0xC2000000


def test_scales():
    # 1.0 x 1.0 with scales 2^3 and 2^-1 is 4.0
    assert dot([(ONE_E5M2, ONE_E4M3)], grad_scale=130, act_scale=126) == 0x40800000


def test_subnormal_e4m3():
    # 0x01 is 1 * 2^-9 (M = 1, e = -6), times 1.0 gives 2^-9, biased 118
    assert dot([(ONE_E5M2, 0x01)]) == 0x3B000000
    # 0x07 is 7 * 2^-9, times -1.0 gives -1.75 * 2^-7
    assert dot([(0xBC, 0x07)]) == 0xBC600000


def test_subnormal_e5m2():
    # 0x01 is 1 * 2^-16 (M = 1, e = -14), times 1.0 gives 2^-16, biased 111
    assert dot([(0x01, ONE_E4M3)]) == 0x37800000
    # both smallest subnormals: 2^-9 * 2^-16 = 2^-25, biased 102
    assert dot([(0x01, 0x01)]) == 0x33000000


def test_window_truncation():
    # 448 x 57344 (M = 98, E = 23) and its negation cancel. The third product,
    # 0x0F x 0x27 (M = 105, E = -12), has d = 35 and lands at 105 / 4 = 26.25
    # window units of 2^(23 - 38). Truncation keeps 26, so the result is
    # 26 * 2^-15 = 1.625 * 2^-11 (biased 116) and not 26.25 * 2^-15.
    pairs = [(0x7B, 0x7E), (0xFB, 0x7E), (0x27, 0x0F)]
    assert dot(pairs) == 0x3A500000
    # A negative product loses its magnitude bits before the negation: -26, not -27
    pairs = [(0x7B, 0x7E), (0xFB, 0x7E), (0xA7, 0x0F)]
    assert dot(pairs) == 0xBA500000


def test_product_out_of_window():
    # With E_max = 23 the smallest product (M = 1, E = -20) has d = 43 and
    # floor(2^-10) = 0, so after the cancellation S = 0 and the result is +0
    pairs = [(0x7B, 0x7E), (0xFB, 0x7E), (0x01, 0x01)]
    assert dot(pairs) == 0x00000000


def test_cancellation_is_positive_zero():
    # -1.0 + 1.0 = +0, whichever comes first
    assert dot([(0xBC, ONE_E4M3), (ONE_E5M2, ONE_E4M3)]) == 0x00000000
    assert dot([(ONE_E5M2, 0xB8), (0xBC, 0xB8)]) == 0x00000000


def test_round_ties_to_even():
    # 1 + 2^-24 is half an ulp above 1.0: the tie goes to the even 1.0
    # (2^-24 is 0x02 x 0x01 = 2^-8 * 2^-16)
    assert dot([(ONE_E5M2, ONE_E4M3), (0x01, 0x02)]) == 0x3F800000
    # 1 + 2^-23 + 2^-24 ties between odd 1 + 2^-23 and even 1 + 2^-22
    assert dot([(ONE_E5M2, ONE_E4M3), (0x01, 0x04), (0x01, 0x02)]) == 0x3F800002
    # 1 + 2^-24 + 2^-25 is above the tie and rounds up to 1 + 2^-23
    assert dot([(ONE_E5M2, ONE_E4M3), (0x01, 0x02), (0x01, 0x01)]) == 0x3F800001


def test_overflow_to_infinity():
    # 2^(254 + 127 - 254) = 2^127 is finite
    assert dot([(ONE_E5M2, ONE_E4M3)], grad_scale=254, act_scale=127) == 0x7F000000
    # 2^128 is an infinity of the sign of the sum
    assert dot([(ONE_E5M2, ONE_E4M3)], grad_scale=254, act_scale=128) == 0x7F800000
    assert dot([(0xBC, ONE_E4M3)], grad_scale=254, act_scale=254) == 0xFF800000


def test_flush_below_min_normal():
    # 2^-126 stays, 2^-127 flushes to a zero of its sign
    assert dot([(ONE_E5M2, ONE_E4M3)], grad_scale=1, act_scale=127) == 0x00800000
    assert dot([(ONE_E5M2, ONE_E4M3)], grad_scale=0, act_scale=127) == 0x00000000
    assert dot([(0xBC, ONE_E4M3)], grad_scale=0, act_scale=127) == 0x80000000


def test_flush_after_rounding():
    # (1 - 2^-25) * 2^-126 rounds up to 2^-126 first, so it is kept
    # (-2^-25 is 0x81 x 0x01)
    pairs = [(ONE_E5M2, ONE_E4M3), (0x01, 0x81)]
    assert dot(pairs, grad_scale=1, act_scale=127) == 0x00800000


# Dot product, special values

@pytest.mark.parametrize("code", [0x7F, 0xFF])
def test_nan_e4m3(code):
    assert dot([(ONE_E5M2, ONE_E4M3), (ONE_E5M2, code)]) == m.FP32_NAN
    # 0x7E is 448, not an infinity
    assert dot([(ONE_E5M2, 0x7E)]) == 0x43E00000


@pytest.mark.parametrize("code", [0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF])
def test_nan_e5m2(code):
    assert dot([(code, ONE_E4M3)]) == m.FP32_NAN
    # a NaN times a zero is still NaN
    assert dot([(code, 0x00)]) == m.FP32_NAN


def test_nan_scale():
    assert dot([(ONE_E5M2, ONE_E4M3)], grad_scale=255) == m.FP32_NAN
    assert dot([(ONE_E5M2, ONE_E4M3)], act_scale=255) == m.FP32_NAN
    # even for an all-zero block
    assert m.dot_product([0] * 32, UNIT, [0] * 32, 255) == m.FP32_NAN


def test_e5m2_infinity():
    # +inf x 1.0, +inf x -1.0, -inf x -1.0
    assert dot([(0x7C, ONE_E4M3)]) == 0x7F800000
    assert dot([(0x7C, 0xB8)]) == 0xFF800000
    assert dot([(0xFC, 0xB8)]) == 0x7F800000
    # an infinity wins over finite products and small scales
    assert dot([(0x7B, 0xFE), (0x7C, 0x01)], grad_scale=0, act_scale=0) == 0x7F800000
    # two infinities of one sign
    assert dot([(0x7C, ONE_E4M3), (0xFC, 0xB8)]) == 0x7F800000


def test_infinity_times_zero():
    assert dot([(0x7C, 0x00)]) == m.FP32_NAN
    assert dot([(0xFC, 0x80)]) == m.FP32_NAN
    assert dot([(0x7C, ONE_E4M3), (0x7C, 0x00)]) == m.FP32_NAN


def test_opposite_infinities():
    assert dot([(0x7C, ONE_E4M3), (0xFC, ONE_E4M3)]) == m.FP32_NAN
    assert dot([(0x7C, ONE_E4M3), (0x7C, 0xB8)]) == m.FP32_NAN


# FP32 add

def test_add_ordinary():
    assert m.fp32_add(0x3F800000, 0x3F800000) == 0x40000000
    # 3.0 - 1.0 = 2.0
    assert m.fp32_add(0x40400000, 0xBF800000) == 0x40000000


def test_add_ties():
    # 1.0 + 2^-24 ties to even 1.0
    assert m.fp32_add(0x3F800000, 0x33800000) == 0x3F800000
    # (1 + 2^-23) + 2^-24 ties to even 1 + 2^-22
    assert m.fp32_add(0x3F800001, 0x33800000) == 0x3F800002
    # 1.0 - 2^-25 ties between 1 - 2^-24 (odd) and 1.0 (even)
    assert m.fp32_add(0x3F800000, 0xB3000000) == 0x3F800000


def test_add_cancellation():
    # x + (-x) is +0 in either order
    assert m.fp32_add(0x3FC00000, 0xBFC00000) == 0x00000000
    assert m.fp32_add(0xBFC00000, 0x3FC00000) == 0x00000000
    # sums of zeros: only -0 + -0 is -0
    assert m.fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert m.fp32_add(0x00000000, 0x80000000) == 0x00000000
    assert m.fp32_add(0x80000000, 0x00000000) == 0x00000000
    # x + -0 is x
    assert m.fp32_add(0xC0000000, 0x80000000) == 0xC0000000


def test_add_infinities_and_nan():
    assert m.fp32_add(0x7F800000, 0xFF800000) == m.FP32_NAN
    assert m.fp32_add(0xFF800000, 0x7F800000) == m.FP32_NAN
    assert m.fp32_add(0x7F800000, 0x7F800000) == 0x7F800000
    assert m.fp32_add(0xFF800000, 0x3F800000) == 0xFF800000
    assert m.fp32_add(0x3F800000, 0xFF800000) == 0xFF800000
    # every NaN input, whatever its payload, gives the one NaN
    assert m.fp32_add(0x7F800001, 0x3F800000) == m.FP32_NAN
    assert m.fp32_add(0x3F800000, 0xFFFFFFFF) == m.FP32_NAN
    assert m.fp32_add(0x7FC00000, 0x7F800000) == m.FP32_NAN


def test_add_overflow():
    # max + max overflows
    assert m.fp32_add(0x7F7FFFFF, 0x7F7FFFFF) == 0x7F800000
    assert m.fp32_add(0xFF7FFFFF, 0xFF7FFFFF) == 0xFF800000
    # max + half an ulp (2^103) ties up from the odd all-ones significand
    assert m.fp32_add(0x7F7FFFFF, 0x73000000) == 0x7F800000
    # just below the tie it stays at max
    assert m.fp32_add(0x7F7FFFFF, 0x72FFFFFF) == 0x7F7FFFFF


def test_add_flush():
    # a subnormal input reads as zero: 2^-127 + 2^-126 = 2^-126, not 1.5 * 2^-126
    assert m.fp32_add(0x00400000, 0x00800000) == 0x00800000
    # -subnormal reads as -0, and -0 + -0 = -0
    assert m.fp32_add(0x80000001, 0x80000000) == 0x80000000
    assert m.fp32_add(0x80400000, 0x00400000) == 0x00000000
    # (1 + 2^-23) * 2^-126 - 2^-126 = 2^-149 flushes to a zero of its sign
    assert m.fp32_add(0x00800001, 0x80800000) == 0x00000000
    assert m.fp32_add(0x80800001, 0x00800000) == 0x80000000
    # 2^-125 - 1.5 * 2^-126 = 2^-127 is subnormal
    assert m.fp32_add(0x01000000, 0x80C00000) == 0x00000000


# Next scale

def test_next_scale_zero():
    assert m.next_scale(0, m.FMT_E4M3) == 127
    assert m.next_scale(0, m.FMT_E5M2) == 127


def test_next_scale_specials():
    for fmt in (m.FMT_E4M3, m.FMT_E5M2):
        assert m.next_scale(0x7F800000, fmt) == 255
        assert m.next_scale(0x7FC00000, fmt) == 255


def test_next_scale_ordinary():
    # 1.0 (biased 127): 127 - 8 and 127 - 15
    assert m.next_scale(0x3F800000, m.FMT_E4M3) == 119
    assert m.next_scale(0x3F800000, m.FMT_E5M2) == 112
    # 448 (biased 135) is the E4M3 maximum and maps to 2^0
    assert m.next_scale(0x43E00000, m.FMT_E4M3) == 127
    # 57344 (biased 142) is the E5M2 maximum and maps to 2^0
    assert m.next_scale(0x47600000, m.FMT_E5M2) == 127
    # the significand does not matter
    assert m.next_scale(0x43FFFFFF, m.FMT_E4M3) == 127


def test_next_scale_clamp():
    # 2^-119 (biased 8) gives 0 for E4M3, 2^-120 (biased 7) would give -1
    assert m.next_scale(0x04000000, m.FMT_E4M3) == 0
    assert m.next_scale(0x03800000, m.FMT_E4M3) == 0
    # for E5M2 the floor is at biased 15
    assert m.next_scale(0x07800000, m.FMT_E5M2) == 0
    assert m.next_scale(0x07000000, m.FMT_E5M2) == 0
    assert m.next_scale(0x08000000, m.FMT_E5M2) == 1
    # The upper clamp at 254 cannot be reached from a finite h, since the
    # largest biased exponent is 254 and emax is at least 8.
    assert m.next_scale(0x7F7FFFFF, m.FMT_E4M3) == 246
    assert m.next_scale(0x7F7FFFFF, m.FMT_E5M2) == 239


# Independent slow versions for the random cross-checks

def slow_element(code, mantissa_bits, bias, has_infinity):
    """Exact value of an FP8 code as a Fraction, or 'nan' / 'inf'."""
    sign = -1 if code & 0x80 else 1
    field = (code & 0x7F) >> mantissa_bits
    fraction = code & ((1 << mantissa_bits) - 1)
    top = (1 << (7 - mantissa_bits)) - 1
    if field == top:
        if has_infinity:
            return "inf" if fraction == 0 else "nan"
        if fraction == (1 << mantissa_bits) - 1:
            return "nan"
    if field == 0:
        exponent = 1 - bias
        value = Fraction(fraction, 1 << mantissa_bits) * Fraction(2) ** exponent
    else:
        exponent = field - bias
        value = (1 + Fraction(fraction, 1 << mantissa_bits)) * Fraction(2) ** exponent
    return sign * value, exponent


def slow_round(value):
    """FP32 bits of a non-zero Fraction: RNE with an unbounded exponent, then limits."""
    sign = 0x80000000 if value < 0 else 0
    value = abs(value)
    exponent = 0
    while value >= 2 ** (exponent + 1):
        exponent += 1
    while value < Fraction(2) ** exponent:
        exponent -= 1
    scaled = value / Fraction(2) ** (exponent - 23)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2):
        kept += 1
    if kept == 1 << 24:
        kept //= 2
        exponent += 1
    if exponent >= 128:
        return sign | 0x7F800000
    if exponent < -126:
        return sign
    return sign | (exponent + 127) << 23 | (kept - (1 << 23))


def slow_dot(grad, grad_scale, act, act_scale):
    grad_values = [slow_element(code, 2, 15, True) for code in grad]
    act_values = [slow_element(code, 3, 7, False) for code in act]
    if grad_scale == 255 or act_scale == 255:
        return m.FP32_NAN
    if "nan" in grad_values or "nan" in act_values:
        return m.FP32_NAN
    products = []
    for grad_value, act_value in zip(grad_values, act_values):
        if grad_value == "inf":
            raise ValueError("random blocks hold no infinity")
        value = grad_value[0] * act_value[0]
        if value:
            products.append((value, grad_value[1] + act_value[1]))
    if not products:
        return 0
    largest = max(exponent for _, exponent in products)
    unit = Fraction(2) ** (largest - 38)
    total = 0
    for value, _ in products:
        count = abs(value) / unit
        truncated = count.numerator // count.denominator
        total += -truncated if value < 0 else truncated
    if total == 0:
        return 0
    return slow_round(total * unit * Fraction(2) ** (grad_scale + act_scale - 254))


def slow_fp32(bits):
    sign = -1 if bits >> 31 else 1
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0:
        return Fraction(0), sign
    return sign * (1 + Fraction(fraction, 1 << 23)) * Fraction(2) ** (field - 127), sign


def slow_add(a, b):
    a_value, a_sign = slow_fp32(a)
    b_value, b_sign = slow_fp32(b)
    total = a_value + b_value
    if total == 0:
        both_negative = a_value == 0 and b_value == 0 and a_sign < 0 and b_sign < 0
        return 0x80000000 if both_negative else 0
    return slow_round(total)


def random_code(rng, specials):
    code = rng.getrandbits(8)
    while code in specials:
        code = rng.getrandbits(8)
    return code


E4M3_SPECIALS = {0x7F, 0xFF}
E5M2_SPECIALS = {code for code in range(256) if (code >> 2) & 0x1F == 0x1F}


def test_dot_product_against_fractions():
    rng = random.Random(20240611)
    for trial in range(400):
        grad = [random_code(rng, E5M2_SPECIALS) for _ in range(32)]
        act = [random_code(rng, E4M3_SPECIALS) for _ in range(32)]
        # cancellation-heavy blocks in a quarter of the trials
        if trial % 4 == 0:
            for lane in range(0, 32, 2):
                grad[lane + 1] = grad[lane] ^ 0x80
                act[lane + 1] = act[lane]
            grad[rng.randrange(32)] = random_code(rng, E5M2_SPECIALS)
        grad_scale = rng.choice([rng.randrange(256), rng.randrange(110, 145)])
        act_scale = rng.choice([rng.randrange(256), rng.randrange(110, 145)])
        expected = slow_dot(grad, grad_scale, act, act_scale)
        assert m.dot_product(grad, grad_scale, act, act_scale) == expected, trial


def random_fp32(rng, exponent):
    field = min(max(exponent + rng.randrange(-30, 31), 0), 254)
    return rng.getrandbits(1) << 31 | field << 23 | rng.getrandbits(23)


def test_add_against_fractions():
    rng = random.Random(7341)
    for trial in range(4000):
        exponent = rng.choice([1, 30, 127, 250, rng.randrange(256)])
        a = random_fp32(rng, exponent)
        b = random_fp32(rng, exponent)
        if trial % 5 == 0:
            # near cancellation
            b = (a ^ 0x80000000) + rng.randrange(-3, 4)
            b &= 0xFFFFFFFF
        if (a >> 23) & 0xFF == 0xFF or (b >> 23) & 0xFF == 0xFF:
            continue
        assert m.fp32_add(a, b) == slow_add(a, b), (hex(a), hex(b))


# Behavioural model of the top and the tile

def unit_block(code, scale):
    return m.pack_block([code] + [0] * 31, scale)


def tile_beat():
    """Beat where tile (r, c) computes exactly 2^(r + 4c)."""
    grads = [unit_block(ONE_E5M2, 127 + row) for row in range(m.ROWS)]
    acts = [unit_block(ONE_E4M3, 127 + 4 * column) for column in range(m.COLS)]
    return m.pack_beat(grads, acts)


def fp32_power(exponent):
    return (exponent + 127) << 23


def run_passes(model, count):
    words = []
    for _ in range(count):
        for _ in range(model.next_length()):
            words.extend(model.beat(tile_beat())[2])
    return words


def trailer_fields(word):
    data = word.data
    return {"sub_id": data >> 56, "scale": data >> 48 & 0xFF, "special": data >> 46 & 1,
            "clear": data >> 45 & 1, "fmt": data >> 44 & 1, "mask": data >> 32 & 0xFFF,
            "amax": data & 0xFFFFFFFF}


def test_word_order_and_trailer():
    model = m.TopModel()
    model.packet(m.pack_packet({m.PASS_LEN: 1}))
    words = run_passes(model, 1)
    assert len(words) == m.WORDS_PER_PASS
    # word 6j + m is {tile 2m + 1, tile 2m}, tile k = 4r + c gives 2^(r + 4c)
    for acc in range(16):
        for memory in range(6):
            word = words[6 * acc + memory]
            low, high = 2 * memory, 2 * memory + 1
            assert word.data & 0xFFFFFFFF == fp32_power(low // 4 + 4 * (low % 4))
            assert word.data >> 32 == fp32_power(high // 4 + 4 * (high % 4))
            assert word.first == (acc == 0 and memory == 0)
            assert word.last == 0
    trailer = trailer_fields(words[96])
    assert words[96].last == 1
    # amax is 2^14 from tile (2, 3); E4M3 next scale 14 + 127 - 8
    assert trailer == {"sub_id": 0, "scale": 133, "special": 0, "clear": 0, "fmt": 0,
                       "mask": 0xFFF, "amax": fp32_power(14)}


def test_marker_and_enabled_count():
    model = m.TopModel()
    model.packet(m.pack_packet({m.PASS_LEN: 3, m.TILE_EN + 4: 0, m.TILE_EN + 11: 0}))
    markers = []
    for beat in range(48):
        marker, enabled, _ = model.beat(tile_beat())
        assert enabled == 10
        markers.append(marker)
    assert markers.index(1) == 32 and sum(markers) == 1


def test_disabled_tiles_give_zero_and_no_amax():
    model = m.TopModel()
    model.packet(m.pack_packet({m.PASS_LEN: 1, m.TILE_EN + 11: 0}))
    words = run_passes(model, 1)
    assert words[5].data >> 32 == 0
    trailer = trailer_fields(words[96])
    assert trailer["mask"] == 0x7FF
    # largest enabled tile is (1, 3): 2^13
    assert trailer["amax"] == fp32_power(13)


def test_zero_mask_pass():
    model = m.TopModel()
    model.packet(m.pack_packet({**{m.TILE_EN + k: 0 for k in range(12)}, m.PASS_LEN: 1}))
    words = run_passes(model, 1)
    assert all(word.data == 0 for word in words[:96])
    trailer = trailer_fields(words[96])
    assert trailer["amax"] == 0 and trailer["scale"] == 127 and trailer["mask"] == 0


def test_packet_write_mask_and_errors():
    model = m.TopModel()
    # only masked registers change
    data = m.pack_packet({m.PASS_LEN: 9}) | (5 << (32 * m.SUB_ID + 32))
    model.packet(data)
    assert model.registers[m.PASS_LEN] == 9 and model.registers[m.SUB_ID] == 0
    # a refused length keeps the old value and sets flag 1, even next to ERR_CLR
    model.packet(m.pack_packet({m.PASS_LEN: 0x100, m.ERR_CLR: 1}))
    assert model.registers[m.PASS_LEN] == 9 and model.errors == m.ERROR_PASS_LEN
    model.packet(m.pack_packet({m.ERR_CLR: 1}))
    assert model.errors == 0
    # an address with no register sets flag 2
    model.packet(m.pack_packet({}, extra_mask=1 << 31))
    assert model.errors == m.ERROR_ADDRESS
    # a strobe with bit 0 low does nothing
    model.packet(m.pack_packet({m.ERR_CLR: 2}))
    assert model.errors == m.ERROR_ADDRESS


def test_sub_id_sweep():
    # the example of the interface specification: 4, 5, 6, 4, 5
    model = m.TopModel()
    model.packet(m.pack_packet({m.PASS_LEN: 1, m.SUB_ID: 4, m.SUB_STEP: 1, m.SUB_FIRST: 4,
                                m.SUB_LAST: 6}))
    words = run_passes(model, 5)
    ids = [trailer_fields(word)["sub_id"] for word in words if word.last]
    assert ids == [4, 5, 6, 4, 5]
    # a step of 0 holds the id, and a step over 255 wraps mod 256
    model.packet(m.pack_packet({m.SUB_ID: 250, m.SUB_STEP: 10, m.SUB_LAST: 255}))
    words = run_passes(model, 3)
    assert [trailer_fields(word)["sub_id"] for word in words if word.last] == [250, 4, 14]


def test_history_and_next_scale():
    model = m.TopModel()
    model.packet(m.pack_packet({m.PASS_LEN: 1}))
    amax_values = [fp32_power(exponent) for exponent in (20, 3, 5, 1, 2, 7)]
    scales = []
    for amax in amax_values:
        # a beat where every tile gives 1.0 scaled to amax
        exponent = (amax >> 23) - 127
        block = unit_block(ONE_E5M2, 127 + exponent)
        beat = m.pack_beat([block] * 3, [unit_block(ONE_E4M3, 127)] * 4)
        for _ in range(16):
            words = model.beat(beat)[2]
        scales.append(trailer_fields(words[-1])["scale"])
    # largest of the last four: 20, 20, 20, 20, 5, 7 less emax 8
    assert scales == [139, 139, 139, 139, 124, 126]


def test_hist_clr_pending_and_at_once():
    model = m.TopModel()
    model.packet(m.pack_packet({m.PASS_LEN: 1}))
    run_passes(model, 1)
    # inside a pass the clear is pending for the next pass
    model.beat(tile_beat())
    model.packet(m.pack_packet({m.HIST_CLR: 1}))
    words = run_passes(model, 1)
    assert trailer_fields(words[-1])["clear"] == 0
    words = run_passes(model, 1)
    assert trailer_fields(words[-1])["clear"] == 1
    # right after a pass the outcome depends on timing, so the model refuses it
    with pytest.raises(ValueError):
        model.packet(m.pack_packet({m.HIST_CLR: 1}))
    # after a long gap it acts at once and nothing is pending
    model.idle(m.HIST_CLR_SETTLE_CYCLES)
    model.packet(m.pack_packet({m.HIST_CLR: 1}))
    assert model.history == {} and not model.clear_pending
    words = run_passes(model, 1)
    assert trailer_fields(words[-1])["clear"] == 0


def test_reset_cuts_a_pass():
    model = m.TopModel()
    model.packet(m.pack_packet({m.PASS_LEN: 2, m.SUB_ID: 7, m.TILE_EN + 0: 0}))
    words = []
    for _ in range(16 + 3):
        words.extend(model.beat(tile_beat())[2])
    # the first three accumulators of the last K-block are listed, no trailer
    assert len(words) == 18 and not any(word.last for word in words)
    assert model.reset().brk == 1
    assert model.registers == m.RESET_VALUES and model.history == {}
    words = run_passes(model, 1)
    trailer = trailer_fields(words[-1])
    assert len(words) == 97 and trailer["sub_id"] == 0 and trailer["mask"] == 0xFFF


def test_tile_accumulates_and_drains():
    tile = m.TileModel()
    one = unit_block(ONE_E5M2, 127)
    act = unit_block(ONE_E4M3, 127)
    assert tile.beat(3, 1, 0, 1, one, act) is None
    assert tile.beat(3, 0, 0, 0, one, act) is None
    assert tile.beat(3, 0, 1, 1, one, act) == (3, 0x40000000)
    with pytest.raises(ValueError):
        m.TileModel().beat(0, 0, 1, 1, one, act)


def test_run_tile_reset_break():
    one = unit_block(ONE_E5M2, 127)
    act = unit_block(ONE_E4M3, 127)
    ops = [m.TileOp(0, 0, acc, 1, 1, 1, one, act) for acc in range(4)]
    ops.append(m.TileOp(1))
    ops.append(m.TileOp(0, 0, 0, 1, 1, 1, one, act))
    results = m.run_tile(ops)
    assert [(result.acc, result.brk) for result in results] == [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (0, 0)]
