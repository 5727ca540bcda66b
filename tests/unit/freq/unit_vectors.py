"""Stimulus and expected values for the frequency-domain unit benches, from the reference model.

Every bench reads plain hex files from its own folder: stimulus.hex (one line per cycle),
expected*.hex (one line per checked event) and meta.hex (counts and fixed latencies).
"""

import argparse
import cmath
import math
import pathlib
import random
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY))

from model.fde_model import (  # noqa: E402
    BLOCK, IDENTITY_ROW, CalibrationRow, Settings, angle, bitrev8, blend, output_stage, phasor,
    separate, tracker_update)

# Cycles from a spectrum's last element at the separator input to its slot 0 at the output
SEPARATOR_LATENCY = 6
# Cycles from a slot at the blender input to the same slot at its output
BLENDER_LATENCY = 32
# Cycles from the completing pilot at the tracker input to its estimate at the outputs
TRACKER_LATENCY = 14
PHASOR_LATENCY = 7
VECTOR_LATENCY = 7
OUTPUT_LATENCY = 1


def pack(*fields):
    """Hex line of (value, bits) fields, the first one most significant."""
    word = 0
    width = 0
    for value, bits in fields:
        word = (word << bits) | (value & ((1 << bits) - 1))
        width += bits
    return f"{word:0{(width + 3) // 4}x}"


def write(folder, name, lines):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / name).write_text("".join(line + "\n" for line in lines))


def write_meta(folder, values):
    write(folder, "meta.hex", [pack((v, 32)) for v in values])


def limits(word_bits):
    return -(1 << (word_bits - 1)), (1 << (word_bits - 1)) - 1


def random_value(rng, word_bits, extreme_share=0.1):
    low, high = limits(word_bits)
    if rng.random() < extreme_share:
        return rng.choice((low, high, 0, -1, 1, low + 1))
    return rng.randint(low, high)


def spectrum_from_bands(bands, word_bits):
    """Stream-order spectrum whose separation gives the wanted (L, H) per bin exactly, where
    the values allow it. bands maps bin k (0..128) to (L, H)."""
    low, high = limits(word_bits)
    spectrum = [(0, 0)] * BLOCK
    for k, ((lr, li), (hr, hi)) in bands.items():
        if k in (0, 128):
            spectrum[bitrev8(k)] = (lr, hr)
            continue
        xk = (max(low, min(high, lr - hi)), max(low, min(high, li + hr)))
        xm = (max(low, min(high, lr + hi)), max(low, min(high, hr - li)))
        spectrum[bitrev8(k)] = xk
        spectrum[bitrev8(BLOCK - k)] = xm
    return spectrum


# Separator

def separator_vectors(folder, word_bits, seed):
    rng = random.Random(seed)
    low, high = limits(word_bits)
    spectra = []
    for _ in range(6):
        spectra.append([(random_value(rng, word_bits), random_value(rng, word_bits)) for _ in range(BLOCK)])
    extremes = (low, high, 0, -1)
    spectra.append([(rng.choice(extremes), rng.choice(extremes)) for _ in range(BLOCK)])

    # bins 0 and 128 only
    only_ends = [(0, 0)] * BLOCK
    only_ends[0] = (high, low)
    only_ends[1] = (low, high)
    spectra.append(only_ends)
    only_ends = [(0, 0)] * BLOCK
    only_ends[0] = (random_value(rng, word_bits), random_value(rng, word_bits))
    only_ends[1] = (random_value(rng, word_bits), random_value(rng, word_bits))
    spectra.append(only_ends)

    # half sums and differences that saturate in both directions
    for sign in (1, -1):
        spectrum = [(0, 0)] * BLOCK
        for k in range(1, 128):
            a = (low, high) if sign > 0 else (high, low)
            b = (high, low) if sign > 0 else (low, high)
            spectrum[bitrev8(k)] = a
            spectrum[bitrev8(BLOCK - k)] = b
        spectrum[0] = (high, high)
        spectrum[1] = (low, low)
        spectra.append(spectrum)

    flush_blocks = {3, len(spectra), len(spectra) + 1}
    spectra.append([(0, 0)] * BLOCK)
    spectra.append([(0, 0)] * BLOCK)

    stimulus = [pack((0, 8), (0, 16), (0, 16))] * 3
    expected = []
    gaps = [0, 0, 5, 1, 0, 17, 2, 0, 3, 0, 9, 0, 0, 4]
    for n, spectrum in enumerate(spectra):
        flush = 1 if n in flush_blocks else 0
        for p, (re, im) in enumerate(spectrum):
            control = 0b100 | (0b010 if p == 0 else 0) | flush
            stimulus.append(pack((control, 8), (re, 16), (im, 16)))
        for _ in range(gaps[n % len(gaps)]):
            stimulus.append(pack((0, 8), (0, 16), (0, 16)))
        for slot, bands in enumerate(separate(spectrum, word_bits)):
            control = (0b100 if slot == 0 else 0) | (0b010 if flush else 0) | bands.bin_valid
            expected.append(pack((control, 8), (slot, 8), (bands.k, 8), (bands.low[0], 16),
                                 (bands.low[1], 16), (bands.high[0], 16), (bands.high[1], 16)))
    stimulus.extend([pack((0, 8), (0, 16), (0, 16))] * 300)
    write(folder, "stimulus.hex", stimulus)
    write(folder, "expected.hex", expected)
    write_meta(folder, [len(stimulus), len(expected), SEPARATOR_LATENCY])


