"""Overlap-save framing against linear convolution: bulk delay, kernel width and delay clamp."""

import numpy as np
import pytest

from model.fde_model import BLOCK, KEPT, OVERLAP, Settings, process_block, record_samples
from model.float_reference import float_block, theta_estimate
from model.scenario import BULK_DELAY, kernel_response, make_rows

PILOTS = (64, 96)
ALLOWED_HALF_WIDTH = {4096: 16, 1024: 28}

# Largest float framing error against linear convolution, relative to the output rms
FRAMING_ERROR = 1e-9

# Bit-exact model against linear convolution of the same kernels: worst kept position's rms error
# over the blocks, relative to the output rms, in dB
MODEL_ERROR = -18.0
MODEL_BLOCKS = 24


def make_kernel(half_width, seed, centre=BULK_DELAY, edge=0.3):
    """Real kernel with taps of size edge at both ends of centre +/- half_width and small ones between."""
    rng = np.random.default_rng(seed)
    kernel = np.zeros(BLOCK)
    kernel[centre - half_width:centre + half_width + 1] = rng.uniform(-0.02, 0.02, 2 * half_width + 1)
    kernel[centre] = 1.2 - 2 * edge
    kernel[centre - half_width] = edge
    kernel[centre + half_width] = -edge
    return kernel


def band_signals(length, seed, amplitude=160):
    rng = np.random.default_rng(seed)
    return rng.integers(-amplitude, amplitude, length), rng.integers(-amplitude, amplitude, length)


def clamp_estimate(slope):
    """(PHASE, SLOPE) whose rotation is exp(j 2 pi k SLOPE / 65536): a pure delay."""
    return ((PILOTS[0] + PILOTS[1]) * slope >> 1) & 0xFFFF, slope


def linear_output(a, b, low_kernel, high_kernel, slope, blocks):
    """Kept outputs of a linear convolution, the high band advanced by SLOPE/256 samples."""
    shift = slope // 256
    assert shift * 256 == slope
    low = np.convolve(a, low_kernel)
    high = np.convolve(b, high_kernel)
    samples = []
    for n in range(blocks):
        for p in range(OVERLAP, BLOCK):
            r = KEPT * n + p
            samples.append(low[r] + high[r + shift])
    return np.array(samples)


def float_output(a, b, low_kernel, high_kernel, slope, blocks):
    phase, slope = clamp_estimate(slope)
    theta = theta_estimate(phase, slope, *PILOTS)
    x = a + 1j * b
    return np.concatenate([float_block(x[KEPT * n:KEPT * n + BLOCK], kernel_response(low_kernel),
                                       kernel_response(high_kernel), theta) for n in range(blocks)])


def framing_error(half_width, slope, centre=BULK_DELAY, blocks=6):
    a, b = band_signals(KEPT * blocks + BLOCK + 64, 40 + half_width)
    low_kernel = make_kernel(half_width, 1, centre)
    high_kernel = make_kernel(half_width, 2, centre)
    reference = linear_output(a, b, low_kernel, high_kernel, slope, blocks)
    error = float_output(a, b, low_kernel, high_kernel, slope, blocks) - reference
    return np.max(np.abs(error)) / np.sqrt(np.mean(reference ** 2))


def model_error(half_width, slope, edge, word_bits=12):
    """Per kept position: mean and rms error of the bit-exact model over the blocks."""
    blocks = MODEL_BLOCKS
    a, b = band_signals(KEPT * blocks + BLOCK + 64, 7, 250)
    low_kernel = make_kernel(half_width, 3, edge=edge)
    high_kernel = make_kernel(half_width, 4, edge=edge)
    low_response = kernel_response(low_kernel)
    high_response = kernel_response(high_kernel)
    assert max(np.max(np.abs(low_response.real)), np.max(np.abs(low_response.imag)),
               np.max(np.abs(high_response.real)), np.max(np.abs(high_response.imag))) < 1.99
    rows = make_rows(low_response, high_response, np.ones(129), np.ones(129))

    x = record_samples(list(a), list(b), 0, KEPT * (blocks - 1) + BLOCK, word_bits)
    output = []
    for n in range(blocks):
        result = process_block(x[KEPT * n:KEPT * n + BLOCK], rows, clamp_estimate(slope), Settings(),
                               word_bits=word_bits)
        output.extend(result.samples)
    reference = 2 * linear_output(a, b, low_kernel, high_kernel, slope, blocks)
    error = (np.array(output) - reference).reshape(blocks, KEPT)
    scale = np.sqrt(np.mean(reference ** 2))
    return error.mean(axis=0) / scale, np.sqrt(np.mean(error ** 2, axis=0)) / scale


def worst_position_db(half_width, slope, edge):
    _, rms = model_error(half_width, slope, edge)
    return 20 * np.log10(np.max(rms))


@pytest.mark.parametrize("delay_limit", sorted(ALLOWED_HALF_WIDTH))
@pytest.mark.parametrize("sign", [1, 0, -1])
def test_framing_is_linear_convolution_at_clamp(delay_limit, sign):
    assert framing_error(ALLOWED_HALF_WIDTH[delay_limit], sign * delay_limit) < FRAMING_ERROR


@pytest.mark.parametrize("sign", [1, -1])
def test_wide_kernel_wraps(sign):
    # Expected failure: one tap beyond the allowed half-width lands outside the discarded samples
    assert framing_error(ALLOWED_HALF_WIDTH[4096] + 1, sign * 4096) > 100 * FRAMING_ERROR
    assert framing_error(ALLOWED_HALF_WIDTH[4096] + 4, sign * 4096) > 0.05


@pytest.mark.parametrize("sign", [1, -1])
def test_delay_past_clamp_wraps(sign):
    assert framing_error(ALLOWED_HALF_WIDTH[4096], sign * (4096 + 256)) > 0.05


def test_missing_bulk_delay_wraps():
    # A causal kernel from delay 0 is fine until the rotation advances the high band
    assert framing_error(16, 0, centre=16) < FRAMING_ERROR
    assert framing_error(16, 4096, centre=16) > 0.05
    assert framing_error(4, 1024, centre=4) > 0.05


@pytest.mark.parametrize("sign", [1, -1])
def test_model_matches_linear_convolution_at_clamp(sign):
    assert worst_position_db(ALLOWED_HALF_WIDTH[4096], sign * 4096, 0.03) <= MODEL_ERROR


@pytest.mark.parametrize("sign", [1, -1])
def test_model_wide_kernel_fails_bound(sign):
    # Expected failure: a kernel half-width of 20 at the clamp wraps and misses the bound
    assert worst_position_db(20, sign * 4096, 0.3) > MODEL_ERROR + 6


def test_rounding_bias_follows_kernel():
    # The FFT's round-half-up leaves a bias in every bin, which the IFFT turns into a copy of the
    # kernel near the block start. With the kernel's last tap at delay 64, it reaches output 64.
    mean, _ = model_error(ALLOWED_HALF_WIDTH[4096], -4096, 0.3)
    assert abs(mean[0]) > 0.1
    assert np.max(np.abs(mean[16:])) < 0.06
    mean, _ = model_error(ALLOWED_HALF_WIDTH[4096], -4096, 0.03)
    assert abs(mean[0]) < 0.05
