#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ddm_model.py : bit-exact sample-level model of the correlator
# ----------------------------------------------------------------------------

import math
import sys
from collections import deque

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

TILES           = 4
BINS            = 6
ROTATORS        = 2 * TILES
WORDS_PER_TILE  = 8
STEER_WORDS     = TILES * WORDS_PER_TILE
BLOCK_SAMPLES   = 31
MIN_BLOCKS      = 16
MAX_BLOCKS      = 2640
MAX_SHIFT       = 8
PARTIAL_W       = 10
COHERENT_W      = 24
SHIFTED_W       = 16
POWER_MAX       = (1 << 32) - 1
SATURATE_COUNT  = 65535
MASK32          = (1 << 32) - 1

STATUS_BITS     = 3 * 16 + 1
CONFIG_BITS     = ROTATORS * 4 * 32 + 2 * 32 + 5 + 12 + 16 + 4
RING_BITS       = STATUS_BITS + CONFIG_BITS

# Configuration fields, offsets counted from chain bit 49
CONFIG_FIELDS = (
    ("code_phase",       1073 - STATUS_BITS, 32),
    ("code_rate",        1105 - STATUS_BITS, 32),
    ("prn_index",        1137 - STATUS_BITS, 5),
    ("length",           1142 - STATUS_BITS, 12),
    ("incoherent_count", 1154 - STATUS_BITS, 16),
    ("power_shift",      1170 - STATUS_BITS, 4),
)

# G2 phase selector taps of PRN 1 to 32
G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)

# G2 delays in chips of PRN 1 to 32, an independent form of the taps
G2_DELAYS = (
    5, 6, 7, 8, 17, 18, 139, 140, 141, 251, 252, 254, 255, 256, 257, 258,
    469, 470, 471, 472, 473, 474, 509, 512, 513, 514, 515, 516, 859, 860,
    861, 862,
)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, low, high):
    return min(high, max(low, value))


def decode_component(code):
    magnitude = 3 if code & 1 else 1
    return -magnitude if code & 2 else magnitude


# ----------------------------------------------------------------------------
# Sine and cosine table, rotation
# ----------------------------------------------------------------------------

