"""Forward and inverse FFT of the model against numpy."""

import numpy as np
import pytest

from model.fde_model import (BLOCK, CANONICAL_COS, CANONICAL_SIN, bitrev8, fft_forward, fft_inverse,
                             new_stats, twiddle_tables, twiddle_word)

# Per component, in LSB of the W-bit word
FORWARD_MAX_ERROR = 3.0
FORWARD_RMS_ERROR = 1.2
INVERSE_MAX_ERROR = 16.0
INVERSE_RMS_ERROR = 4.0


def to_pairs(values):
    return [(int(round(v.real)), int(round(v.imag))) for v in values]


def forward_error(block, word_bits):
    spectrum = fft_forward(to_pairs(block), word_bits=word_bits)
    reference = np.fft.fft(block) / BLOCK
    got = np.array([complex(*spectrum[p]) for p in range(BLOCK)])
    return got - np.array([reference[bitrev8(p)] for p in range(BLOCK)])


def inverse_error(slots, word_bits):
    output = fft_inverse(to_pairs(slots), word_bits=word_bits)
    natural = np.zeros(BLOCK, complex)
    for slot in range(BLOCK):
        natural[bitrev8(slot)] = slots[slot]
    reference = np.fft.ifft(natural) * BLOCK
    assert np.max(np.abs(reference.real)) < 2 ** (word_bits - 1) * 0.9
    assert np.max(np.abs(reference.imag)) < 2 ** (word_bits - 1) * 0.9
    return np.array([complex(*u) for u in output]) - reference


def component_errors(errors):
    parts = np.concatenate([errors.real, errors.imag])
    return np.max(np.abs(parts)), np.sqrt(np.mean(parts ** 2))


def test_twiddle_table():
    cos_table, sin_table = twiddle_tables()
    assert cos_table[0] == 8192 and sin_table[0] == 0
    assert cos_table[32] == 5793 and sin_table[32] == 5793
    assert cos_table[63] == 201 and sin_table[63] == 8190
    assert twiddle_word(cos_table[0], sin_table[0]) == 8192 << 14
    assert all(0 <= twiddle_word(c, s) < 1 << 28 for c, s in zip(cos_table, sin_table))


@pytest.mark.parametrize("word_bits", [11, 12, 14])
def test_forward_random(word_bits):
    rng = np.random.default_rng(11)
    half = 2 ** (word_bits - 2)
    errors = [forward_error(rng.integers(-half, half, BLOCK) + 1j * rng.integers(-half, half, BLOCK), word_bits)
              for _ in range(20)]
    largest, rms = component_errors(np.concatenate(errors))
    assert largest <= FORWARD_MAX_ERROR
    assert rms <= FORWARD_RMS_ERROR


@pytest.mark.parametrize("position", [0, 1, 77, 128, 255])
def test_forward_impulse(position):
    block = np.zeros(BLOCK, complex)
    block[position] = 1024 - 512j
    largest, _ = component_errors(forward_error(block, 12))
    assert largest <= FORWARD_MAX_ERROR


@pytest.mark.parametrize("k", [0, 1, 17, 64, 127, 128, 200, 255])
def test_forward_tone(k):
    n = np.arange(BLOCK)
    block = np.round(1000 * np.exp(2j * np.pi * k * n / BLOCK))
    errors = forward_error(block, 12)
    largest, _ = component_errors(errors)
    assert largest <= FORWARD_MAX_ERROR

    # The tone lands in stream position bitrev8(k)
    spectrum = fft_forward(to_pairs(block))
    magnitudes = [abs(complex(*v)) for v in spectrum]
    assert int(np.argmax(magnitudes)) == bitrev8(k)


def test_forward_nyquist_and_dc():
    n = np.arange(BLOCK)
    block = 1023.0 * (-1.0) ** n + 1j * np.full(BLOCK, -1024.0)
    spectrum = fft_forward(to_pairs(block))
    assert spectrum[bitrev8(128)] == (1023, 0)
    assert spectrum[0] == (0, -1024)
    assert all(value == (0, 0) for p, value in enumerate(spectrum) if p not in (0, 1))


def test_forward_loaded_table_reaches_first_twiddle_only():
    rng = np.random.default_rng(3)
    block = to_pairs(rng.integers(-900, 900, BLOCK) + 1j * rng.integers(-900, 900, BLOCK))
    zero_table = [0] * 64
    canonical = fft_forward(block)
    with_zero = fft_forward(block, zero_table, zero_table)
    assert canonical != with_zero
    assert fft_forward(block, list(CANONICAL_COS), list(CANONICAL_SIN)) == canonical


@pytest.mark.parametrize("word_bits", [11, 12, 14])
def test_inverse_random(word_bits):
    rng = np.random.default_rng(12)
    amplitude = 2 ** (word_bits - 8)
    errors = []
    for _ in range(20):
        slots = rng.integers(-amplitude, amplitude, BLOCK) + 1j * rng.integers(-amplitude, amplitude, BLOCK)
        errors.append(inverse_error(slots, word_bits))
    largest, rms = component_errors(np.concatenate(errors))
    assert largest <= INVERSE_MAX_ERROR
    assert rms <= INVERSE_RMS_ERROR


@pytest.mark.parametrize("k", [0, 1, 5, 64, 127, 128, 129, 255])
def test_inverse_single_bin(k):
    slots = np.zeros(BLOCK, complex)
    slots[bitrev8(k)] = 7 - 3j
    largest, _ = component_errors(inverse_error(slots, 12))
    assert largest <= INVERSE_MAX_ERROR

    output = fft_inverse(to_pairs(slots))
    if k == 0:
        assert all(u == (7, -3) for u in output)


def test_inverse_flat_spectrum_is_impulse():
    slots = np.full(BLOCK, 6 + 0j)
    output = fft_inverse(to_pairs(slots))
    assert output[0] == (6 * BLOCK, 0)
    assert all(abs(re) <= INVERSE_MAX_ERROR and abs(im) <= INVERSE_MAX_ERROR for re, im in output[1:])


def test_round_trip_returns_block():
    rng = np.random.default_rng(5)
    block = rng.integers(-1000, 1000, BLOCK) + 1j * rng.integers(-1000, 1000, BLOCK)
    spectrum = fft_forward(to_pairs(block))
    output = np.array([complex(*u) for u in fft_inverse(spectrum)])
    error = output - block

    # The round-half-up bias of every bin adds up near position 0, which overlap-save discards
    assert np.sqrt(np.mean(np.abs(error[64:]) ** 2)) < 11
    assert np.abs(error[0]) > 100


def test_inverse_saturates_and_counts():
    stats = new_stats()
    output = fft_inverse([(2047, 0)] * BLOCK, stats=stats)
    assert output[0] == (2047, 0)
    assert stats["ifft"] > 0