# Phasor and vectoring CORDIC

def phasor_vectors(folder, seed):
    rng = random.Random(seed)
    stimulus = []
    expected = []
    for theta in list(range(65536)) + [rng.randrange(65536) for _ in range(2000)]:
        while rng.random() < 0.05:
            stimulus.append(pack((0, 4), (0, 16)))
        stimulus.append(pack((1, 4), (theta, 16)))
        x, y = phasor(theta)
        expected.append(pack((x, 16), (y, 16)))
    stimulus.extend([pack((0, 4), (0, 16))] * 20)
    write(folder, "stimulus.hex", stimulus)
    write(folder, "expected.hex", expected)
    write_meta(folder, [len(stimulus), len(expected), PHASOR_LATENCY])


def vector_vectors(folder, word_bits, seed):
    rng = random.Random(seed)
    edge = (1 << (2 * word_bits + 1)) - 1
    product = 1 << (2 * word_bits - 1)
    pairs = []
    for re in (-edge, -product, -1, 0, 1, product, edge):
        for im in (-edge, -product, -1, 0, 1, product, edge):
            pairs.append((re, im))
    for _ in range(20000):
        scale = rng.choice((edge, product, 1 << word_bits, 64))
        pairs.append((rng.randint(-scale, scale), rng.randint(-scale, scale)))
    for _ in range(4000):
        magnitude = rng.uniform(0, product)
        direction = rng.uniform(0, 2 * math.pi)
        pairs.append((round(magnitude * math.cos(direction)), round(magnitude * math.sin(direction))))
    low, high = limits(word_bits)
    for lr in (low, high):
        for li in (low, high):
            for hr in (low, high):
                for hi in (low, high):
                    pairs.append((lr * hr + li * hi, li * hr - lr * hi))
    stimulus = []
    expected = []
    for re, im in pairs:
        while rng.random() < 0.05:
            stimulus.append(pack((0, 4), (0, 32), (0, 32)))
        stimulus.append(pack((1, 4), (re, 32), (im, 32)))
        expected.append(pack((angle(re, im, word_bits), 16)))
    stimulus.extend([pack((0, 4), (0, 32), (0, 32))] * 20)
    write(folder, "stimulus.hex", stimulus)
    write(folder, "expected.hex", expected)
    write_meta(folder, [len(stimulus), len(expected), VECTOR_LATENCY])


# Output stage

def output_vectors(folder, word_bits, seed):
    rng = random.Random(seed)
    stimulus = [pack((0, 4), (0, 16), (0, 16))] * 2
    expected = []
    for n in range(8):
        flush = n in (2, 6, 7)
        block = [(random_value(rng, word_bits, 0.2), random_value(rng, word_bits)) for _ in range(BLOCK)]
        for p, (re, im) in enumerate(block):
            control = 0b1000 | (0b0100 if p == 0 else 0) | (0b0010 if flush else 0)
            stimulus.append(pack((control, 4), (re, 16), (im, 16)))
        for _ in range(rng.choice((0, 0, 1, 7))):
            stimulus.append(pack((0, 4), (0, 16), (0, 16)))
        if not flush:
            for m, sample in enumerate(output_stage(block, word_bits)):
                expected.append(pack((1 if m == 0 else 0, 4), (sample, 16)))
    stimulus.extend([pack((0, 4), (0, 16), (0, 16))] * 4)
    write(folder, "stimulus.hex", stimulus)
    write(folder, "expected.hex", expected)
    write_meta(folder, [len(stimulus), len(expected), OUTPUT_LATENCY])


