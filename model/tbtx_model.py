"""Bit-exact reference model of auklet_tbtx."""

import math
from functools import lru_cache

import numpy as np

GRID = 4096
NULL, DATA, PILOT = 0, 1, 2

STF, LTF, DATA_SYMBOL = "stf", "ltf", "data"
STF_SIZE = 512
STF_REPEATS = 5

GI_SAMPLES = (256, 512, 1024, 1024)
TCS_SAMPLES = (0, -128, -64, -192, -112, -208, -32, -240)
LTF_COUNTS = (1, 2, 4, 6, 8)

BITS_PER_GROUP = (1, 2, 4, 6, 8, 10, 12)
QAM_SCALE = (8192, 5793, 2591, 1264, 628, 314, 157)
PILOT_LEVEL = 8192
LTF_LEVEL = 8192
STF_LEVEL = 5793

RU_COUNT = (144, 64, 32, 16, 8, 4, 2, 1)
SUBBLOCK_CENTER = (-1536, -512, 512, 1536)
QUARTERS = ((-500, -259), (-253, -12), (12, 253), (259, 500))
HALVES = (((-500, -259), (-253, -12)), ((12, 253), (259, 500)))
PILOTS_996 = (24, 92, 158, 226, 266, 334, 400, 468)
PILOTS_242 = (24, 50, 92, 118, 158, 184, 226, 252,
              266, 292, 334, 360, 400, 426, 468, 494)

# tones and pilots of RUs below 242 tones, as offsets inside their 242-tone RU
SMALL_RU = {
    2: (((1, 106), (108, 213)), (6, 32, 73, 99)),
    1: (((1, 52), (55, 106), (108, 159), (162, 213)), (6, 19, 32, 45)),
    0: (((1, 26), (27, 52), (55, 80), (81, 106), (108, 133), (134, 159),
         (162, 187), (188, 213), (216, 241)), (6, 19)),
}

PSI = (1, 1, 1, -1, -1, 1, 1, 1)

P4 = ((1, -1, 1, 1),
      (1, 1, -1, 1),
      (1, 1, 1, -1),
      (-1, 1, 1, 1))
P6TAB = (0, 174763, 349525, 524288, 699051, 873813)

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)
CORDIC_BITS = 20
PHASE_BITS = 20

SINE_ENTRIES = 512
SINE_AMPLITUDE = 32767
TRAINING_ROWS = 256
SINE_ROWS = 256


def rnd(value, shift):
    """Divide by 2**shift, to nearest with ties away from zero (ints or int64 arrays)."""
    if shift == 0:
        return value
    if isinstance(value, np.ndarray):
        return (value + (1 << (shift - 1)) - (value < 0)) >> shift
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat16(value):
    if isinstance(value, np.ndarray):
        return np.clip(value, -32768, 32767)
    return max(-32768, min(32767, value))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# set fields

def guard_samples(gi_code):
    return GI_SAMPLES[gi_code & 3]


def ltf_count(field):
    field &= 15
    for count in LTF_COUNTS:
        if field <= count:
            return count
    return LTF_COUNTS[-1]


def symbol_count(field):
    field &= 0xFFF
    return field if field else 1


def constellation(code):
    return min(code & 7, 6)


def cyclic_shift(stream_index):
    return TCS_SAMPLES[stream_index & 7]


# tone plan

@lru_cache(maxsize=None)
def ru_layout(code, index):
    """Sorted grid tones and sorted pilot tones of an RU."""
    code &= 7
    q = index % RU_COUNT[code]
    tones = []
    pilots = []

    if code >= 5:
        subblocks = {5: (q,), 6: (2 * q, 2 * q + 1), 7: (0, 1, 2, 3)}[code]
        for b in subblocks:
            center = SUBBLOCK_CENTER[b]
            tones += [center + m for m in range(-500, -2)]
            tones += [center + m for m in range(3, 501)]
            pilots += [center + m for m in PILOTS_996]
            pilots += [center - m for m in PILOTS_996]

    elif code >= 3:
        if code == 4:
            center = SUBBLOCK_CENTER[q >> 1]
            ranges = HALVES[q & 1]
        else:
            center = SUBBLOCK_CENTER[q >> 2]
            ranges = (QUARTERS[q & 3],)
        for low, high in ranges:
            tones += [center + m for m in range(low, high + 1)]
        local_pilots = set(PILOTS_242) | {-m for m in PILOTS_242}
        pilots = [k for k in tones if k - center in local_pilots]

    else:
        spans, offsets = SMALL_RU[code]
        parent = q // len(spans)
        position = q % len(spans)
        center = SUBBLOCK_CENTER[parent >> 2]
        base = center + QUARTERS[parent & 3][0]
        low, high = spans[position]
        tones = [base + offset for offset in range(low, high + 1)]
        pilots = [base + low + offset for offset in offsets]

    return tuple(sorted(tones)), tuple(sorted(pilots))


