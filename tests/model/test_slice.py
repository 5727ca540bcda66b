"""Separator, blender, tracker, output stage and the whole slice against floating point."""

import cmath
import dataclasses
import math

import numpy as np
import pytest

from model.fde_model import (BLOCK, KEPT, CalibrationRow, IDENTITY_ROW, Settings, SlotBands, bitrev8,
                             blend, config_writes, fft_forward, new_stats, output_stage,
                             process_block, record_samples, rotation_angle, run_slice, separate, slot_bin,
                             tracker_update)
from model.float_reference import float_stitch, snr_db
from model.make_cases import build_workload, tracked_thetas, true_thetas

# End-to-end SNR against the floating-point stitch, in dB. Twelve-bit words with a halving in
# every FFT stage leave about 27 dB on this wideband workload; each extra bit adds about 6 dB.
SNR_TRACKED = {12: 24.0, 14: 35.0, 20: 55.0}
SNR_TRUE = {12: 24.0, 20: 44.0}


def test_slot_order():
    bins = [slot_bin(s) for s in range(BLOCK)]
    assert bins[0] == 0 and bins[1] == 128 and bins[2] == 64 and bins[254] == 127
    assert sorted(k for k in bins if k is not None) == list(range(129))
    assert all(bins[s] is None for s in range(3, BLOCK, 2))


def test_separator_formulas():
    rng = np.random.default_rng(8)
    block = [(int(a), int(b)) for a, b in rng.integers(-1000, 1000, (BLOCK, 2))]
    spectrum = fft_forward(block)
    natural = [complex(*spectrum[bitrev8(k)]) for k in range(BLOCK)]
    for slot, bands in enumerate(separate(spectrum)):
        k = slot_bin(slot)
        if k is None:
            assert bands == SlotBands(0, 0, (0, 0), (0, 0))
            continue
        assert bands.bin_valid == 1 and bands.k == k
        xk = natural[k]
        xm = natural[(BLOCK - k) % BLOCK]
        low = (xk + xm.conjugate()) / 2
        high = (xk - xm.conjugate()) / 2j
        assert abs(bands.low[0] - low.real) <= 0.5 and abs(bands.low[1] - low.imag) <= 0.5
        assert abs(bands.high[0] - high.real) <= 0.5 and abs(bands.high[1] - high.imag) <= 0.5


def test_separator_splits_bands():
    n = np.arange(BLOCK)
    a = np.round(400 * np.cos(2 * np.pi * 20 * n / BLOCK)).astype(int)
    b = np.round(300 * np.sin(2 * np.pi * 90 * n / BLOCK)).astype(int)
    bands = {s.k: s for s in separate(fft_forward(list(zip(a, b)))) if s.bin_valid}
    assert abs(complex(*bands[20].low) - 200) <= 2 and abs(complex(*bands[20].high)) <= 2
    assert abs(complex(*bands[90].high) + 150j) <= 2 and abs(complex(*bands[90].low)) <= 2


def test_calibration_row_packing():
    row = CalibrationRow(-2048, 2047, -1, 1024, 255, 0)
    word = row.pack()
    assert word == 0x00FF_400F_FF7F_F800
    assert CalibrationRow.unpack(word) == row


@pytest.mark.parametrize("k", [0, 1, 64, 127, 128])
def test_blend_against_float(k):
    rng = np.random.default_rng(k)
    for _ in range(200):
        low = tuple(int(v) for v in rng.integers(-250, 250, 2))
        high = tuple(int(v) for v in rng.integers(-250, 250, 2))
        gains = (int(v) for v in rng.integers(-900, 900, 4))
        weights = (int(v) for v in rng.integers(0, 129, 2))
        row = CalibrationRow(*gains, *weights)
        phase = int(rng.integers(0, 65536))
        slope = int(rng.integers(-4096, 4097))
        result = blend(SlotBands(1, k, low, high), row, phase, slope, 64, 96)

        theta = 2 * math.pi * (phase + (2 * k - 160) * slope / 2) / 65536
        low_cal = complex(*low) * complex(row.cl_re, row.cl_im) / 1024
        high_cal = complex(*high) * complex(row.ch_re, row.ch_im) / 1024
        y = low_cal * row.wl / 128 + high_cal * row.wh / 128 * cmath.exp(1j * theta)
        y *= 2 if 1 <= k <= 127 else 1
        assert abs(complex(*result.low_cal) - low_cal) <= 0.71
        assert abs(complex(*result.high_cal) - high_cal) <= 0.71
        assert abs(complex(*result.out) - y) <= 10