# Pilot tracker

def pilot_pair(rng, word_bits, phase_turns, delay_samples, pilot1, pilot2, magnitude=None):
    """(Lc, Hc) of both pilots with the high band lagging by a phase and a delay."""
    low, high = limits(word_bits)
    result = []
    for k in (pilot1, pilot2):
        size = magnitude if magnitude is not None else rng.uniform(0.05, 0.7) * high
        base = rng.uniform(0, 2 * math.pi)
        lag = 2 * math.pi * (phase_turns + k * delay_samples / BLOCK)
        lc = cmath.rect(size, base)
        hc = cmath.rect(size * rng.uniform(0.5, 1.0), base - lag)
        result.append(((max(low, min(high, round(lc.real))), max(low, min(high, round(lc.imag)))),
                       (max(low, min(high, round(hc.real))), max(low, min(high, round(hc.imag))))))
    return result


def tracker_vectors(folder, word_bits, seed):
    rng = random.Random(seed)
    low, high = limits(word_bits)
    idle = pack((0, 8), (0, 16), (0, 16), (0, 16), (0, 16), (0, 16), (0, 16), (0, 16))
    stimulus = [idle] * 4
    expected = []

    # (pilot1, pilot2, gain shift, delay limit, [(blocks, phase in turns, delay in samples)])
    records = [
        (64, 96, 3, 4096, [(12, 0.2, 3.0), (12, -0.3, -3.5)]),
        (1, 3, 0, 4096, [(4, 0.45, 2.0), (4, -0.1, -9.0), (3, 0.0, 0.0)]),
        (125, 127, 7, 4096, [(6, -0.25, 4.0), (6, 0.3, -12.0)]),
        (1, 4, 2, 512, [(6, 0.1, 15.0), (6, -0.2, -15.0), (3, 0.1, 0.5)]),
        (2, 5, 1, 1000, [(5, 0.4, 60.0), (5, 0.4, -60.0)]),
        (40, 100, 4, 32767, [(8, 0.0, 2.0), (8, 0.49, -2.0)]),
        (64, 96, 0, 0, [(3, 0.1, 3.0)]),
    ]
    for pilot1, pilot2, gain, limit, segments in records:
        settings = Settings(pilot1, pilot2, round(65536 / (pilot2 - pilot1)), gain, limit)
        order = sorted((1, 2), key=lambda i: bitrev8(pilot1 if i == 1 else pilot2))
        slots = sorted((bitrev8(pilot1), bitrev8(pilot2)))
        stimulus.append(pack((0b1000, 8), (0, 16), (settings.span_inv, 16), (gain, 16), (limit, 16),
                             (0, 16), (0, 16), (0, 16), (0, 16)))
        stimulus.extend([pack((0, 8), (0, 16), (settings.span_inv, 16), (gain, 16), (limit, 16),
                              (0, 16), (0, 16), (0, 16), (0, 16))] * 3)
        estimate = (0, 0)
        block = 0
        for count, phase_turns, delay in segments:
            for _ in range(count):
                magnitude = high if rng.random() < 0.2 else None
                pair = pilot_pair(rng, word_bits, phase_turns, delay, pilot1, pilot2, magnitude)
                if rng.random() < 0.1:
                    pair[0] = ((low, low), (high, low))
                estimate = tracker_update(estimate, pair[0], pair[1], settings, word_bits)
                cycles = [pack((0, 8), (block, 16), (settings.span_inv, 16), (gain, 16), (limit, 16),
                               (0, 16), (0, 16), (0, 16), (0, 16))] * (BLOCK + rng.choice((0, 0, 3, 11)))
                for position, (slot, index) in enumerate(zip(slots, order)):
                    (lr, li), (hr, hi) = pair[index - 1]
                    control = 0b0100 | (0b0010 if index == 2 else 0) | (0b0001 if position == 1 else 0)
                    cycles[slot] = pack((control, 8), (block, 16), (settings.span_inv, 16), (gain, 16),
                                        (limit, 16), (lr, 16), (li, 16), (hr, 16), (hi, 16))
                stimulus.extend(cycles)
                expected.append(pack((block, 16), (estimate[0], 16), (estimate[1], 16)))
                block += 1
        stimulus.extend([pack((0, 8), (0, 16), (settings.span_inv, 16), (gain, 16), (limit, 16),
                              (0, 16), (0, 16), (0, 16), (0, 16))] * 40)
    write(folder, "stimulus.hex", stimulus)
    write(folder, "expected.hex", expected)
    write_meta(folder, [len(stimulus), len(expected), TRACKER_LATENCY])


