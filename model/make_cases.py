"""Write the bench vectors in tests/cases/ from the reference model."""

import argparse
import pathlib
import re
import sys
from dataclasses import dataclass, field

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY))

from model.fde_model import BLOCK, FRAME, KEPT, Settings, config_writes, new_stats, run_slice  # noqa: E402
from model.float_reference import float_stitch, snr_db, theta_estimate, theta_true  # noqa: E402
from model.scenario import (  # noqa: E402
    BULK_DELAY, ToneSet, crossover_weights, delay_response, fir_response, make_rows, quantize_band,
    raised_cosine_step, random_tones)

FIRST_CANDIDATE = 4
CANDIDATES = 8
MARGIN_FRAMES = 40

LOW_ANALOG = (1.0, 0.12)
HIGH_ANALOG = (1.0, -0.2, 0.06)


@dataclass
class Case:
    name: str
    block_count: int
    settings: Settings
    rows: list
    band_a: list
    band_b: list
    phase_turns: float = 0.0
    delay: np.ndarray = field(default=None)


def frame_count(block_count):
    record_frames = (KEPT * (block_count - 1) + BLOCK) // FRAME
    return FIRST_CANDIDATE + CANDIDATES - 1 + record_frames + MARGIN_FRAMES


def package_word_bits():
    text = (REPOSITORY / "rtl" / "fde_pkg.sv").read_text()
    return int(re.search(r"WORD_BITS\s*=\s*(\d+)", text).group(1))


# Band-interleaved scenario

def interleaved_bands(length, signal, pilots, phase_turns, delay, low_edge=(104, 116),
                      high_edge=(44, 56), high_top=(118, 126)):
    """Low band and high band of one wideband signal. The high band lags by delay samples and
    phase_turns. Pilots bypass the band-split filters and see only each band's analog response."""
    def low_split(kappa):
        return (1 - raised_cosine_step(kappa, *low_edge)) * fir_response(LOW_ANALOG, kappa)

    def high_split(kappa):
        return (raised_cosine_step(kappa, *high_edge) * (1 - raised_cosine_step(kappa, *high_top))
                * fir_response(HIGH_ANALOG, kappa))

    band_a = signal.render(length, low_split)
    band_a += pilots.render(length, lambda kappa: fir_response(LOW_ANALOG, kappa))
    band_b = signal.render(length, high_split, delay, phase_turns)
    band_b += pilots.render(length, lambda kappa: fir_response(HIGH_ANALOG, kappa), delay, phase_turns)
    return quantize_band(band_a), quantize_band(band_b)


def interleaved_rows(crossover=(60, 100)):
    kappa = np.arange(129)
    low = delay_response(BULK_DELAY) / fir_response(LOW_ANALOG, kappa)
    high = delay_response(BULK_DELAY) / fir_response(HIGH_ANALOG, kappa)
    return make_rows(low, high, *crossover_weights(*crossover))


def pilot_tones(first, second, amplitude, seed_phase):
    return ToneSet([first, second], [amplitude, amplitude], [seed_phase, 2.1 * seed_phase + 0.4])


def build_workload(word_bits):
    block_count = 16
    length = FRAME * frame_count(block_count)
    keep_out = [(64, 4), (96, 4)]
    signal = random_tones(1601, 240, 2, 118, 95, keep_out)
    signal = signal + ToneSet([12.37, 45.81, 79.2, 108.6], [50, 45, 50, 40], [0.3, 2.2, 4.0, 5.1])
    pilots = pilot_tones(64, 96, 55, 0.7)
    delay = np.full(length, 1.3)
    phase_turns = 25 / 360 - 80 * 1.3 / BLOCK
    band_a, band_b = interleaved_bands(length, signal, pilots, phase_turns, delay)
    return Case("workload", block_count, Settings(), interleaved_rows(), band_a, band_b, phase_turns, delay)