def test_blend_empty_slot_and_saturation():
    assert blend(SlotBands(0, 0, (0, 0), (0, 0)), None, 0, 0, 64, 96).out == (0, 0)
    stats = new_stats()
    big = CalibrationRow(2047, 0, 2047, 0, 255, 255)
    result = blend(SlotBands(1, 10, (2000, -2000), (2000, -2000)), big, 0, 0, 64, 96, stats=stats)
    assert result.out == (2047, -2048)
    assert stats["blender"] > 0


def test_rotation_referenced_to_pilot_midpoint():
    assert rotation_angle(80, 1234, 3000, 64, 96) == 1234
    assert rotation_angle(81, 1234, 3000, 64, 96) == 1234 + 3000
    assert rotation_angle(2, 0, -4096, 1, 3) == 0
    assert rotation_angle(0, 0, 1, 1, 2) == (-3 >> 1) & 0xFFFF


def pilot_taps(angle_turns, magnitude=500):
    value = magnitude * cmath.exp(2j * math.pi * angle_turns)
    return (int(round(value.real)), int(round(value.imag))), (magnitude, 0)


def test_tracker_fit():
    settings = Settings(gain_shift=0)
    phase, slope = tracker_update((0, 0), pilot_taps(0.10), pilot_taps(0.15), settings)
    assert abs(phase - 0.125 * 65536) <= 8
    assert abs(slope - 0.05 * 65536 / 32) <= 2

    # Wrapped difference: pilots at +170 and -170 degrees are 20 degrees apart
    phase, slope = tracker_update((0, 0), pilot_taps(170 / 360), pilot_taps(-170 / 360), settings)
    assert abs(((phase - 32768 + 32768) % 65536) - 32768) <= 8
    assert abs(slope - (20 / 360) * 65536 / 32) <= 2


def test_tracker_loop_gain():
    settings = Settings(gain_shift=3)
    estimate = (0, 0)
    for _ in range(100):
        estimate = tracker_update(estimate, pilot_taps(0.30), pilot_taps(0.32), settings)
    assert abs(estimate[0] - 0.31 * 65536) <= 16
    assert abs(estimate[1] - 0.02 * 65536 / 32) <= 10
    first = tracker_update((0, 0), pilot_taps(0.30), pilot_taps(0.32), settings)
    assert abs(first[0] - 0.31 * 65536 / 8) <= 8


@pytest.mark.parametrize("sign", [1, -1])
def test_tracker_clamps_both_signs(sign):
    settings = Settings(pilot1=1, pilot2=3, span_inv=32768, gain_shift=1, delay_limit=4096)
    estimate = (0, 0)
    history = []
    for _ in range(6):
        estimate = tracker_update(estimate, pilot_taps(0.0), pilot_taps(sign * 0.18), settings)
        history.append(estimate[1])
    assert 2000 < sign * history[0] < 4096
    assert history[-1] == sign * 4096
    assert all(abs(s) <= 4096 for s in history)


def test_output_stage_word_lengths():
    samples = [(v, 0) for v in range(-64, 192)]
    assert output_stage(samples, 12) == list(range(0, 192))
    assert output_stage(samples, 11) == [2 * v for v in range(0, 192)]
    assert output_stage(samples, 14) == [(v + 2) >> 2 for v in range(0, 192)]
    stats = new_stats()
    assert output_stage([(8191, 0)] * BLOCK, 14, stats)[0] == 2047
    assert stats["output"] == KEPT