# Blender

def random_row(rng, saturating=False):
    if saturating:
        return CalibrationRow(rng.choice((2047, -2048, 1800)), rng.choice((2047, -2048, 0)),
                              rng.choice((2047, -2048, -1800)), rng.choice((2047, -2048, 0)),
                              rng.choice((255, 200)), rng.choice((255, 250)))
    return CalibrationRow(rng.randint(-2048, 2047), rng.randint(-2048, 2047), rng.randint(-2048, 2047),
                          rng.randint(-2048, 2047), rng.randint(0, 255), rng.randint(0, 255))


def blender_vectors(folder, word_bits, seed, table):
    rng = random.Random(seed)
    if table == "identity":
        rows = [IDENTITY_ROW] * 129
    elif table == "saturating":
        rows = [random_row(rng, True) for _ in range(129)]
    else:
        rows = [random_row(rng) for _ in range(129)]
    table_words = [row.pack() for row in rows] + [random_row(rng).pack() for _ in range(BLOCK - 129)]

    def line(record_start=0, valid=0, first=0, flush=0, bin_valid=0, busy=1, estimate=(0, 0, 0, 0),
             slot=0, k=0, pilots=(64, 96), bands=((0, 0), (0, 0))):
        estimate_valid, phase, slope, block = estimate
        control = (record_start << 7 | valid << 6 | first << 5 | flush << 4 | bin_valid << 3 | busy << 2
                   | estimate_valid << 1)
        (lr, li), (hr, hi) = bands
        return pack((control, 8), (slot, 8), (k, 8), (pilots[0], 8), (pilots[1], 8), (phase, 16),
                    (slope, 16), (block, 16), (lr, 16), (li, 16), (hr, 16), (hi, 16))

    cycles = []
    expected = []
    taps = []
    records = [(64, 96, 5), (125, 127, 4), (1, 3, 4), (1, 4, 3), (32, 64, 3), (2, 120, 3)]
    for pilot1, pilot2, block_count in records:
        pilots = (pilot1, pilot2)
        begin = len(cycles)
        cycles.append(dict(record_start=1, pilots=pilots))
        cycles.extend([dict(pilots=pilots) for _ in range(3)])

        # The estimate of block n is published some cycles after its later pilot slot, at least
        # 20 cycles after its slot 0 (the earliest the loop can deliver) and at most 21 cycles
        # after that pilot slot.
        later_slot = max(bitrev8(pilot1), bitrev8(pilot2))
        updates = []
        rotation = (0, 0)
        kinds = ["record"] * block_count + ["flush", "flush"]
        for n, kind in enumerate(kinds):
            flush = kind == "flush"
            if flush:
                spectrum = [(0, 0)] * BLOCK
            else:
                share = 0.5 if rng.random() < 0.3 else 0.1
                spectrum = [(random_value(rng, word_bits, share), random_value(rng, word_bits, share))
                            for _ in range(BLOCK)]
            bands = separate(spectrum, word_bits)
            start = len(cycles)
            for slot in range(BLOCK):
                slot_bands = bands[slot]
                if slot_bands.bin_valid:
                    data = (slot_bands.low, slot_bands.high)
                else:
                    data = ((random_value(rng, word_bits), random_value(rng, word_bits)),
                            (random_value(rng, word_bits), random_value(rng, word_bits)))
                cycles.append(dict(valid=1, first=int(slot == 0), flush=int(flush),
                                   bin_valid=slot_bands.bin_valid, slot=slot, k=slot_bands.k, pilots=pilots,
                                   bands=data))
                row = rows[slot_bands.k] if slot_bands.bin_valid else None
                result = blend(slot_bands, row, rotation[0], rotation[1], pilot1, pilot2, word_bits)
                expected.append(pack((int(slot == 0) << 3 | int(flush) << 2, 4), (result.out[0], 16),
                                     (result.out[1], 16)))
                if slot_bands.bin_valid and not flush and slot_bands.k in pilots:
                    taps.append(pack((int(slot_bands.k == pilot2), 4), (n, 16), (result.low_cal[0], 16),
                                     (result.low_cal[1], 16), (result.high_cal[0], 16),
                                     (result.high_cal[1], 16)))
            cycles.extend([dict(pilots=pilots) for _ in range(rng.choice((0, 0, 0, 1, 6, 13)))])
            if not flush:
                at = start + rng.randint(max(later_slot + 1, 20), later_slot + 21)
                value = (1, rng.randrange(65536), rng.randint(-32767, 32767), n)
                if rng.random() < 0.2:
                    value = (1, rng.randrange(65536), rng.randint(-300, 300), n)
                updates.append((at, value))
                rotation = value[1:3]
        cycles.extend([dict(pilots=pilots, busy=int(i < 50)) for i in range(60)])

        # estimate inputs from the schedule
        estimate = (0, 0, 0, 0)
        for i in range(begin, len(cycles)):
            while updates and updates[0][0] <= i:
                estimate = updates.pop(0)[1]
            cycles[i]["estimate"] = estimate

    cycles.extend([dict(busy=0) for _ in range(10)])
    stimulus = [line(**c) for c in cycles]
    write(folder, "stimulus.hex", stimulus)
    write(folder, "expected.hex", expected)
    write(folder, "taps.hex", taps)
    write(folder, "table.hex", [pack((word, 64)) for word in table_words])
    write_meta(folder, [len(stimulus), len(expected), len(taps), BLENDER_LATENCY])