def step_case(name, seed, settings, phase_turns, delays, step_block):
    block_count = 14
    length = FRAME * frame_count(block_count)
    step = FRAME * FIRST_CANDIDATE + KEPT * step_block + 100
    delay = np.where(np.arange(length) < step, delays[0], delays[1])
    keep_out = [(settings.pilot1, 4), (settings.pilot2, 4)]
    signal = random_tones(seed, 240, 2, 118, 95, keep_out)
    pilots = pilot_tones(settings.pilot1, settings.pilot2, 60, 1.9)
    band_a, band_b = interleaved_bands(length, signal, pilots, phase_turns, delay)
    return Case(name, block_count, settings, interleaved_rows(), band_a, band_b, phase_turns, delay)


def build_pilot_low(word_bits):
    settings = Settings(pilot1=1, pilot2=3, span_inv=32768, gain_shift=1, delay_limit=4096)
    return step_case("pilot_low", 1602, settings, -30 / 360, (0.8, -22.5), 5)


def build_pilot_high(word_bits):
    settings = Settings(pilot1=125, pilot2=127, span_inv=32768, gain_shift=0, delay_limit=1024)
    return step_case("pilot_high", 1603, settings, 70 / 360, (-0.5, 6.25), 5)


def build_pilot_reversed(word_bits):
    # In slot order bin 6 (slot 96) comes before bin 1 (slot 128), so PILOT2 arrives first.
    settings = Settings(pilot1=1, pilot2=6, span_inv=13107, gain_shift=1, delay_limit=2048)
    return step_case("pilot_reversed", 1604, settings, -110 / 360, (2.5, -4.0), 6)


# Full scale

