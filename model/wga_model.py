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
    # The clamp at 254 is never reached from a finite h, whose biased
    # exponent is at most 254, but it is kept as specified.
    scale = (history_max >> 23) - EMAX[next_fmt]
    return min(max(scale, 0), 254)


# Block and beat packing

def pack_block(elements, scale):
    value = scale << 256
    for lane, code in enumerate(elements):
        value |= code << (8 * lane)
    return value


def unpack_block(value):
    elements = [(value >> (8 * lane)) & 0xFF for lane in range(ELEMENTS)]
    return elements, (value >> 256) & 0xFF


def pack_beat(grad_blocks, act_blocks):
    """West data of an operand beat from 3 gradient and 4 activation blocks (packed ints)."""
    value = 0
    for index, block in enumerate(list(grad_blocks) + list(act_blocks)):
        value |= block << (BLOCK_BITS * index)
    return value


def beat_blocks(w_data):
    blocks = [(w_data >> (BLOCK_BITS * index)) & ((1 << BLOCK_BITS) - 1) for index in range(ROWS + COLS)]
    return blocks[:ROWS], blocks[ROWS:]


# Register addresses
TILE_EN = 0
PASS_LEN = 12
SUB_ID = 13
SUB_STEP = 14
SUB_FIRST = 15
SUB_LAST = 16
NEXT_FMT = 17
HIST_CLR = 18
ERR_CLR = 19
SPECIAL_CLR = 20
REGISTER_COUNT = 21

RESET_VALUES = {PASS_LEN: 7, SUB_ID: 0, SUB_STEP: 0, SUB_FIRST: 0, SUB_LAST: 255, NEXT_FMT: 0}
RESET_VALUES.update({TILE_EN + tile: 1 for tile in range(TILES)})

# Error flags
ERROR_RES_VALID = 1 << 0
ERROR_PASS_LEN = 1 << 1
ERROR_ADDRESS = 1 << 2

# A HIST_CLR decoded between passes is only timing-independent once every
# older pass has drained and sent its trailer.
HIST_CLR_SETTLE_CYCLES = 200


def pack_packet(writes, extra_mask=0):
    """West data of a configuration packet.

    writes maps a register address to its value. extra_mask adds mask bits
    with a zero value, for example at addresses with no register.
    """
    mask = extra_mask
    value = 0
    for address, register_value in writes.items():
        mask |= 1 << address
        value |= (register_value & 0xFFFFFFFF) << (32 * address + 32)
    return value | mask


# Tile

class TileModel:
    """One wga_tile: 16 FP32 accumulators fed by block dot products."""

    def __init__(self):
        self.reset()

    def reset(self):
        # Accumulators hold no defined value after reset, so a pass must start
        # with op_first. None marks an accumulator not written since reset.
        self.accumulators = [None] * ACCUMULATORS

    def beat(self, acc, first, last, enable, grad_block, act_block):
        """Take one beat. Returns (acc, FP32 bits) when it drains, else None."""
        if not enable:
            return None
        grad, grad_scale = unpack_block(grad_block)
        act, act_scale = unpack_block(act_block)
        product = dot_product(grad, grad_scale, act, act_scale)
        if first:
            self.accumulators[acc] = product
        else:
            if self.accumulators[acc] is None:
                raise ValueError("accumulator %d added to before its first beat" % acc)
            self.accumulators[acc] = fp32_add(self.accumulators[acc], product)
        if last:
            return acc, self.accumulators[acc]
        return None


class TileOp:
    """One line of a tile case: cmd 0 beat, 1 reset, 2 idle, after gap idle cycles."""

    __slots__ = ("cmd", "gap", "acc", "first", "last", "enable", "grad", "act")

    def __init__(self, cmd, gap=0, acc=0, first=0, last=0, enable=0, grad=0, act=0):
        self.cmd = cmd
        self.gap = gap
        self.acc = acc
        self.first = first
        self.last = last
        self.enable = enable
        self.grad = grad
        self.act = act


