"""Bit-exact integer model of the fde_slice data path."""

import math
from collections import Counter
from dataclasses import dataclass

BLOCK = 256
OVERLAP = 64
KEPT = 192
FRAME = 8
DEFAULT_WORD_BITS = 12

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_START = 4975


# Number helpers

def sat(value, bits, stats=None, unit=None):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        if stats is not None:
            stats[unit] += 1
        return low
    if value > high:
        if stats is not None:
            stats[unit] += 1
        return high
    return value


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def bitrev8(index):
    result = 0
    for bit in range(8):
        result = (result << 1) | ((index >> bit) & 1)
    return result


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word_limits(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def pair_at_limit(value, bits):
    limits = word_limits(bits)
    return value[0] in limits or value[1] in limits


# Twiddle tables

def twiddle_tables():
    cos_table = [round(math.cos(2 * math.pi * i / BLOCK) * 8192) for i in range(64)]
    sin_table = [round(math.sin(2 * math.pi * i / BLOCK) * 8192) for i in range(64)]
    return cos_table, sin_table


def twiddle_word(cos_value, sin_value):
    return (cos_value << 14) | sin_value


CANONICAL_COS, CANONICAL_SIN = twiddle_tables()


def _stage_twiddle(p, q):
    span1 = 1 << (7 - 2 * q)
    span2 = 1 << (6 - 2 * q)
    n3 = p % span2
    k1 = 1 if p & span1 else 0
    k2 = 1 if p & span2 else 0
    return n3 * (k1 + 2 * k2) * (4 ** q)


# Forward FFT

def _twiddle_forward(x, e, cos_table, sin_table, word_bits, stats):
    re, im = x
    for _ in range(e >> 6):
        re, im = im, -re
    c = cos_table[e & 63]
    s = sin_table[e & 63]
    out_re = sat(rnd(re * c + im * s, 13), word_bits, stats, "fft")
    out_im = sat(rnd(im * c - re * s, 13), word_bits, stats, "fft")
    return out_re, out_im


def _halving_butterfly(v, p, span, rotate, word_bits, stats):
    a_re, a_im = v[p]
    b_re, b_im = v[p + span]
    if rotate:
        b_re, b_im = b_im, -b_re
    v[p] = (sat(rnd(a_re + b_re, 1), word_bits, stats, "fft"),
            sat(rnd(a_im + b_im, 1), word_bits, stats, "fft"))
    v[p + span] = (sat(rnd(a_re - b_re, 1), word_bits, stats, "fft"),
                   sat(rnd(a_im - b_im, 1), word_bits, stats, "fft"))


def fft_forward(block, cos_table=None, sin_table=None, word_bits=DEFAULT_WORD_BITS, stats=None):
    """Stream-order spectrum of one block: position p carries X[bitrev8(p)] / 256."""
    if cos_table is None:
        cos_table, sin_table = CANONICAL_COS, CANONICAL_SIN
    v = [(int(re), int(im)) for re, im in block]
    assert len(v) == BLOCK

    for q in range(4):
        span1 = 1 << (7 - 2 * q)
        span2 = 1 << (6 - 2 * q)

        for p in range(BLOCK):
            if not p & span1:
                _halving_butterfly(v, p, span1, False, word_bits, stats)

        for p in range(BLOCK):
            if not p & span2:
                _halving_butterfly(v, p, span2, bool(p & span1), word_bits, stats)

        # Only the first twiddle reads the loaded table; W64 and W16 are fixed constants
        if q < 3:
            stage_cos = cos_table if q == 0 else CANONICAL_COS
            stage_sin = sin_table if q == 0 else CANONICAL_SIN
            for p in range(BLOCK):
                e = _stage_twiddle(p, q)
                if e:
                    v[p] = _twiddle_forward(v[p], e, stage_cos, stage_sin, word_bits, stats)
    return v


# Inverse FFT

def _twiddle_inverse(x, e, cos_table, sin_table, word_bits, stats):
    re, im = x
    for _ in range(e >> 6):
        re, im = -im, re
    c = cos_table[e & 63]
    s = sin_table[e & 63]
    out_re = sat(rnd(re * c - im * s, 13), word_bits, stats, "ifft")
    out_im = sat(rnd(im * c + re * s, 13), word_bits, stats, "ifft")
    return out_re, out_im


def fft_inverse(slots, cos_table=None, sin_table=None, word_bits=DEFAULT_WORD_BITS, stats=None, stages=None):
    """Natural-order IFFT of slot-order input: u[p] = sum_k Y[k] exp(+j 2 pi k p / 256).

    A list passed as stages receives the output of each of the ten stages ahead of the last butterfly.
    """
    if cos_table is None:
        cos_table, sin_table = CANONICAL_COS, CANONICAL_SIN
    u = [(int(re), int(im)) for re, im in slots]
    assert len(u) == BLOCK

    for q in (3, 2, 1, 0):
        span1 = 1 << (7 - 2 * q)
        span2 = 1 << (6 - 2 * q)

        if q < 3:
            stage_cos = cos_table if q == 0 else CANONICAL_COS
            stage_sin = sin_table if q == 0 else CANONICAL_SIN
            for p in range(BLOCK):
                e = _stage_twiddle(p, q)
                if e:
                    u[p] = _twiddle_inverse(u[p], e, stage_cos, stage_sin, word_bits, stats)
            if stages is not None:
                stages.append(list(u))

        # Saturate the difference first, then rotate it by +j. The rotation negates the imaginary
        # part, and the negation saturates too, so -2^(W-1) becomes 2^(W-1)-1 and the word stays W bits.
        for p in range(BLOCK):
            if not p & span2:
                a_re, a_im = u[p]
                b_re, b_im = u[p + span2]
                u[p] = (sat(a_re + b_re, word_bits, stats, "ifft"),
                        sat(a_im + b_im, word_bits, stats, "ifft"))
                d_re = sat(a_re - b_re, word_bits, stats, "ifft")
                d_im = sat(a_im - b_im, word_bits, stats, "ifft")
                if p & span1:
                    d_re, d_im = sat(-d_im, word_bits, stats, "ifft_negate"), d_re
                u[p + span2] = (d_re, d_im)
        if stages is not None:
            stages.append(list(u))

        for p in range(BLOCK):
            if not p & span1:
                a_re, a_im = u[p]
                b_re, b_im = u[p + span1]
                u[p] = (sat(a_re + b_re, word_bits, stats, "ifft"),
                        sat(a_im + b_im, word_bits, stats, "ifft"))
                u[p + span1] = (sat(a_re - b_re, word_bits, stats, "ifft"),
                                sat(a_im - b_im, word_bits, stats, "ifft"))
        if stages is not None and q:
            stages.append(list(u))
    return u


# Separator

def slot_bin(slot):
    """Bin carried by a slot, or None for the empty odd slots."""
    if slot == 1:
        return 128
    if slot & 1:
        return None
    return bitrev8(slot)


@dataclass(frozen=True)
class SlotBands:
    bin_valid: int
    k: int
    low: tuple
    high: tuple


def separate(spectrum, word_bits=DEFAULT_WORD_BITS, stats=None):
    """Per-slot (bin_valid, k, L, H) from a stream-order spectrum. k is 0 in empty slots."""
    result = []
    for slot in range(BLOCK):
        k = slot_bin(slot)
        if k is None:
            result.append(SlotBands(0, 0, (0, 0), (0, 0)))
            continue
        xk = spectrum[bitrev8(k)]
        xm = xk if k in (0, 128) else spectrum[bitrev8(BLOCK - k)]
        low = (sat(rnd(xk[0] + xm[0], 1), word_bits, stats, "separator"),
               sat(rnd(xk[1] - xm[1], 1), word_bits, stats, "separator"))
        high = (sat(rnd(xk[1] + xm[1], 1), word_bits, stats, "separator"),
                sat(rnd(xm[0] - xk[0], 1), word_bits, stats, "separator"))
        result.append(SlotBands(1, k, low, high))
    return result


# Calibration rows

@dataclass(frozen=True)
class CalibrationRow:
    cl_re: int
    cl_im: int
    ch_re: int
    ch_im: int
    wl: int
    wh: int

    def pack(self):
        return (to_unsigned(self.cl_re, 12)
                | to_unsigned(self.cl_im, 12) << 12
                | to_unsigned(self.ch_re, 12) << 24
                | to_unsigned(self.ch_im, 12) << 36
                | (self.wl & 0xFF) << 48
                | (self.wh & 0xFF) << 56)

    @classmethod
    def unpack(cls, word):
        return cls(to_signed(word, 12), to_signed(word >> 12, 12), to_signed(word >> 24, 12),
                   to_signed(word >> 36, 12), (word >> 48) & 0xFF, (word >> 56) & 0xFF)


IDENTITY_ROW = CalibrationRow(1024, 0, 1024, 0, 128, 128)


# Rotation phasor and angle

def phasor(theta):
    """CORDIC rotation: (x, y) of exp(j 2 pi theta / 65536), 1.0 = 8192."""
    theta &= 0xFFFF
    quadrant = ((theta + 8192) >> 14) & 3
    z = wrap16(theta - quadrant * 16384)
    x = CORDIC_START
    y = 0
    for i, step in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    return x, y


def angle(re, im, word_bits=DEFAULT_WORD_BITS):
    """CORDIC vectoring: angle of (re, im) in turns of 65536."""
    limit = 1 << (2 * word_bits + 1)
    assert -limit <= re < limit and -limit <= im < limit
    if re < 0:
        x, y, z = -re, -im, 32768
    else:
        x, y, z = re, im, 0
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return z & 0xFFFF


def rotation_angle(k, phase, slope, pilot1, pilot2):
    return (phase + (((2 * k - pilot1 - pilot2) * slope) >> 1)) & 0xFFFF


# Blender

@dataclass
class Settings:
    pilot1: int = 64
    pilot2: int = 96
    span_inv: int = 2048
    gain_shift: int = 3
    delay_limit: int = 4096

    def check(self):
        assert 1 <= self.pilot1 < self.pilot2 <= 127 and self.pilot2 - self.pilot1 >= 2
        assert 0 <= self.span_inv < 1 << 16
        assert 0 <= self.gain_shift <= 7
        assert 0 <= self.delay_limit < 1 << 15


@dataclass(frozen=True)
class BlendResult:
    out: tuple
    low_cal: tuple
    high_cal: tuple
    low_weighted: tuple = (0, 0)
    high_weighted: tuple = (0, 0)
    high_rotated: tuple = (0, 0)

    def values(self):
        return (self.low_cal, self.high_cal, self.low_weighted, self.high_weighted, self.high_rotated, self.out)


def _complex_product(a, b, shift, word_bits, stats, unit):
    re = a[0] * b[0] - a[1] * b[1]
    im = a[0] * b[1] + a[1] * b[0]
    return sat(rnd(re, shift), word_bits, stats, unit), sat(rnd(im, shift), word_bits, stats, unit)


def _weight(value, weight, word_bits, stats):
    return (sat(rnd(value[0] * weight, 7), word_bits, stats, "blender"),
            sat(rnd(value[1] * weight, 7), word_bits, stats, "blender"))


def blend(bands, row, phase, slope, pilot1, pilot2, word_bits=DEFAULT_WORD_BITS, stats=None):
    """One slot of the blender. bands is a SlotBands, row the CalibrationRow of bands.k."""
    if not bands.bin_valid:
        return BlendResult((0, 0), (0, 0), (0, 0))
    k = bands.k

    # Calibration and weights. Bins 0 and 128 take the full complex products as well, because the
    # rotation makes their high band complex even when rows 0 and 128 are real.
    low_cal = _complex_product(bands.low, (row.cl_re, row.cl_im), 10, word_bits, stats, "blender")
    high_cal = _complex_product(bands.high, (row.ch_re, row.ch_im), 10, word_bits, stats, "blender")
    low_weighted = _weight(low_cal, row.wl, word_bits, stats)
    high_weighted = _weight(high_cal, row.wh, word_bits, stats)

    # High band rotation
    rotor = phasor(rotation_angle(k, phase, slope, pilot1, pilot2))
    high_rotated = _complex_product(high_weighted, rotor, 13, word_bits, stats, "blender")

    # Sum and one-sided doubling
    y_re = sat(low_weighted[0] + high_rotated[0], word_bits, stats, "blender")
    y_im = sat(low_weighted[1] + high_rotated[1], word_bits, stats, "blender")
    if 1 <= k <= 127:
        y_re = sat(2 * y_re, word_bits, stats, "blender")
        y_im = sat(2 * y_im, word_bits, stats, "blender")
    return BlendResult((y_re, y_im), low_cal, high_cal, low_weighted, high_weighted, high_rotated)


# Pilot tracker

def pilot_angle(low_cal, high_cal, word_bits=DEFAULT_WORD_BITS):
    """Phase of the low band against the high band at one pilot bin."""
    re = low_cal[0] * high_cal[0] + low_cal[1] * high_cal[1]
    im = low_cal[1] * high_cal[0] - low_cal[0] * high_cal[1]
    return angle(re, im, word_bits)


def tracker_update(estimate, pilot_first, pilot_second, settings, word_bits=DEFAULT_WORD_BITS):
    """New (phase, slope) from the old one and the (Lc, Hc) taps of PILOT1 and PILOT2."""
    phase, slope = estimate
    m1 = pilot_angle(*pilot_first, word_bits)
    m2 = pilot_angle(*pilot_second, word_bits)
    d = wrap16(m2 - m1)
    mid = (m1 + (d >> 1)) & 0xFFFF
    slope_measured = (d * settings.span_inv) >> 16

    g = settings.gain_shift
    phase = (phase + (wrap16(mid - phase) >> g)) & 0xFFFF
    slope = slope + ((slope_measured - slope) >> g)
    slope = max(-settings.delay_limit, min(settings.delay_limit, slope))
    return phase, slope


# Output stage

def output_sample(re, word_bits=DEFAULT_WORD_BITS, stats=None):
    if word_bits <= 12:
        value = re << (12 - word_bits)
    else:
        value = rnd(re, word_bits - 12)
    return sat(value, 12, stats, "output")


def output_stage(samples, word_bits=DEFAULT_WORD_BITS, stats=None):
    """12-bit output of IFFT positions 64..255 of one block."""
    return [output_sample(re, word_bits, stats) for re, _ in samples[OVERLAP:]]


def output_limits(word_bits=DEFAULT_WORD_BITS):
    return tuple(output_sample(value, word_bits) for value in word_limits(word_bits))


# Saturation status

COUNT_STOP = 0xFFFF


@dataclass(frozen=True)
class BlockClip:
    spectrum: bool
    inverse: bool
    samples: int
    flush: bool = False


@dataclass(frozen=True)
class ClipStatus:
    spectrum_clip: int = 0
    output_clip: int = 0
    clip_count: int = 0

    def lines(self):
        return [self.spectrum_clip, self.output_clip, self.clip_count]


def block_clip(blended, stages, samples, word_bits=DEFAULT_WORD_BITS):
    """What one block shows: blender and inverse FFT values at the limit, and kept samples at the limit."""
    spectrum = any(pair_at_limit(value, word_bits) for result in blended for value in result.values())
    inverse = any(pair_at_limit(value, word_bits) for stage in stages for value in stage)
    limits = output_limits(word_bits)
    return BlockClip(spectrum, inverse, sum(1 for value in samples if value in limits))


def add_clip_count(clip_count, samples):
    """CLIP_COUNT after one block with the given kept samples at the limit."""
    blocks = clip_count >> 16
    total = clip_count & 0xFFFF
    if samples:
        blocks = min(COUNT_STOP, blocks + 1)
        total = min(COUNT_STOP, total + samples)
    return blocks << 16 | total


def record_clip(blocks, status=ClipStatus()):
    """Status after a record of BlockClip entries. A start clears the counts and keeps the sticky bits."""
    spectrum_clip = status.spectrum_clip
    output_clip = status.output_clip
    clip_count = 0
    for block in blocks:
        if block.flush:
            continue
        spectrum_clip |= int(block.spectrum)
        output_clip |= int(block.inverse or block.samples > 0)
        clip_count = add_clip_count(clip_count, block.samples)
    return ClipStatus(spectrum_clip, output_clip, clip_count)


# Whole slice

def record_samples(band_a, band_b, first_frame, count, word_bits=DEFAULT_WORD_BITS):
    """Record samples x[s] = (a + j b) * 2^(W-11), starting at band frame first_frame."""
    start = FRAME * first_frame
    scale = 1 << (word_bits - 11)
    a = band_a[start:start + count]
    b = band_b[start:start + count]
    assert len(a) == count and len(b) == count, "band data too short for the record"
    return [(int(ra) * scale, int(rb) * scale) for ra, rb in zip(a, b)]


@dataclass
class BlockResult:
    samples: list
    spectrum: list
    bands: list
    slots: list
    inverse: list
    pilots: tuple
    clip: BlockClip = None


def process_block(block, rows, estimate, settings, fft_tables=None, ifft_tables=None,
                  word_bits=DEFAULT_WORD_BITS, stats=None):
    """One non-flush block through FFT, separator, blender, IFFT and output stage."""
    fft_cos, fft_sin = fft_tables or (CANONICAL_COS, CANONICAL_SIN)
    ifft_cos, ifft_sin = ifft_tables or (CANONICAL_COS, CANONICAL_SIN)
    phase, slope = estimate

    spectrum = fft_forward(block, fft_cos, fft_sin, word_bits, stats)
    bands = separate(spectrum, word_bits, stats)
    slots = []
    blended_slots = []
    taps = {}
    for slot_bands in bands:
        row = rows[slot_bands.k] if slot_bands.bin_valid else None
        blended = blend(slot_bands, row, phase, slope, settings.pilot1, settings.pilot2, word_bits, stats)
        slots.append(blended.out)
        blended_slots.append(blended)
        if slot_bands.bin_valid and slot_bands.k in (settings.pilot1, settings.pilot2):
            taps[slot_bands.k] = (blended.low_cal, blended.high_cal)
    stages = []
    inverse = fft_inverse(slots, ifft_cos, ifft_sin, word_bits, stats, stages)
    samples = output_stage(inverse, word_bits, stats)
    pilots = (taps[settings.pilot1], taps[settings.pilot2])
    clip = block_clip(blended_slots, stages, samples, word_bits)
    return BlockResult(samples, spectrum, bands, slots, inverse, pilots, clip)


def run_slice(band_a, band_b, first_frame, block_count, settings, rows, fft_tables=None,
              ifft_tables=None, word_bits=DEFAULT_WORD_BITS, stats=None, clips=None):
    """Output samples and the (phase, slope) estimate after each block of one record.

    Block n is rotated with the estimate left by blocks 0..n-1 (zero for block 0). A list passed as
    clips receives each block's BlockClip.
    """
    settings.check()
    assert len(rows) >= 129
    x = record_samples(band_a, band_b, first_frame, KEPT * (block_count - 1) + BLOCK, word_bits)
    estimate = (0, 0)
    output = []
    estimates = []
    for n in range(block_count):
        block = x[KEPT * n:KEPT * n + BLOCK]
        result = process_block(block, rows, estimate, settings, fft_tables, ifft_tables, word_bits, stats)
        output.extend(result.samples)
        if clips is not None:
            clips.append(result.clip)
        estimate = tracker_update(estimate, result.pilots[0], result.pilots[1], settings, word_bits)
        estimates.append(estimate)
    return output, estimates


def new_stats():
    return Counter()


# Register writes

REG_PILOT = 0x002
REG_SPAN_INV = 0x003
REG_LOOP = 0x004
REG_DELAY_LIMIT = 0x005
REG_TWIDDLE_FFT = 0x100
REG_TWIDDLE_IFFT = 0x140
REG_CAL = 0x200


def config_writes(settings, rows, fft_tables=None, ifft_tables=None):
    """Register writes (address, data) that set up a record, in the order the bench makes them."""
    fft_cos, fft_sin = fft_tables or (CANONICAL_COS, CANONICAL_SIN)
    ifft_cos, ifft_sin = ifft_tables or (CANONICAL_COS, CANONICAL_SIN)
    writes = [
        (REG_PILOT, settings.pilot1 | settings.pilot2 << 8),
        (REG_SPAN_INV, settings.span_inv),
        (REG_LOOP, settings.gain_shift),
        (REG_DELAY_LIMIT, settings.delay_limit),
    ]
    for i in range(64):
        writes.append((REG_TWIDDLE_FFT + i, twiddle_word(fft_cos[i], fft_sin[i])))
    for i in range(64):
        writes.append((REG_TWIDDLE_IFFT + i, twiddle_word(ifft_cos[i], ifft_sin[i])))
    for k in range(129):
        word = rows[k].pack()
        writes.append((REG_CAL + 2 * k, word & 0xFFFFFFFF))
        writes.append((REG_CAL + 2 * k + 1, word >> 32))
    return writes