def square_wave(t, period, high=511, low=-512):
    return np.where((t % period) < period // 2, high, low)


def full_scale_tone(t, kappa, phase):
    return np.clip(np.round(511.5 * np.cos(2 * np.pi * kappa * t / BLOCK + phase) - 0.5), -512, 511)


def segments(length, parts):
    """Concatenate (count, samples function) parts, the last one filling the rest."""
    result = np.zeros(length)
    start = 0
    for index, (count, make) in enumerate(parts):
        stop = length if index == len(parts) - 1 else start + count
        t = np.arange(start, stop)
        result[start:stop] = make(t)
        start = stop
    return [int(v) for v in result]


def build_fullscale(word_bits):
    block_count = 12
    length = FRAME * frame_count(block_count)
    span = 3 * KEPT + 40
    band_a = segments(length, [
        (span, lambda t: square_wave(t, 32)),
        (span, lambda t: full_scale_tone(t, 40, 0.2)),
        (span, lambda t: np.full(len(t), 511)),
        (0, lambda t: np.where(t % 2 == 0, 511, -512)),
    ])
    band_b = segments(length, [
        (span - 70, lambda t: np.where(t % 2 == 0, -512, 511)),
        (span, lambda t: square_wave(t, 64)),
        (span, lambda t: full_scale_tone(t, 100, 1.1)),
        (0, lambda t: np.full(len(t), -512)),
    ])
    gain = delay_response(BULK_DELAY) * 2047 / 1024
    rows = make_rows(gain, gain, np.full(129, 255 / 128), np.full(129, 255 / 128))
    return Case("fullscale", block_count, Settings(), rows, band_a, band_b, 0.0, np.zeros(length))


# Impulses and tones

def build_impulse(word_bits):
    block_count = 12
    length = FRAME * frame_count(block_count)
    t = np.arange(length)

    # Pilots and impulses are the same in both bands, so the tracked rotation stays near zero
    common = ToneSet([64, 96], [60, 60], [0.5, 1.7]).render(length)
    heights = [150, -150, 120, -120]
    for index, position in enumerate(range(37, length, 211)):
        common[position] += heights[index % 4]

    band_a = common + 30
    band_a += ToneSet([1, 17, 127], [70, 70, 50], [0.0, 1.0, 2.5]).render(length)
    band_b = common + 50 * np.where(t % 2 == 0, 1, -1)
    band_b += ToneSet([5, 100, 121], [70, 70, 50], [0.4, 3.0, 5.5]).render(length)

    rows = make_rows(delay_response(BULK_DELAY), delay_response(BULK_DELAY), np.ones(129), np.ones(129))
    return Case("impulse", block_count, Settings(), rows, quantize_band(band_a), quantize_band(band_b),
                0.0, np.zeros(length))


BUILDERS = {
    "workload": build_workload,
    "pilot_low": build_pilot_low,
    "pilot_high": build_pilot_high,
    "pilot_reversed": build_pilot_reversed,
    "fullscale": build_fullscale,
    "impulse": build_impulse,
}


# Files

def write_lines(path, values, bits):
    mask = (1 << bits) - 1
    digits = (bits + 3) // 4
    path.write_text("".join(f"{value & mask:0{digits}x}\n" for value in values))


def true_thetas(case, first_frame):
    thetas = []
    for n in range(case.block_count):
        centre = FRAME * first_frame + KEPT * n + BLOCK - KEPT // 2
        thetas.append(theta_true(case.phase_turns, case.delay[centre]))
    return thetas


def tracked_thetas(case, estimates):
    settings = case.settings
    previous = [(0, 0)] + estimates[:-1]
    return [theta_estimate(phase, slope, settings.pilot1, settings.pilot2) for phase, slope in previous]


def generate(case, folder, word_bits):
    writes = config_writes(case.settings, case.rows)
    expected = []
    final_estimates = []
    saturations = new_stats()
    first_run = None
    for first_frame in range(FIRST_CANDIDATE, FIRST_CANDIDATE + CANDIDATES):
        stats = new_stats()
        output, estimates = run_slice(case.band_a, case.band_b, first_frame, case.block_count, case.settings,
                                      case.rows, word_bits=word_bits, stats=stats)
        expected.extend(output)
        phase, slope = estimates[-1]
        final_estimates.append(phase << 16 | (slope & 0xFFFF))
        saturations.update(stats)
        if first_run is None:
            first_run = (output, estimates, stats)

    frames = len(case.band_a) // FRAME
    assert frames == frame_count(case.block_count) and len(case.band_b) == len(case.band_a)
    flags = 1 if sum(saturations.values()) else 0
    meta = [frames, FIRST_CANDIDATE, CANDIDATES, case.block_count, len(writes), KEPT * case.block_count, flags, 0]

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "meta.hex", meta, 32)
    write_lines(folder / "config.hex", [address << 32 | data for address, data in writes], 44)
    write_lines(folder / "band_a.hex", case.band_a, 10)
    write_lines(folder / "band_b.hex", case.band_b, 10)
    write_lines(folder / "expect.hex", expected, 12)
    write_lines(folder / "estimate.hex", final_estimates, 32)

    # Summary on the first candidate
    output, estimates, stats = first_run
    tracked = float_stitch(case.band_a, case.band_b, FIRST_CANDIDATE, case.block_count, case.rows,
                           tracked_thetas(case, estimates), word_bits)
    ideal = float_stitch(case.band_a, case.band_b, FIRST_CANDIDATE, case.block_count, case.rows,
                         true_thetas(case, FIRST_CANDIDATE), word_bits)
    tail = KEPT * (case.block_count // 2)
    phase, slope = estimates[-1]
    units = ", ".join(f"{unit} {count}" for unit, count in sorted(stats.items())) or "none"
    print(f"{case.name:10s} W={word_bits} SNR {snr_db(output, tracked):5.1f} dB against the stitch with the "
          f"tracked rotation, {snr_db(output[tail:], ideal[tail:]):5.1f} dB with the true one (second half); "
          f"saturations {sum(stats.values())} ({units}); final PHASE {phase} SLOPE {slope}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--word-bits", type=int, default=None, help="default: WORD_BITS of the RTL package")
    parser.add_argument("cases", nargs="*", help=f"any of {', '.join(BUILDERS)} (default: all)")
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(BUILDERS)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    word_bits = arguments.word_bits or package_word_bits()
    for name in arguments.cases or BUILDERS:
        generate(BUILDERS[name](word_bits), arguments.out / name, word_bits)


if __name__ == "__main__":
    main()
