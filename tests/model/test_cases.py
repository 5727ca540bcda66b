"""Bench vectors in tests/cases: format, intent, and agreement with the generator."""

import pathlib

import numpy as np
import pytest

from model.fde_model import bitrev8
from model.float_reference import snr_db
from model.make_cases import BUILDERS, MARGIN_FRAMES, REPOSITORY, generate, package_word_bits

CASES = REPOSITORY / "tests" / "cases"
DIGITS = {"meta.hex": 8, "config.hex": 11, "band_a.hex": 3, "band_b.hex": 3, "expect.hex": 3, "estimate.hex": 8,
          "clip.hex": 8}


def read_hex(path, digits):
    lines = pathlib.Path(path).read_text().splitlines()
    assert all(len(line) == digits for line in lines), path
    return [int(line, 16) for line in lines]


def to_signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


@pytest.mark.parametrize("name", sorted(BUILDERS))
def test_case_matches_generator(name, tmp_path):
    word_bits = package_word_bits()
    generate(BUILDERS[name](word_bits), tmp_path / name, word_bits)
    for file in DIGITS:
        committed = CASES / name / file
        assert committed.is_file(), f"{committed} is missing; run model/make_cases.py"
        assert committed.read_bytes() == (tmp_path / name / file).read_bytes(), f"{committed} is stale"


@pytest.mark.parametrize("name", sorted(BUILDERS))
def test_case_format(name):
    folder = CASES / name
    files = {file: read_hex(folder / file, digits) for file, digits in DIGITS.items()}
    frames, first, candidates, blocks, writes, samples, flags, spare = files["meta.hex"]
    assert spare == 0 and flags in (0, 1)
    assert samples == 192 * blocks
    assert len(files["band_a.hex"]) == len(files["band_b.hex"]) == 8 * frames
    assert len(files["config.hex"]) == writes
    assert len(files["expect.hex"]) == candidates * samples
    assert len(files["estimate.hex"]) == candidates
    spectrum_clip, output_clip, clip_count = files["clip.hex"]
    assert spectrum_clip in (0, 1) and output_clip in (0, 1)
    assert clip_count >> 16 <= blocks and clip_count & 0xFFFF <= samples
    assert output_clip or clip_count == 0
    assert 8 * frames >= 8 * (first + candidates - 1) + 192 * (blocks - 1) + 256 + 8 * MARGIN_FRAMES
    assert all(value < 1 << 10 for value in files["band_a.hex"] + files["band_b.hex"])
    assert all(value < 1 << 12 for value in files["expect.hex"])

    addresses = [word >> 32 for word in files["config.hex"]]
    assert addresses[:4] == [0x002, 0x003, 0x004, 0x005]
    assert addresses[4:] == list(range(0x100, 0x180)) + list(range(0x200, 0x302))
    assert all(word >> 44 == 0 for word in files["config.hex"])


def final_slopes(name):
    return [to_signed(word & 0xFFFF, 16) for word in read_hex(CASES / name / "estimate.hex", 8)]


def test_pilot_cases_reach_both_clamps():
    low = read_hex(CASES / "pilot_low" / "config.hex", 11)
    high = read_hex(CASES / "pilot_high" / "config.hex", 11)
    assert low[3] & 0xFFFF == 4096 and high[3] & 0xFFFF == 1024
    assert all(slope == -4096 for slope in final_slopes("pilot_low"))
    assert all(slope == 1024 for slope in final_slopes("pilot_high"))


def test_pilot_reversed_meets_second_pilot_first():
    # PILOT2's bin leaves the separator before PILOT1's, and the tracker follows the step to -4 samples
    config = read_hex(CASES / "pilot_reversed" / "config.hex", 11)
    pilot1 = config[0] & 0xFF
    pilot2 = config[0] >> 8 & 0xFF
    assert pilot1 < pilot2 and bitrev8(pilot2) < bitrev8(pilot1)
    # At W = 11 the settled estimate lies about 0.55 sample short of the step, so the window is wider
    # than the tracker's resolution would need at 12 bits.
    assert all(-4 * 256 - 192 < slope < -4 * 256 + 192 for slope in final_slopes("pilot_reversed"))


def test_fullscale_saturates():
    assert read_hex(CASES / "fullscale" / "meta.hex", 8)[6] & 1
    expected = [to_signed(v, 12) for v in read_hex(CASES / "fullscale" / "expect.hex", 3)]
    # Below 12 bits the output is the inverse FFT's word shifted up, so its largest value has zeros at the bottom.
    word_bits = package_word_bits()
    highest = ((1 << (word_bits - 1)) - 1) << max(0, 12 - word_bits)
    assert expected.count(highest) > 50 and expected.count(-2048) > 50


def test_impulse_case_is_delayed_sum_of_bands():
    # Identity calibration with the bulk delay and a rotation that stays near zero: each output
    # is twice the sum of the bands 32 samples earlier
    frames, first, candidates, blocks, _, samples, _, _ = read_hex(CASES / "impulse" / "meta.hex", 8)
    band_a = [to_signed(v, 10) for v in read_hex(CASES / "impulse" / "band_a.hex", 3)]
    band_b = [to_signed(v, 10) for v in read_hex(CASES / "impulse" / "band_b.hex", 3)]
    expected = [to_signed(v, 12) for v in read_hex(CASES / "impulse" / "expect.hex", 3)]
    for candidate in range(candidates):
        start = 8 * (first + candidate) + 64 - 32
        output = np.array(expected[candidate * samples:(candidate + 1) * samples])
        delayed = 2 * (np.array(band_a[start:start + samples]) + np.array(band_b[start:start + samples]))
        # rounding noise of the forward FFT, about 6 dB for each bit of word length
        assert snr_db(output, delayed) >= 24 - 6 * (12 - package_word_bits())