@lru_cache(maxsize=None)
def tone_classes(code, index):
    """Class of every grid tone, indexed by k + 2048."""
    tones, pilots = ru_layout(code, index)
    classes = np.zeros(GRID, dtype=np.int64)
    classes[np.array(tones) + GRID // 2] = DATA
    classes[np.array(pilots) + GRID // 2] = PILOT
    return classes


def data_tones(code, index):
    classes = tone_classes(code, index)
    return np.flatnonzero(classes == DATA) - GRID // 2


# QAM mapping

def gray_to_binary(gray):
    binary = gray.copy()
    shift = gray >> 1
    while np.any(shift):
        binary ^= shift
        shift >>= 1
    return binary


def qam_map(groups, code):
    """Map bit groups (first bit lowest) to I and Q values."""
    code = constellation(code)
    groups = np.asarray(groups, dtype=np.int64)
    bits = BITS_PER_GROUP[code]
    scale = QAM_SCALE[code]

    half = max(bits // 2, 1)
    gray_i = np.zeros_like(groups)
    gray_q = np.zeros_like(groups)
    for position in range(half):
        gray_i |= ((groups >> position) & 1) << (half - 1 - position)
        if bits > 1:
            gray_q |= ((groups >> (half + position)) & 1) << (half - 1 - position)

    level_i = 2 * gray_to_binary(gray_i) - ((1 << half) - 1)
    level_q = 2 * gray_to_binary(gray_q) - ((1 << half) - 1)
    if bits == 1:
        level_q = np.zeros_like(level_q)
    return level_i * scale, level_q * scale


# pilots

def polarity_sequence():
    state = [1] * 7
    sequence = []
    for _ in range(127):
        bit = state[6] ^ state[3]
        state = [bit] + state[:6]
        sequence.append(1 - 2 * bit)
    return tuple(sequence)


POLARITY = polarity_sequence()


def pilot_value(symbol, pilot):
    return PILOT_LEVEL * POLARITY[(symbol + 4) % 127] * PSI[(symbol + pilot) % 8]


# P matrix as phases in sixths of a turn

def p_phase(ltf_total, row, column):
    if row >= ltf_total:
        return 0
    if ltf_total == 1:
        return 0
    if ltf_total == 2:
        return 3 if (row, column) == (0, 1) else 0
    if ltf_total == 4:
        return 0 if P4[row][column] > 0 else 3
    if ltf_total == 6:
        phase = (-row * column) % 6
        if column in (1, 5):
            phase += 3
        return phase % 6
    sign = P4[row % 4][column % 4]
    if row >= 4 and column >= 4:
        sign = -sign
    return 0 if sign > 0 else 3


def p_matrix(ltf_total):
    """The complex P matrix that the phases stand for."""
    phases = np.array([[p_phase(ltf_total, r, c) for c in range(ltf_total)]
                       for r in range(ltf_total)])
    return np.exp(2j * np.pi * phases / 6)


# training table

def prbs15(count):
    state = 0x7FFF
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


STF_BAND_EDGE = 2036


def training_table():
    """Rows of the standard training table: PRBS-15 bits for the LTFs, PRBS signs on in-band STF tones."""
    bits = prbs15(4096 + 2048 + STF_SIZE)
    words = [0] * TRAINING_ROWS

    for t in range(4096):
        words[t >> 5] |= bits[t] << (t & 31)

    for t in range(2048):
        words[128 + (t >> 5)] |= bits[4096 + t] << (t & 31)

    for t in range(STF_SIZE):
        j = t - STF_SIZE // 2
        if j == 0 or abs(8 * j) > STF_BAND_EDGE:
            continue
        entry = 2 + bits[6144 + t]
        words[192 + (t >> 4)] |= entry << (2 * (t & 15))

    return words


def sine_entries():
    cosines = []
    sines = []
    for entry in range(SINE_ENTRIES):
        angle = 2 * math.pi * entry / 2048
        cosines.append(round_half_away(SINE_AMPLITUDE * math.cos(angle)))
        sines.append(round_half_away(SINE_AMPLITUDE * math.sin(angle)))
    return cosines, sines


def sine_rows(cosines, sines):
    rows = []
    for row in range(SINE_ROWS):
        pairs = []
        for entry in (2 * row, 2 * row + 1):
            pairs.append(((cosines[entry] & 0xFFFF) << 16) | (sines[entry] & 0xFFFF))
        rows.append((pairs[1] << 32) | pairs[0])
    return rows


def sine_from_rows(rows):
    cosines = []
    sines = []
    for row in rows:
        for pair in (row & 0xFFFFFFFF, row >> 32):
            cosines.append(wrap(pair >> 16, 16))
            sines.append(wrap(pair & 0xFFFF, 16))
    return cosines, sines


def ltf_entries(words, four_times):
    if four_times:
        t = np.arange(4096)
        return (np.array([words[i >> 5] for i in t]) >> (t & 31)) & 1
    t = np.arange(2048)
    return (np.array([words[128 + (i >> 5)] for i in t]) >> (t & 31)) & 1


def stf_entries(words):
    t = np.arange(STF_SIZE)
    return (np.array([words[192 + (i >> 4)] for i in t]) >> (2 * (t & 15))) & 3


# blocks of one stream

def block_sequence(n_ltf, n_sym, ltf_four_times, guard):
    """(kind, number, L, grid step, G) for every block of a stream."""
    blocks = [(STF, 0, STF_SIZE, GRID // STF_SIZE, 0)]
    ltf_size = 4096 if ltf_four_times else 2048
    for n in range(n_ltf):
        blocks.append((LTF, n, ltf_size, GRID // ltf_size, guard))
    for n in range(n_sym):
        blocks.append((DATA_SYMBOL, n, 4096, 1, guard))
    return blocks


def block_tones(kind, number, size, step, classes, words, groups, code,
                ltf_total, stream_index):
    """Mapped tone values, classes and P phases of one block, in tone order j."""
    j = np.arange(-size // 2, size // 2)
    k = j * step
    tone_class = classes[k + GRID // 2]
    value_i = np.zeros(size, dtype=np.int64)
    value_q = np.zeros(size, dtype=np.int64)
    phase = np.zeros(size, dtype=np.int64)

    if kind == STF:
        entries = stf_entries(words)
        value_i[entries == 2] = STF_LEVEL
        value_q[entries == 2] = STF_LEVEL
        value_i[entries == 3] = -STF_LEVEL
        value_q[entries == 3] = -STF_LEVEL

    elif kind == LTF:
        entries = ltf_entries(words, size == 4096)
        value_i[:] = np.where(entries == 1, -LTF_LEVEL, LTF_LEVEL)
        phase[tone_class == DATA] = p_phase(ltf_total, stream_index, number)
        phase[tone_class == PILOT] = p_phase(ltf_total, 0, number)

    else:
        mapped_i, mapped_q = qam_map(groups, code)
        data_positions = np.flatnonzero(tone_class == DATA)
        value_i[data_positions] = mapped_i
        value_q[data_positions] = mapped_q
        pilot_positions = np.flatnonzero(tone_class == PILOT)
        for pilot, position in enumerate(pilot_positions):
            value_i[position] = pilot_value(number, pilot)

    value_i[tone_class == NULL] = 0
    value_q[tone_class == NULL] = 0
    return k, tone_class, value_i, value_q, phase


# pre-correction

def cordic(value_i, value_q, theta):
    """Turn (I, Q) by theta (units of 2^-20 turn); returns the 20-bit x and y."""
    x = wrap(np.asarray(value_i, dtype=np.int64) << 2, CORDIC_BITS)
    y = wrap(np.asarray(value_q, dtype=np.int64) << 2, CORDIC_BITS)
    theta = np.asarray(theta, dtype=np.int64)

    turned = (theta + (1 << 17)) & ((1 << PHASE_BITS) - 1)
    quadrant = turned >> 18
    z = (turned & ((1 << 18) - 1)) - (1 << 17)
    x, y = (np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x, -y, -x], y),
            np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y, x, -y], -x))
    x = wrap(x, CORDIC_BITS)
    y = wrap(y, CORDIC_BITS)

    for i, angle in enumerate(CORDIC_ANGLES):
        direction = np.where(z >= 0, 1, -1)
        x, y = (wrap(x - direction * (y >> i), CORDIC_BITS),
                wrap(y + direction * (x >> i), CORDIC_BITS))
        z = z - direction * angle
    return x, y


def ramp_phase(k, guard, stream_index, toffset):
    delay = (16 * guard + 16 * cyclic_shift(stream_index) + toffset) & 0xFFFF
    return (-np.asarray(k, dtype=np.int64) * delay * 16) & ((1 << PHASE_BITS) - 1)


def precorrect(k, tone_class, value_i, value_q, phase, guard, stream_index,
               toffset, power):
    theta = (ramp_phase(k, guard, stream_index, toffset)
             + np.array(P6TAB, dtype=np.int64)[phase]) & ((1 << PHASE_BITS) - 1)
    x, y = cordic(value_i, value_q, theta)
    out_i = sat16(rnd(x * (power & 0xFFFF), 16))
    out_q = sat16(rnd(y * (power & 0xFFFF), 16))
    out_i[tone_class == NULL] = 0
    out_q[tone_class == NULL] = 0
    return out_i, out_q


# testbench IFFT

TWIDDLE_SHIFT = 15
SAMPLE_PEAK = 24576


@lru_cache(maxsize=None)
def twiddles(size):
    angles = 2 * np.pi * np.arange(size // 2) / size
    cosines = np.array([round_half_away((1 << TWIDDLE_SHIFT) * math.cos(a)) for a in angles])
    sines = np.array([round_half_away((1 << TWIDDLE_SHIFT) * math.sin(a)) for a in angles])
    return cosines.astype(np.int64), sines.astype(np.int64)


def inverse_transform(tone_i, tone_q):
    """Integer radix-2 inverse DFT of tones j = -L/2 .. L/2-1, without scaling."""
    size = len(tone_i)
    stages = size.bit_length() - 1
    bins = np.arange(size)
    order = np.zeros(size, dtype=np.int64)
    for bit in range(stages):
        order |= ((bins >> bit) & 1) << (stages - 1 - bit)

    natural_i = np.roll(np.asarray(tone_i, dtype=np.int64), -size // 2)
    natural_q = np.roll(np.asarray(tone_q, dtype=np.int64), -size // 2)
    re = natural_i[order]
    im = natural_q[order]

    cosines, sines = twiddles(size)
    span = 2
    while span <= size:
        half = span // 2
        stride = size // span
        w_re = cosines[::stride][:half]
        w_im = sines[::stride][:half]
        re = re.reshape(-1, span)
        im = im.reshape(-1, span)
        top_re, top_im = re[:, :half], im[:, :half]
        low_re, low_im = re[:, half:], im[:, half:]
        t_re = rnd(low_re * w_re - low_im * w_im, TWIDDLE_SHIFT)
        t_im = rnd(low_re * w_im + low_im * w_re, TWIDDLE_SHIFT)
        re = np.concatenate([top_re + t_re, top_re - t_re], axis=1).reshape(-1)
        im = np.concatenate([top_im + t_im, top_im - t_im], axis=1).reshape(-1)
        span *= 2
    return re, im


def ifft_samples(tone_i, tone_q, hot=False):
    """Block floating point: the smallest shift that keeps the peak within SAMPLE_PEAK."""
    re, im = inverse_transform(tone_i, tone_q)
    shift = 0
    while max(np.abs(rnd(re, shift)).max(), np.abs(rnd(im, shift)).max()) > SAMPLE_PEAK:
        shift += 1
    if hot:
        shift = max(shift - 2, 0)
    return sat16(rnd(re, shift)), sat16(rnd(im, shift))


# CFO rotation

def rotate(sample_i, sample_q, step, cosines, sines):
    count = len(sample_i)
    phase = (np.arange(count, dtype=np.uint64) * np.uint64(step & 0xFFFFFFFF)) & np.uint64(0xFFFFFFFF)
    address = (phase >> np.uint64(21)).astype(np.int64)
    quadrant = address >> 9
    entry = address & 511
    c = np.asarray(cosines, dtype=np.int64)[entry]
    s = np.asarray(sines, dtype=np.int64)[entry]
    fold_c = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    fold_s = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)

    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    out_i = sat16(rnd(sample_i * fold_c - sample_q * fold_s, 15))
    out_q = sat16(rnd(sample_i * fold_s + sample_q * fold_c, 15))
    return out_i, out_q


# sequencer

def sequence(blocks, block_samples):
    """Front-end order of one stream: the STF five times, then L samples and their first G."""
    parts_i = []
    parts_q = []
    for (kind, _, _, _, guard), (sample_i, sample_q) in zip(blocks, block_samples):
        if kind == STF:
            parts_i += [sample_i] * STF_REPEATS
            parts_q += [sample_q] * STF_REPEATS
        else:
            parts_i += [sample_i, sample_i[:guard]]
            parts_q += [sample_q, sample_q[:guard]]
    return np.concatenate(parts_i), np.concatenate(parts_q)


# whole PPDU

class PpduSet:
    """One shadow set as written over APB."""

    def __init__(self, ru_code, ru_index, two_streams, first_stream, ltf_four_times,
                 ltf_field, gi_code, constellation_code, symbol_field, cfo_step,
                 toffset, power0, power1):
        self.ru_code = ru_code & 7
        self.ru_index = ru_index & 0xFF
        self.two_streams = bool(two_streams)
        self.first_stream = first_stream & 7
        self.ltf_four_times = bool(ltf_four_times)
        self.ltf_field = ltf_field & 15
        self.gi_code = gi_code & 3
        self.constellation_code = constellation_code & 7
        self.symbol_field = symbol_field & 0xFFF
        self.cfo_step = cfo_step & 0xFFFFFFFF
        self.toffset = wrap(toffset, 16)
        self.power = (power0 & 0xFFFF, power1 & 0xFFFF)

    @property
    def streams(self):
        return 2 if self.two_streams else 1

    @property
    def n_ltf(self):
        return ltf_count(self.ltf_field)

    @property
    def n_sym(self):
        return symbol_count(self.symbol_field)

    @property
    def guard(self):
        return guard_samples(self.gi_code)

    @property
    def bits(self):
        return BITS_PER_GROUP[constellation(self.constellation_code)]

    def registers(self):
        return [
            self.ru_code | (self.ru_index << 8),
            int(self.two_streams) | (self.first_stream << 4),
            int(self.ltf_four_times) | (self.ltf_field << 4),
            self.gi_code,
            self.constellation_code | (self.symbol_field << 8),
            self.cfo_step,
            self.toffset & 0xFFFF,
            self.power[0],
            self.power[1],
        ]

    def blocks(self):
        return block_sequence(self.n_ltf, self.n_sym, self.ltf_four_times, self.guard)

    def groups_per_symbol(self):
        return len(data_tones(self.ru_code, self.ru_index))

    def tone_count(self):
        return sum(block[2] for block in self.blocks())

    def front_end_count(self):
        return sum(STF_REPEATS * size if kind == STF else size + guard
                   for kind, _, size, _, guard in self.blocks())


def run_stream(ppdu, stream, groups, training_words, cosines, sines, hot=False):
    """Expected tones, IFFT samples and front-end samples of one stream."""
    classes = tone_classes(ppdu.ru_code, ppdu.ru_index)
    stream_index = ppdu.first_stream + stream
    per_symbol = ppdu.groups_per_symbol()

    tones_i, tones_q, lasts = [], [], []
    block_samples = []
    blocks = ppdu.blocks()
    for kind, number, size, step, guard in blocks:
        symbol_groups = None
        if kind == DATA_SYMBOL:
            symbol_groups = groups[number * per_symbol:(number + 1) * per_symbol]
        k, tone_class, value_i, value_q, phase = block_tones(
            kind, number, size, step, classes, training_words, symbol_groups,
            ppdu.constellation_code, ppdu.n_ltf, stream_index)
        out_i, out_q = precorrect(k, tone_class, value_i, value_q, phase, guard,
                                  stream_index, ppdu.toffset, ppdu.power[stream])
        last = np.zeros(size, dtype=np.int64)
        last[-1] = 1
        tones_i.append(out_i)
        tones_q.append(out_q)
        lasts.append(last)
        block_samples.append(ifft_samples(out_i, out_q, hot))

    fe_i, fe_q = sequence(blocks, block_samples)
    fe_i, fe_q = rotate(fe_i, fe_q, ppdu.cfo_step, cosines, sines)
    return {
        "tone": (np.concatenate(tones_i), np.concatenate(tones_q), np.concatenate(lasts)),
        "smp": (np.concatenate([b[0] for b in block_samples]),
                np.concatenate([b[1] for b in block_samples])),
        "fe": (fe_i, fe_q),
    }