# Separator, blender and tracker together

def chain_vectors(folder, word_bits, seed):
    rng = random.Random(seed)
    low, high = limits(word_bits)
    rows = []
    for k in range(129):
        gain = cmath.rect(rng.uniform(0.6, 1.4), rng.uniform(-0.05, 0.05))
        rows.append(CalibrationRow(round(1024 * gain.real), round(1024 * gain.imag), 1024, 0,
                                   rng.randint(64, 160), rng.randint(64, 160)))
    table_words = [row.pack() for row in rows] + [0] * (BLOCK - 129)

    def line(record_start=0, valid=0, first=0, flush=0, busy=1, settings=None, value=(0, 0), reset=0,
             ignore=0):
        control = (record_start << 7 | valid << 6 | first << 5 | flush << 4 | busy << 3 | reset << 2
                   | ignore << 1)
        return pack((control, 8), (settings.pilot1, 8), (settings.pilot2, 8), (settings.gain_shift, 8),
                    (settings.span_inv, 16), (settings.delay_limit, 16), (value[0], 16), (value[1], 16))

    stimulus = []
    expected = []
    estimates = []
    # A record with an abort position is cut by a core reset in mid-block, its results are not
    # checked, and the next record starts in the first cycle after the reset.
    records = [
        (Settings(125, 127, 32768, 2, 4096), [(6, 0.2, 3.0), (6, -0.1, -6.0)], None),
        (Settings(1, 3, 32768, 0, 1024), [(4, 0.3, 9.0), (4, -0.2, -9.0)], None),
        (Settings(64, 96, 2048, 3, 4096), [(5, -0.4, 2.0)], (2, 77)),
        (Settings(64, 96, 2048, 3, 4096), [(5, -0.4, 2.0)], None),
        (Settings(1, 4, 21845, 7, 4096), [(3, 0.1, 1.0)], None),
        (Settings(2, 127, 524, 1, 300), [(4, 0.25, 5.0), (3, 0.25, -5.0)], (1, 250)),
        (Settings(2, 127, 524, 1, 300), [(4, 0.25, 5.0), (3, 0.25, -5.0)], None),
    ]
    after_reset = False
    for settings, segments, abort in records:
        ignore = int(abort is not None)
        stimulus.append(line(record_start=1, busy=0, settings=settings, ignore=ignore))
        if not after_reset:
            stimulus.extend([line(settings=settings, ignore=ignore)] * 4)
        after_reset = abort is not None
        estimate = (0, 0)
        n = 0
        blocks = []
        for count, phase_turns, delay in segments:
            blocks.extend([(phase_turns, delay)] * count)
        blocks.extend([None, None])
        for index, description in enumerate(blocks):
            flush = description is None
            if flush:
                spectrum = [(0, 0)] * BLOCK
            else:
                phase_turns, delay = description
                wanted = {}
                for k in range(129):
                    size = rng.uniform(0.05, 0.45) * high
                    base = rng.uniform(0, 2 * math.pi)
                    lag = 2 * math.pi * (phase_turns + k * delay / BLOCK)
                    lc = cmath.rect(size, base)
                    hc = cmath.rect(size, base - lag)
                    if k in (0, 128):
                        wanted[k] = ((round(lc.real), 0), (round(hc.real), 0))
                    else:
                        wanted[k] = ((round(lc.real), round(lc.imag)), (round(hc.real), round(hc.imag)))
                spectrum = spectrum_from_bands(wanted, word_bits)
            if abort is not None and index == abort[0]:
                for p, value in enumerate(spectrum[:abort[1]]):
                    stimulus.append(line(valid=1, first=int(p == 0), settings=settings, value=value, ignore=1))
                stimulus.extend([line(settings=settings, reset=1, ignore=1)] * 4)
                break
            for p, value in enumerate(spectrum):
                stimulus.append(line(valid=1, first=int(p == 0), flush=int(flush), settings=settings,
                                     value=value, ignore=ignore))
            stimulus.extend([line(settings=settings, ignore=ignore)] * rng.choice((0, 0, 0, 2, 9)))
            if ignore:
                continue
            bands = separate(spectrum, word_bits)
            taps = {}
            for slot, slot_bands in enumerate(bands):
                row = rows[slot_bands.k] if slot_bands.bin_valid else None
                result = blend(slot_bands, row, estimate[0], estimate[1], settings.pilot1, settings.pilot2,
                               word_bits)
                if flush:
                    assert result.out == (0, 0)
                expected.append(pack((int(slot == 0) << 3 | int(flush) << 2, 4), (result.out[0], 16),
                                     (result.out[1], 16)))
                if slot_bands.bin_valid and slot_bands.k in (settings.pilot1, settings.pilot2):
                    taps[slot_bands.k] = (result.low_cal, result.high_cal)
            if not flush:
                estimate = tracker_update(estimate, taps[settings.pilot1], taps[settings.pilot2], settings,
                                          word_bits)
                estimates.append(pack((n, 16), (estimate[0], 16), (estimate[1], 16)))
                n += 1
        if abort is None:
            stimulus.extend([line(settings=settings)] * 400)
            stimulus.extend([line(busy=0, settings=settings)] * 4)
    write(folder, "stimulus.hex", stimulus)
    write(folder, "expected.hex", expected)
    write(folder, "estimates.hex", estimates)
    write(folder, "table.hex", [pack((word, 64)) for word in table_words])
    write_meta(folder, [len(stimulus), len(expected), len(estimates), BLENDER_LATENCY])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bench", choices=("separator", "phasor", "vector", "output", "tracker", "blender",
                                          "chain"))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--word-bits", type=int, default=12)
    parser.add_argument("--table", choices=("identity", "random", "saturating"), default="random")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    bits = arguments.word_bits
    if arguments.bench == "separator":
        separator_vectors(arguments.out, bits, arguments.seed)
    elif arguments.bench == "phasor":
        phasor_vectors(arguments.out, arguments.seed)
    elif arguments.bench == "vector":
        vector_vectors(arguments.out, bits, arguments.seed)
    elif arguments.bench == "output":
        output_vectors(arguments.out, bits, arguments.seed)
    elif arguments.bench == "tracker":
        tracker_vectors(arguments.out, bits, arguments.seed)
    elif arguments.bench == "blender":
        blender_vectors(arguments.out, bits, arguments.seed, arguments.table)
    else:
        chain_vectors(arguments.out, bits, arguments.seed)


if __name__ == "__main__":
    main()
