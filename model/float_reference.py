"""Floating-point overlap-save stitch and helpers for comparing against the integer model."""

import numpy as np

from .fde_model import BLOCK, FRAME, KEPT, OVERLAP, DEFAULT_WORD_BITS


def row_response(rows):
    """Float CL, CH, WL, WH of rows 0..128."""
    cl = np.array([complex(r.cl_re, r.cl_im) for r in rows[:129]]) / 1024
    ch = np.array([complex(r.ch_re, r.ch_im) for r in rows[:129]]) / 1024
    wl = np.array([r.wl for r in rows[:129]]) / 128
    wh = np.array([r.wh for r in rows[:129]]) / 128
    return cl, ch, wl, wh


def theta_true(phase_turns, delay_samples):
    """Rotation in turns per bin that undoes a high band lagging by delay_samples, phase_turns."""
    k = np.arange(129)
    return phase_turns + k * delay_samples / BLOCK


def theta_estimate(phase, slope, pilot1, pilot2):
    """Rotation in turns per bin of a (PHASE, SLOPE) estimate, without CORDIC or rounding."""
    k = np.arange(129)
    return (phase + (2 * k - pilot1 - pilot2) * slope / 2) / 65536


def float_block(block, low_gain, high_gain, theta):
    """One overlap-save block in floating point; returns the 192 kept real outputs.

    low_gain and high_gain are the per-bin complex gains (calibration times weight) of bins 0..128,
    theta the high band rotation in turns.
    """
    spectrum = np.fft.fft(block) / BLOCK
    mirror = np.conj(np.roll(spectrum[::-1], 1))
    low = (spectrum + mirror)[:129] / 2
    high = (spectrum - mirror)[:129] / 2j
    y = low * low_gain + high * high_gain * np.exp(2j * np.pi * theta)
    one_sided = np.zeros(BLOCK, complex)
    one_sided[0] = y[0]
    one_sided[1:128] = 2 * y[1:128]
    one_sided[128] = y[128]
    return (np.fft.ifft(one_sided) * BLOCK).real[OVERLAP:]


def float_stitch(band_a, band_b, first_frame, block_count, rows, thetas, word_bits=DEFAULT_WORD_BITS):
    """Ideal stitch of a record, scaled like the 12-bit output. thetas gives each block's rotation."""
    cl, ch, wl, wh = row_response(rows)
    start = FRAME * first_frame
    length = KEPT * (block_count - 1) + BLOCK
    a = np.asarray(band_a[start:start + length], float)
    b = np.asarray(band_b[start:start + length], float)
    x = (a + 1j * b) * 2.0 ** (word_bits - 11)
    output = []
    for n in range(block_count):
        block = x[KEPT * n:KEPT * n + BLOCK]
        output.append(float_block(block, cl * wl, ch * wh, thetas[n]))
    return np.concatenate(output) * 2.0 ** (12 - word_bits)


def snr_db(measured, reference):
    measured = np.asarray(measured, float)
    reference = np.asarray(reference, float)
    noise = np.sum((measured - reference) ** 2)
    signal = np.sum(reference ** 2)
    if noise == 0:
        return float("inf")
    return 10 * np.log10(signal / noise)
