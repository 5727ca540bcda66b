"""Write the bench vectors in tests/cases/ from the reference model."""

import argparse
import pathlib
import re
import sys
from dataclasses import dataclass, field

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY))

from model.fde_model import (  # noqa: E402
    BLOCK, FRAME, KEPT, OVERLAP, CalibrationRow, Settings, config_writes, new_stats, record_clip, run_slice)
from model.float_reference import float_stitch, snr_db, theta_estimate, theta_true  # noqa: E402
from model.limit_levels import LIMIT_RECORDS  # noqa: E402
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
    clip_by_candidate: bool = False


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
    return Case("fullscale", block_count, Settings(), rows, band_a, band_b, 0.0, np.zeros(length),
                clip_by_candidate=True)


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


# Saturation status
#
# The periodic clip cases use only bins 0, 32, 64, 96 and 128, whose period of 8 samples divides both the
# block hop and the frame, so every block and every candidate F0 sees the same samples.

def periodic_band(length, dc, tones):
    t = np.arange(length)
    values = dc + sum(amplitude * np.cos(2 * np.pi * k * t / BLOCK + phase) for k, amplitude, phase in tones)
    return quantize_band(values)


def unit_rows():
    return make_rows(np.ones(129), np.ones(129), np.ones(129), np.ones(129))


def build_clip(word_bits):
    # The high band lags by 180 degrees, so the bands cancel until the tracker has turned it into phase.
    block_count = 5
    length = FRAME * frame_count(block_count)
    low = [(32, 380, 0.4), (64, 50, 0.3), (96, 50, 1.1)]
    high = [(k, amplitude, phase - np.pi) for k, amplitude, phase in low]
    gain = np.full(129, 1.8)
    rows = make_rows(gain, gain, np.ones(129), np.ones(129))
    return Case("clip", block_count, Settings(gain_shift=1), rows, periodic_band(length, 0, low),
                periodic_band(length, 0, high), 0.5, np.zeros(length))


def build_square(word_bits):
    # A square wave at the Nyquist rate lands in bin 128 alone, so the transforms return it bit for bit. Its
    # levels are +/-511 because -512 would add a DC bin of -0.5, which the forward FFT rounds away.
    block_count = 3
    length = FRAME * frame_count(block_count)
    band_a = [int(v) for v in square_wave(np.arange(length), 2, 511, -511)]
    return Case("square", block_count, Settings(), unit_rows(), band_a, [0] * length, 0.0, np.zeros(length))


def build_twiddle_clip(word_bits):
    # Bin 32 at a gain of 2.48 reaches the inverse FFT's first twiddle at 45 degrees and saturates there.
    block_count = 3
    length = FRAME * frame_count(block_count)
    rows = unit_rows()
    rows[32] = CalibrationRow(1638, 0, 1024, 0, 198, 128)
    band_a = periodic_band(length, 0, [(32, 400, 0.803), (96, 80, 4.617)])
    return Case("twiddle_clip", block_count, Settings(), rows, band_a, [0] * length, 0.0, np.zeros(length))


def build_rotation_clip(word_bits):
    # The pilots of the high band lag by 45 degrees, and so does its weighted DC bin (about 750 + 750j), which
    # the rotation then turns onto the imaginary axis past the limit. The low band's DC bin, calibrated to
    # -1.5j, takes the sum back to about 420j.
    block_count = 3
    length = FRAME * frame_count(block_count)
    pilots = [(64, 50, 0.3), (96, 50, 1.1)]
    lag = np.pi / 4
    rows = unit_rows()
    rows[0] = CalibrationRow(0, -1536, 1229, 1229, 128, 200)
    band_a = periodic_band(length, 400, pilots)
    band_b = periodic_band(length, 400, [(k, amplitude, phase - lag) for k, amplitude, phase in pilots])
    return Case("rotation_clip", block_count, Settings(gain_shift=0), rows, band_a, band_b, 0.125,
                np.zeros(length))


def build_single_clip(word_bits):
    # One short pulse in the low band. Band samples 344 to 415 fall in the kept part of block 1 for every
    # candidate F0, and in no other block. Rounding in the forward FFT moves the peak by up to 40 between
    # candidates, so a gain of 2.6 takes it past the limit (1081 to 1118) and the last butterfly saturates
    # it to +1023 in every candidate. Every value ahead of that butterfly stays below 600.
    block_count = 3
    length = FRAME * frame_count(block_count)
    centre = 380
    band_a = [0] * length
    band_a[centre - 1:centre + 2] = [200, 400, 200]
    rows = make_rows(np.full(129, 1.5), np.ones(129), np.full(129, 1.75), np.ones(129))
    return Case("single_clip", block_count, Settings(), rows, band_a, [0] * length, 0.0, np.zeros(length))


def build_near_limit(word_bits):
    # Bins 0, 64 and 128 alone are turned by the inverse FFT through multiples of 90 degrees only, so from
    # the second stage on every value is zero or one of the sums Y0 + j^n Y64 + (-1)^n Y128, exactly. The
    # rows set Y0 = -784 + 783j, Y64 = 32 + 128j and Y128 = -144 - 144j, which makes these -896 + 767j,
    # -768 + 959j, -960 + 511j and -512 + 895j. Each part is one bit away from the limit, so a stuck bit in
    # a limit compare of any of those stages reports a clip that the record does not have.
    block_count = 3
    length = FRAME * frame_count(block_count)
    rows = unit_rows()
    rows[0] = CalibrationRow(-1709, 1703, 1024, 0, 215, 128)
    rows[64] = CalibrationRow(318, 1301, 1024, 0, 128, 128)
    rows[128] = CalibrationRow(-1479, -1479, 1024, 0, 128, 128)
    band_a = periodic_band(length, 280, [(64, 100, 0.0), (128, 100, 0.0)])
    return Case("near_limit", block_count, Settings(), rows, band_a, [0] * length, 0.0, np.zeros(length))