def sincos_table():
    sine = [round(127 * math.sin(2 * math.pi * i / 256)) for i in range(256)]
    cosine = [round(127 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
    return sine, cosine


SINE, COSINE = sincos_table()


def round_rotated(value):
    return saturate((value + 16) >> 5, -16, 15)


def rotate(i_value, q_value, index):
    x = i_value * COSINE[index] + q_value * SINE[index]
    y = q_value * COSINE[index] - i_value * SINE[index]
    return round_rotated(x), round_rotated(y)


# ----------------------------------------------------------------------------
# C/A code generator
# ----------------------------------------------------------------------------

G1_FEEDBACK = (3, 10)
G2_FEEDBACK = (2, 3, 6, 8, 9, 10)


def lfsr_step(state, feedback):
    bit = 0
    for stage in feedback:
        bit ^= (state >> (stage - 1)) & 1
    return ((state << 1) | bit) & 0x3FF


def lfsr_matrix(feedback):
    # Column j holds the next state of a state with only stage j + 1 set
    return [lfsr_step(1 << j, feedback) for j in range(10)]


def matrix_apply(matrix, state):
    result = 0
    for j in range(10):
        if (state >> j) & 1:
            result ^= matrix[j]
    return result


def matrix_product(outer, inner):
    return [matrix_apply(outer, column) for column in inner]


def jump_powers(feedback):
    powers = [lfsr_matrix(feedback)]
    for _ in range(9):
        powers.append(matrix_product(powers[-1], powers[-1]))
    return powers


G1_POWERS = jump_powers(G1_FEEDBACK)
G2_POWERS = jump_powers(G2_FEEDBACK)


def jump_state(powers, chip_number):
    # Ten conditional steps of 2^k chips from all ones, as the hardware does
    steps = chip_number % 1023
    state = 0x3FF
    for k in range(10):
        if (steps >> k) & 1:
            state = matrix_apply(powers[k], state)
    return state


def code_chip(g1, g2, prn_index):
    first, second = G2_TAPS[prn_index]
    return ((g1 >> 9) ^ (g2 >> (first - 1)) ^ (g2 >> (second - 1))) & 1


def ca_code(prn):
    g1 = 0x3FF
    g2 = 0x3FF
    chips = []
    for _ in range(1023):
        chips.append(code_chip(g1, g2, prn - 1))
        g1 = lfsr_step(g1, G1_FEEDBACK)
        g2 = lfsr_step(g2, G2_FEEDBACK)
    return chips


class CodeGenerator:

    def __init__(self):
        self.reset()

    def reset(self):
        self.g1 = 0x3FF
        self.g2 = 0x3FF
        self.fraction = 0
        self.rate = 0
        self.prn_index = 0

    def load(self, prn_index, code_phase, code_rate):
        chip_number = (code_phase >> 22) & 0x3FF
        self.prn_index = prn_index & 31
        self.g1 = jump_state(G1_POWERS, chip_number)
        self.g2 = jump_state(G2_POWERS, chip_number)
        self.fraction = (code_phase & 0x3FFFFF) << 10
        self.rate = code_rate & MASK32

    def chip(self):
        return code_chip(self.g1, self.g2, self.prn_index)

    def advance(self):
        total = self.fraction + self.rate
        self.fraction = total & MASK32
        if total >> 32:
            self.g1 = lfsr_step(self.g1, G1_FEEDBACK)
            self.g2 = lfsr_step(self.g2, G2_FEEDBACK)


# ----------------------------------------------------------------------------
# Configuration set and ring
# ----------------------------------------------------------------------------

class Config:

    def __init__(self, rotators=None, code_phase=0, code_rate=0, prn_index=0,
                 length=16, incoherent_count=1, power_shift=0):
        if rotators is None:
            rotators = [(0, 0, 0, 0)] * ROTATORS
        if len(rotators) != ROTATORS:
            raise ValueError("a set holds eight rotators")
        self.rotators = [tuple(word & MASK32 for word in rotator) for rotator in rotators]
        self.code_phase = code_phase & MASK32
        self.code_rate = code_rate & MASK32
        self.prn_index = prn_index & 0x1F
        self.length = length & 0xFFF
        self.incoherent_count = incoherent_count & 0xFFFF
        self.power_shift = power_shift & 0xF

    # Values in effect
    def active_length(self):
        return saturate(self.length, MIN_BLOCKS, MAX_BLOCKS)

    def active_count(self):
        return max(1, self.incoherent_count)

    def active_shift(self):
        return min(MAX_SHIFT, self.power_shift)

    # Ring packing
    def config_bits(self):
        value = 0
        for r, rotator in enumerate(self.rotators):
            for f, word in enumerate(rotator):
                value |= word << (128 * r + 32 * f)
        for name, offset, width in CONFIG_FIELDS:
            value |= (getattr(self, name) & ((1 << width) - 1)) << offset
        return value

    def ring_word(self, status=0):
        if isinstance(status, dict):
            status = Config.status_word(**status)
        return (self.config_bits() << STATUS_BITS) | (status & ((1 << STATUS_BITS) - 1))

    @classmethod
    def from_config_bits(cls, value):
        rotators = []
        for r in range(ROTATORS):
            rotators.append(tuple((value >> (128 * r + 32 * f)) & MASK32 for f in range(4)))
        fields = {}
        for name, offset, width in CONFIG_FIELDS:
            fields[name] = (value >> offset) & ((1 << width) - 1)
        return cls(rotators=rotators, **fields)

    @classmethod
    def from_ring_word(cls, value):
        return cls.from_config_bits(value >> STATUS_BITS)

    @staticmethod
    def status_word(missed_count=0, overflow_count=0, map_count=0, tracking=False):
        return ((missed_count & 0xFFFF) | (overflow_count & 0xFFFF) << 16
                | (map_count & 0xFFFF) << 32 | int(bool(tracking)) << 48)

    @staticmethod
    def status_fields(ring_value):
        return dict(missed_count=ring_value & 0xFFFF,
                    overflow_count=(ring_value >> 16) & 0xFFFF,
                    map_count=(ring_value >> 32) & 0xFFFF,
                    tracking=bool((ring_value >> 48) & 1))

    def steer_words(self, residual=0):
        # Tile 3's eight words first, tile 0's last
        words = []
        for tile in reversed(range(TILES)):
            for r in (2 * tile, 2 * tile + 1):
                phase, frequency, rate, spacing = self.rotators[r]
                words += [(phase + residual) & MASK32, frequency, rate, spacing]
        return words


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

class Rotator:

    def __init__(self):
        self.reset()

    def reset(self):
        self.phase = 0
        self.frequency = 0
        self.rate = 0
        self.spacing = 0
        self.offset = 0

    def load(self, words):
        self.phase, self.frequency, self.rate, self.spacing = words
        self.offset = 0

    def indices(self):
        return [((self.phase + k * self.offset) & MASK32) >> 24 for k in range(BINS)]

    def advance(self):
        self.phase = (self.phase + self.frequency) & MASK32
        self.frequency = (self.frequency + self.rate) & MASK32
        self.offset = (self.offset + self.spacing) & MASK32


class TileModel:

    def __init__(self, lags_per_tile=16):
        if lags_per_tile % 2 or not 12 <= lags_per_tile <= 20:
            raise ValueError("lags per tile must be even, 12 to 20")
        self.lags = lags_per_tile
        self.rotators = (Rotator(), Rotator())

        # Kept words are unknown (None) at power-up
        self.words = [None] * WORDS_PER_TILE
        self.drains = []
        self.east_words = []
        self.east_code_log = []
        self.reset()

    def reset(self):
        for rotator in self.rotators:
            rotator.reset()
        self.history = deque([0] * (4 * self.lags), maxlen=4 * self.lags)
        self.sums = [[(0, 0)] * BINS for _ in range(self.lags)]
        self.block_epoch = False
        self.new_words = False

        # The kept words have no stated reset value, so they become unknown
        self.words = [None] * WORDS_PER_TILE

    def word(self, value):
        displaced = self.words.pop(0)
        self.words.append(None if value is None else value & MASK32)
        self.new_words = True
        self.east_words.append(displaced)
        return displaced

    def sample(self, i_code, q_code, code, dump, epoch):
        i_value = decode_component(i_code)
        q_value = decode_component(q_code)
        code &= 1

        # Rotator load
        if epoch and self.new_words:
            if None in self.words:
                raise ValueError("rotator load from a word of unknown value")
            self.rotators[0].load(self.words[0:4])
            self.rotators[1].load(self.words[4:8])
            self.new_words = False

        # Rotated bins of A and B
        rotated = [[rotate(i_value, q_value, index) for index in rotator.indices()]
                   for rotator in self.rotators]

        # Despread and accumulate
        drained = []
        half = self.lags // 2
        for lag in range(self.lags):
            chip = code if lag == 0 else self.history[4 * lag - 1]
            products = rotated[0 if lag < half else 1]
            old = self.sums[lag]
            new = []
            for k in range(BINS):
                x, y = products[k]
                if chip:
                    x, y = -x, -y
                if not dump:
                    x += old[k][0]
                    y += old[k][1]
                new.append((signed(x, PARTIAL_W), signed(y, PARTIAL_W)))
            if dump:
                drained.extend(old)
            self.sums[lag] = new

        if dump:
            self.drains.append(dict(epoch=self.block_epoch, words=drained))
            self.block_epoch = bool(epoch)

        # Code delay and rotator step
        east_code = self.history[4 * self.lags - 1]
        self.history.appendleft(code)
        for rotator in self.rotators:
            rotator.advance()
        self.east_code_log.append(east_code)
        return east_code


# ----------------------------------------------------------------------------
# Coherent integrator and detector arithmetic
# ----------------------------------------------------------------------------

def coherent_add(total, partial):
    return signed(total + partial, COHERENT_W)


def shift_round(value, shift):
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return saturate(value, -(1 << (SHIFTED_W - 1)), (1 << (SHIFTED_W - 1)) - 1)


def cell_power(i_sum, q_sum, shift):
    a = shift_round(i_sum, shift)
    b = shift_round(q_sum, shift)
    return a * a + b * b


def power_add(cell, power):
    return min(POWER_MAX, cell + power)


# ----------------------------------------------------------------------------
# Whole correlator
# ----------------------------------------------------------------------------

class Correlator:

    def __init__(self, lags_per_tile=16):
        self.lags = lags_per_tile
        self.tiles = [TileModel(lags_per_tile) for _ in range(TILES)]
        self.code = CodeGenerator()
        self.maps = []
        self.sample_index = 0
        self.chip_log = []
        self.dump_log = []
        self.epoch_log = []
        self.reset()

    def reset(self):
        for tile in self.tiles:
            tile.reset()
        self.code.reset()

        # Block timer and settings
        self.block_sample = 0
        self.block_index = 0
        self.length = MIN_BLOCKS
        self.map_settings = (1, 0)

        # Steering
        self.pending = None
        self.frozen = None
        self.residual_value = None
        self.tracking = False

        # Status
        self.missed_count = 0
        self.overflow_count = 0
        self.map_count = 0

        # Slices, detector and stream
        self.slices = [dict(open=False, sums=None, interval=None) for _ in range(TILES)]
        self.open_interval = None
        self.current_map = None
        self.streaming = False

    def set_pending(self, config):
        self.pending = config

    def residual(self, value):
        self.residual_value = value & MASK32

    def stream_done(self):
        self.streaming = False

    # Freeze and load
    def _freeze(self):
        if self.pending is None:
            if self.tracking:
                self.missed_count = min(SATURATE_COUNT, self.missed_count + 1)
            return
        residual = self.residual_value or 0
        self.residual_value = None
        self.frozen = self.pending
        self.pending = None
        for word in self.frozen.steer_words(residual):
            for tile in self.tiles:
                word = tile.word(word)

    def _load(self, config):
        self.code.load(config.prn_index, config.code_phase, config.code_rate)
        self.length = config.active_length()
        self.map_settings = (config.active_count(), config.active_shift())
        self.tracking = True

    # Interval and map bookkeeping
    def _interval_start(self, index):
        if self.open_interval is not None:
            current = self.current_map
            current["intervals_ended"] += 1
            if current["intervals_ended"] >= current["count"]:
                current["last_sample"] = index - 1
                if self.streaming:
                    current["dropped"] = True
                    self.overflow_count = min(SATURATE_COUNT, self.overflow_count + 1)
                else:
                    current["dropped"] = False
                    self.streaming = True
                    self.map_count = (self.map_count + 1) & 0xFFFF
                self.current_map = None
        if self.current_map is None:
            count, shift = self.map_settings
            self.current_map = dict(count=count, shift=shift, first_sample=index,
                                    last_sample=None, dropped=None, cells=None,
                                    intervals_ended=0, intervals_received=0)
        self.open_interval = dict(map=self.current_map, first_sample=index)

    def _detect(self, interval, banks):
        current = interval["map"]
        cells = []
        for bank in banks:
            cells.extend(cell_power(i_sum, q_sum, current["shift"]) for i_sum, q_sum in bank)
        if current["intervals_received"] == 0:
            current["cells"] = cells
        else:
            current["cells"] = [power_add(old, new) for old, new in zip(current["cells"], cells)]
        current["intervals_received"] += 1
        if current["intervals_received"] == current["count"]:
            self.maps.append(dict(cells=current["cells"], dropped=current["dropped"],
                                  first_sample=current["first_sample"],
                                  last_sample=current["last_sample"],
                                  count=current["count"], shift=current["shift"]))

    def _drain(self, blocks):
        finished = []
        for slice_state, block in zip(self.slices, blocks):
            if block["epoch"]:
                if slice_state["open"]:
                    finished.append((slice_state["interval"], slice_state["sums"]))
                slice_state["open"] = True
                slice_state["sums"] = [(signed(i, COHERENT_W), signed(q, COHERENT_W))
                                       for i, q in block["words"]]
                slice_state["interval"] = self.open_interval
            elif slice_state["open"]:
                slice_state["sums"] = [(coherent_add(i, di), coherent_add(q, dq))
                                       for (i, q), (di, dq) in zip(slice_state["sums"], block["words"])]
        if len(finished) == TILES:
            self._detect(finished[0][0], [sums for _, sums in finished])
        elif finished:
            raise RuntimeError("slices opened banks apart")

    # One strobed sample
    def sample(self, i_code, q_code):
        index = self.sample_index
        dump = self.block_sample == 0
        epoch = False
        if dump and self.block_index == 0:
            if self.frozen is not None:
                self._load(self.frozen)
                self.frozen = None
                epoch = True
            elif self.tracking:
                epoch = True
        if epoch:
            self._interval_start(index)
        freeze = dump and self.block_index == self.length - 1

        chip = self.code.chip()
        code = chip
        for tile in self.tiles:
            code = tile.sample(i_code, q_code, code, dump, epoch)
        if dump:
            self._drain([tile.drains[-1] for tile in self.tiles])
        if freeze:
            self._freeze()

        # Advance
        self.code.advance()
        self.block_sample += 1
        if self.block_sample == BLOCK_SAMPLES:
            self.block_sample = 0
            self.block_index += 1
            if self.block_index >= self.length:
                self.block_index = 0

        self.chip_log.append(chip)
        self.dump_log.append(dump)
        self.epoch_log.append(epoch)
        self.sample_index += 1

    def status(self):
        return dict(missed_count=self.missed_count, overflow_count=self.overflow_count,
                    map_count=self.map_count, tracking=self.tracking)


# ----------------------------------------------------------------------------
# Self-checks
# ----------------------------------------------------------------------------

def check_code(failures):
    if ca_code(1)[:10] != [1, 1, 0, 0, 1, 0, 0, 0, 0, 0]:
        failures.append("PRN 1 does not start 1100100000")

    g2_plain = []
    g2 = 0x3FF
    for _ in range(1023):
        g2_plain.append(g2 >> 9)
        g2 = lfsr_step(g2, G2_FEEDBACK)
    if g2 != 0x3FF:
        failures.append("G2 period is not 1023")

    g1_plain = []
    g1 = 0x3FF
    for _ in range(1023):
        g1_plain.append(g1 >> 9)
        g1 = lfsr_step(g1, G1_FEEDBACK)
    if g1 != 0x3FF:
        failures.append("G1 period is not 1023")

    for prn in range(1, 33):
        chips = ca_code(prn)
        if len(chips) != 1023 or sum(chips) != 512:
            failures.append(f"PRN {prn} is not 1023 balanced chips")
        delay = G2_DELAYS[prn - 1]
        delayed = [g1_plain[n] ^ g2_plain[(n - delay) % 1023] for n in range(1023)]
        if chips != delayed:
            failures.append(f"PRN {prn} taps differ from its G2 delay of {delay}")


def check_jump(failures):
    for powers, feedback, name in ((G1_POWERS, G1_FEEDBACK, "G1"), (G2_POWERS, G2_FEEDBACK, "G2")):
        state = 0x3FF
        for chip_number in range(1023):
            if jump_state(powers, chip_number) != state:
                failures.append(f"{name} jump to chip {chip_number} differs from stepping")
                break
            state = lfsr_step(state, feedback)
        if jump_state(powers, 1023) != 0x3FF:
            failures.append(f"{name} jump to 1023 is not chip 0")

    generator = CodeGenerator()
    generator.load(7, (100 << 22) | 0x200000, 0)
    if generator.chip() != ca_code(8)[100] or generator.fraction != 0x80000000:
        failures.append("code load does not start at its chip and fraction")


def check_table(failures):
    for i in range(256):
        for value, name in ((127 * math.sin(2 * math.pi * i / 256), "sin"),
                            (127 * math.cos(2 * math.pi * i / 256), "cos")):
            if abs(abs(value - math.floor(value)) - 0.5) < 1e-6:
                failures.append(f"{name}[{i}] is a tie")
            table = SINE if name == "sin" else COSINE
            if table[i] != math.floor(value + 0.5) or not -128 <= table[i] <= 127:
                failures.append(f"{name}[{i}] is not round(127 {name})")
    worst = max(abs(i * COSINE[n] + q * SINE[n]) for n in range(256)
                for i in (-3, -1, 1, 3) for q in (-3, -1, 1, 3))
    if worst > 762:
        failures.append("rotated sample exceeds 762")
    if rotate(3, 3, 32) != (15, 0) or rotate(-3, -3, 32) != (-16, 0):
        failures.append("rotation saturation is wrong")
    rounding = {15: 0, 16: 1, -16: 0, -17: -1, 47: 1, 48: 2, -48: -1, 496: 15, -528: -16}
    if any(round_rotated(value) != result for value, result in rounding.items()):
        failures.append("rotation rounding is not to nearest with ties up")


def check_bounds(failures):
    # Rotator A and B held at table index 32, where I = Q = -3 gives -16
    tile = TileModel(16)
    for word in [32 << 24, 0, 0, 0] * 2:
        tile.word(word)
    for n in range(4 * BLOCK_SAMPLES + 1):
        tile.sample(3, 3, 1 if n < 3 * BLOCK_SAMPLES else 0, n % BLOCK_SAMPLES == 0, n == 0)
    full = tile.drains[3]["words"]
    if full != [(496, 0)] * (BINS * 16) or tile.drains[3]["epoch"] is not False:
        failures.append("partial-sum bound case is not 496 in every cell")
    if tile.drains[1]["epoch"] is not True or tile.drains[0]["words"] != [(0, 0)] * (BINS * 16):
        failures.append("drain epoch or first drain is wrong")
    if tile.drains[4]["words"][0] != (-496, 0) or tile.drains[4]["words"][-1] != (496, 0):
        failures.append("negative partial-sum bound case is wrong")
    if max(abs(value) for word in full for value in word) >= 1 << (PARTIAL_W - 1):
        failures.append("partial sum does not fit 10 bits")

    # Coherent sum over the longest interval
    total = 0
    for _ in range(MAX_BLOCKS):
        total = coherent_add(total, -496)
    if total != -1309440:
        failures.append("coherent-sum bound case wraps")
    if cell_power(total, total, 0) != 1 << 31 or cell_power(total, 0, 8) != 5115 ** 2:
        failures.append("detector bound case is wrong")
    if power_add(POWER_MAX - 1, 1 << 31) != POWER_MAX or shift_round(-3, 1) != -1:
        failures.append("power saturation or shift rounding is wrong")


def check_ring(failures):
    config = Config(rotators=[(r, r + 16, r + 32, r + 48) for r in range(ROTATORS)],
                    code_phase=0x12345678, code_rate=0x40000001, prn_index=31,
                    length=0xABC, incoherent_count=0xFEDC, power_shift=9)
    word = config.ring_word(Config.status_word(1, 2, 3, True))
    if word >> RING_BITS or ((word >> 1170) & 0xF) != 9 or ((word >> (49 + 128 * 7 + 32)) & MASK32) != 23:
        failures.append("ring layout is wrong")
    if Config.from_ring_word(word).config_bits() != config.config_bits():
        failures.append("ring word does not read back")
    if Config.status_fields(word) != dict(missed_count=1, overflow_count=2, map_count=3, tracking=True):
        failures.append("status fields do not read back")
    if RING_BITS != 1174:
        failures.append("ring length is not 1174")


def self_check():
    failures = []
    for check in (check_code, check_jump, check_table, check_bounds, check_ring):
        check(failures)
    for failure in failures:
        print("FAIL", failure)
    print("SELF-CHECK", "FAIL" if failures else "PASS")
    return not failures


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)