class TileResult:
    __slots__ = ("data", "acc", "brk")

    def __init__(self, data, acc, brk=0):
        self.data = data
        self.acc = acc
        self.brk = brk


def run_tile(ops):
    """Drained results of one tile for a list of TileOp, with a break at each reset."""
    tile = TileModel()
    results = []
    for op in ops:
        if op.cmd == 1:
            tile.reset()
            results.append(TileResult(0, 0, 1))
        elif op.cmd == 0:
            drained = tile.beat(op.acc, op.first, op.last, op.enable, op.grad, op.act)
            if drained is not None:
                results.append(TileResult(drained[1], drained[0]))
    return results


# Top

class EastWord:
    __slots__ = ("data", "last", "first", "brk")

    def __init__(self, data, last=0, first=0, brk=0):
        self.data = data
        self.last = last
        self.first = first
        self.brk = brk


class PassDescriptor:
    __slots__ = ("mask", "length", "sub_id", "fmt", "clear")

    def __init__(self, mask, length, sub_id, fmt, clear):
        self.mask = mask
        self.length = length
        self.sub_id = sub_id
        self.fmt = fmt
        self.clear = clear


class TopModel:
    """Order-only model of wga_top: west beats and packets in, east words out."""

    def __init__(self):
        self.tiles = [TileModel() for _ in range(TILES)]
        self.reset()

    def reset(self):
        """Apply a reset. Returns the segment break for the east stream."""
        self.registers = dict(RESET_VALUES)
        self.errors = 0
        self.special = 0
        self.history = {}
        self.clear_pending = False
        self.beat_count = 0
        self.descriptor = None
        self.results = None
        self.passes_since_reset = 0
        self.idle_cycles = 0
        for tile in self.tiles:
            tile.reset()
        return EastWord(0, brk=1)

    def idle(self, cycles):
        self.idle_cycles += cycles

    def staged_mask(self):
        return sum(self.registers[TILE_EN + tile] << tile for tile in range(TILES))

    def next_length(self):
        """Beats left in the open pass, or 16 x PASS_LEN when none is open."""
        if self.descriptor is None:
            return ACCUMULATORS * self.registers[PASS_LEN]
        return ACCUMULATORS * self.descriptor.length - self.beat_count

    def packet(self, w_data):
        mask = w_data & 0xFFFFFFFF
        new_errors = 0
        clear_errors = False
        for address in range(32):
            if not mask >> address & 1:
                continue
            value = (w_data >> (32 * address + 32)) & 0xFFFFFFFF
            if address < TILES or address == NEXT_FMT:
                self.registers[address] = value & 1
            elif address == PASS_LEN:
                # Only the low 8 bits count, so 256 is refused like 0
                if value & 0xFF:
                    self.registers[PASS_LEN] = value & 0xFF
                else:
                    new_errors |= ERROR_PASS_LEN
            elif address < HIST_CLR:
                self.registers[address] = value & 0xFF
            elif address == HIST_CLR:
                if value & 1:
                    self.history_clear()
            elif address == ERR_CLR:
                clear_errors = bool(value & 1)
            elif address == SPECIAL_CLR:
                if value & 1:
                    self.special = 0
            else:
                new_errors |= ERROR_ADDRESS

        # A new error in the same packet as ERR_CLR stays set
        if clear_errors:
            self.errors = 0
        self.errors |= new_errors

    def history_clear(self):
        if self.descriptor is not None:
            self.clear_pending = True
            return
        if self.passes_since_reset and self.idle_cycles < HIST_CLR_SETTLE_CYCLES:
            raise ValueError("HIST_CLR %d cycles after a pass's last beat depends on timing"
                             % self.idle_cycles)
        # Nothing in flight: the entries clear at once, and the trailer flag of
        # the next pass stays 0 because nothing is pending for it.
        self.history = {}
        self.clear_pending = False

    def start_pass(self):
        registers = self.registers
        sub_id = registers[SUB_ID]
        self.descriptor = PassDescriptor(self.staged_mask(), registers[PASS_LEN], sub_id,
                                         registers[NEXT_FMT], self.clear_pending)
        self.clear_pending = False
        if registers[SUB_STEP]:
            # A step that jumps over SUB_LAST does not wrap to SUB_FIRST
            if sub_id == registers[SUB_LAST]:
                registers[SUB_ID] = registers[SUB_FIRST]
            else:
                registers[SUB_ID] = (sub_id + registers[SUB_STEP]) & 0xFF
        self.results = [[0] * TILES for _ in range(ACCUMULATORS)]
        self.passes_since_reset += 1

    def beat(self, w_data):
        """Take an operand beat. Returns (marker, enabled tiles, east words)."""
        if self.descriptor is None:
            self.start_pass()
        descriptor = self.descriptor
        self.idle_cycles = 0

        count = self.beat_count
        acc = count % ACCUMULATORS
        first = count < ACCUMULATORS
        last = count >= ACCUMULATORS * (descriptor.length - 1)
        marker = count == ACCUMULATORS * (descriptor.length - 1)
        grad_blocks, act_blocks = beat_blocks(w_data)
        for index, tile in enumerate(self.tiles):
            enable = descriptor.mask >> index & 1
            drained = tile.beat(acc, first, last, enable,
                                grad_blocks[index // COLS], act_blocks[index % COLS])
            if drained is not None:
                self.results[acc][index] = drained[1]

        words = []
        if last:
            row = self.results[acc]
            for memory in range(RESULT_MEMS):
                data = row[2 * memory + 1] << 32 | row[2 * memory]
                words.append(EastWord(data, first=int(acc == 0 and memory == 0)))
        self.beat_count += 1
        if self.beat_count == ACCUMULATORS * descriptor.length:
            words.append(self.finish_pass())
        return int(marker), bin(descriptor.mask).count("1"), words

    def finish_pass(self):
        descriptor = self.descriptor
        amax = 0
        for row in self.results:
            for index in range(TILES):
                if descriptor.mask >> index & 1:
                    amax = max(amax, magnitude(row[index]))
        special = int(amax >= FP32_INF)

        if descriptor.clear:
            self.history = {}
        entry = self.history.get(descriptor.sub_id, 0)
        entry = (entry << 32 | amax) & ((1 << 128) - 1)
        self.history[descriptor.sub_id] = entry
        largest = max(magnitude(entry >> (32 * step)) for step in range(4))
        scale = next_scale(largest, descriptor.fmt)

        # Trailer bit 47 reports a res_valid mismatch, which a correct design never has
        trailer = (descriptor.sub_id << 56 | scale << 48 | special << 46
                   | int(descriptor.clear) << 45 | descriptor.fmt << 44
                   | descriptor.mask << 32 | amax)
        self.special |= special
        self.descriptor = None
        self.results = None
        self.beat_count = 0
        return EastWord(trailer, last=1)


class WestLine:
    """One line of a top case: cmd 0 offer, 1 reset, 2 idle, after gap idle cycles."""

    __slots__ = ("cmd", "gap", "w_type", "w_data")

    def __init__(self, cmd, gap=0, w_type=0, w_data=0):
        self.cmd = cmd
        self.gap = gap
        self.w_type = w_type
        self.w_data = w_data


def step_top(model, line):
    """Apply one WestLine. Returns (marker, enabled tiles, east words)."""
    model.idle(line.gap)
    if line.cmd == 1:
        return 0, 0, [model.reset()]
    if line.cmd == 2:
        return 0, 0, []
    if line.w_type:
        model.packet(line.w_data)
        return 0, 0, []
    return model.beat(line.w_data)


def run_top(lines):
    """East words for a list of WestLine, and (marker, enabled tiles) of every line."""
    model = TopModel()
    annotations = []
    east = []
    for line in lines:
        marker, enabled, words = step_top(model, line)
        annotations.append((marker, enabled))
        east.extend(words)
    return annotations, east