def test_config_write_order():
    rows = [CalibrationRow(k, -k, 2 * k, 0, 128, 0) for k in range(129)]
    writes = config_writes(Settings(pilot1=5, pilot2=9, span_inv=16384, gain_shift=2, delay_limit=100), rows)
    assert writes[:4] == [(0x002, 0x0905), (0x003, 16384), (0x004, 2), (0x005, 100)]
    assert [a for a, _ in writes[4:132]] == list(range(0x100, 0x180))
    assert writes[4] == (0x100, 8192 << 14)
    assert [a for a, _ in writes[132:]] == list(range(0x200, 0x200 + 2 * 129))
    assert writes[132 + 2 * 7] == (0x200 + 14, rows[7].pack() & 0xFFFFFFFF)
    assert writes[132 + 2 * 7 + 1] == (0x200 + 15, rows[7].pack() >> 32)


@pytest.fixture(scope="module")
def workload():
    return build_workload(12)


def test_estimate_timing(workload):
    case = workload
    output, estimates = run_slice(case.band_a, case.band_b, 5, 3, case.settings, case.rows)
    x = record_samples(case.band_a, case.band_b, 5, KEPT * 2 + BLOCK)
    first = process_block(x[:BLOCK], case.rows, (0, 0), case.settings)
    second = process_block(x[KEPT:KEPT + BLOCK], case.rows, estimates[0], case.settings)
    third = process_block(x[2 * KEPT:2 * KEPT + BLOCK], case.rows, estimates[1], case.settings)
    assert output == first.samples + second.samples + third.samples
    assert estimates[0] == tracker_update((0, 0), *first.pilots, case.settings)
    assert estimates[1] == tracker_update(estimates[0], *second.pilots, case.settings)

    # The block's own estimate would rotate it differently
    assert process_block(x[KEPT:KEPT + BLOCK], case.rows, estimates[1], case.settings).samples != second.samples


@pytest.mark.parametrize("word_bits", sorted(SNR_TRACKED))
def test_slice_against_stitch_with_tracked_rotation(word_bits):
    case = build_workload(word_bits)
    blocks = 8
    output, estimates = run_slice(case.band_a, case.band_b, 4, blocks, case.settings, case.rows,
                                  word_bits=word_bits)
    reference = float_stitch(case.band_a, case.band_b, 4, blocks, case.rows,
                             tracked_thetas(case, estimates[:blocks]), word_bits)
    assert snr_db(output, reference) >= SNR_TRACKED[word_bits]


@pytest.mark.parametrize("word_bits", sorted(SNR_TRUE))
def test_slice_against_stitch_with_true_rotation(word_bits):
    case = build_workload(word_bits)
    case.settings = dataclasses.replace(case.settings, gain_shift=1)
    blocks = 16
    output, estimates = run_slice(case.band_a, case.band_b, 4, blocks, case.settings, case.rows,
                                  word_bits=word_bits)
    reference = float_stitch(case.band_a, case.band_b, 4, blocks, case.rows, true_thetas(case, 4), word_bits)
    settled = KEPT * blocks // 2
    assert snr_db(output[settled:], reference[settled:]) >= SNR_TRUE[word_bits]

    # The tracker settles on the true phase at the pilots' midpoint and on the true delay
    truth_phase = (case.phase_turns + 80 * case.delay[0] / BLOCK) * 65536
    for phase, slope in estimates[-4:]:
        assert abs((phase - truth_phase + 32768) % 65536 - 32768) <= 200
        assert abs(slope - 256 * case.delay[0]) <= 12


def test_identity_slice_returns_sum_of_bands():
    rng = np.random.default_rng(4)
    length = KEPT * 5 + BLOCK + 64
    n = np.arange(length)
    pilots = np.round(80 * np.cos(2 * np.pi * 64 * n / BLOCK) + 80 * np.cos(2 * np.pi * 96 * n / BLOCK + 1))
    band_a = [int(v) for v in pilots + rng.integers(-150, 150, length)]
    band_b = [int(v) for v in pilots + rng.integers(-150, 150, length)]
    rows = [IDENTITY_ROW] * 129
    output, _ = run_slice(band_a, band_b, 0, 6, Settings(), rows)
    expected = [2 * (band_a[s] + band_b[s]) for s in range(64, 64 + KEPT * 6)]
    error = np.array(output) - np.array(expected)
    assert snr_db(output, expected) >= 20
    assert abs(np.mean(error)) < 2