def build_flush_tag(word_bits):
    # The inverse FFT's clip flags skip elements tagged as flush, and a wrong tag on the span-32 butterfly
    # hides the even positions 224 to 254 of streams 8 and 9 and 160 to 190 of stream 10. With this tone,
    # F0 4 has one value at the limit in the whole record, stream 10 at position 182, and nothing else that
    # output_clip looks at. Other candidates clip elsewhere, so clip.hex holds F0 4, the one the bench pairs.
    block_count = 1
    length = FRAME * frame_count(block_count)
    rows = unit_rows()
    rows[3] = CalibrationRow(1924, 0, 1024, 0, 144, 128)
    band_a = periodic_band(length, 0, [(3, 480, np.pi / 2)])
    return Case("flush_tag", block_count, Settings(), rows, band_a, [0] * length, 0.0, np.zeros(length),
                clip_by_candidate=True)


def build_limit_bits(index):
    # Only row 0 is set, so bin 0 alone reaches the compares, and the inverse FFT holds Y0 in every stage.
    # Each band steps to its next level 64 samples into each block at F0 4, the frame that the bench pairs.
    # The levels, found for WORD_BITS 11, put bin 0's values one LSB off the limits, a few bits and signs in
    # each block. At other frames the steps fall elsewhere and the values clip.
    row, levels = LIMIT_RECORDS[index]
    block_count = len(levels)
    length = FRAME * frame_count(block_count)
    band_a = np.full(length, levels[-1][0])
    band_b = np.full(length, levels[-1][1])
    step = FRAME * FIRST_CANDIDATE + OVERLAP
    band_a[:step] = levels[0][0]
    band_b[:step] = levels[0][1]
    for n, (level_a, level_b) in enumerate(levels):
        band_a[step + KEPT * n:step + KEPT * (n + 1)] = level_a
        band_b[step + KEPT * n:step + KEPT * (n + 1)] = level_b
    rows = [CalibrationRow(0, 0, 0, 0, 0, 0)] * 129
    rows[0] = CalibrationRow(*row)
    return Case(f"limit_bits_{index + 1}", block_count, Settings(gain_shift=0), rows,
                [int(v) for v in band_a], [int(v) for v in band_b], 0.0, np.zeros(length),
                clip_by_candidate=True)


def build_held_clip(word_bits):
    # A tone in bin 127, which the last slot of every block carries, turns a quarter turn from block to
    # block and lies on an axis after row 127 at F0 4. The weighted product of that bin saturates in
    # every block and stays in the blender's stage registers through the idle gap that follows.
    block_count = 12
    length = FRAME * frame_count(block_count)
    rows = unit_rows()
    rows[127] = CalibrationRow(2047, -2047, 1024, 0, 255, 128)
    band_a = periodic_band(length, 0, [(127, 400, np.pi / 2)])
    return Case("held_clip", block_count, Settings(), rows, band_a, [0] * length, 0.0, np.zeros(length),
                clip_by_candidate=True)


BUILDERS = {
    "workload": build_workload,
    "pilot_low": build_pilot_low,
    "pilot_high": build_pilot_high,
    "pilot_reversed": build_pilot_reversed,
    "fullscale": build_fullscale,
    "impulse": build_impulse,
    "clip": build_clip,
    "square": build_square,
    "twiddle_clip": build_twiddle_clip,
    "rotation_clip": build_rotation_clip,
    "single_clip": build_single_clip,
    "near_limit": build_near_limit,
    "flush_tag": build_flush_tag,
    "held_clip": build_held_clip,
    "limit_bits_1": lambda word_bits: build_limit_bits(0),
    "limit_bits_2": lambda word_bits: build_limit_bits(1),
    "limit_bits_3": lambda word_bits: build_limit_bits(2),
    "limit_bits_4": lambda word_bits: build_limit_bits(3),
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
    statuses = []
    first_run = None
    for first_frame in range(FIRST_CANDIDATE, FIRST_CANDIDATE + CANDIDATES):
        stats = new_stats()
        clips = []
        output, estimates = run_slice(case.band_a, case.band_b, first_frame, case.block_count, case.settings,
                                      case.rows, word_bits=word_bits, stats=stats, clips=clips)
        expected.extend(output)
        statuses.append(record_clip(clips))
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

    # clip.hex holds one status, so every candidate must agree. Where the sample count follows the
    # alignment, the file holds the first candidate's, which a start with idle lanes pairs.
    status = statuses[0]
    if not case.clip_by_candidate and any(other != status for other in statuses):
        raise SystemExit(f"case {case.name}: saturation status differs between candidates: {statuses}")
    write_lines(folder / "clip.hex", status.lines(), 32)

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
          f"saturations {sum(stats.values())} ({units}); final PHASE {phase} SLOPE {slope}; "
          f"clip bits {status.spectrum_clip}{status.output_clip} CLIP_COUNT {status.clip_count:08x}")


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
