"""Band signals and calibration rows for model tests and bench vectors."""

import math
import random

import numpy as np

from .fde_model import BLOCK, CalibrationRow

BULK_DELAY = 32


# Band responses

def raised_cosine_step(kappa, start, stop):
    """0 below start, 1 above stop, raised-cosine in between (kappa in bins)."""
    position = np.clip((np.asarray(kappa, float) - start) / (stop - start), 0.0, 1.0)
    return 0.5 - 0.5 * np.cos(np.pi * position)


def fir_response(taps, kappa):
    omega = 2 * np.pi * np.asarray(kappa, float) / BLOCK
    return sum(tap * np.exp(-1j * omega * n) for n, tap in enumerate(taps))


# Tone sums

class ToneSet:
    """Sum of real sinusoids; frequencies in bins of the 256-point block."""

    def __init__(self, frequencies=(), amplitudes=(), phases=()):
        self.frequencies = np.asarray(frequencies, float)
        self.amplitudes = np.asarray(amplitudes, float)
        self.phases = np.asarray(phases, float)

    def __add__(self, other):
        return ToneSet(np.concatenate([self.frequencies, other.frequencies]),
                       np.concatenate([self.amplitudes, other.amplitudes]),
                       np.concatenate([self.phases, other.phases]))

    def render(self, length, response=None, delay=0.0, phase_turns=0.0):
        """Samples 0..length-1, with a complex response per tone, a delay (scalar or per sample)
        and a phase lag of the analytic signal."""
        t = np.arange(length, dtype=float) - np.broadcast_to(np.asarray(delay, float), (length,))
        gain = np.ones(len(self.frequencies), complex) if response is None else response(self.frequencies)
        amplitude = self.amplitudes * np.abs(gain)
        offset = self.phases + np.angle(gain) - 2 * np.pi * phase_turns
        result = np.zeros(length)
        for start in range(0, len(self.frequencies), 64):
            part = slice(start, start + 64)
            omega = 2 * np.pi * self.frequencies[part] / BLOCK
            result += np.sum(amplitude[part, None] * np.cos(omega[:, None] * t[None, :] + offset[part, None]),
                             axis=0)
        return result


def random_tones(seed, count, low, high, rms, keep_out=()):
    """count sinusoids at random frequencies in [low, high] bins, total rms as given,
    none within the (centre, half-width) keep-out ranges."""
    generator = random.Random(seed)
    frequencies = []
    while len(frequencies) < count:
        kappa = generator.uniform(low, high)
        if all(abs(kappa - centre) > width for centre, width in keep_out):
            frequencies.append(kappa)
    weights = [generator.uniform(0.3, 1.0) for _ in range(count)]
    norm = math.sqrt(sum(w * w for w in weights) / 2)
    amplitudes = [rms * w / norm for w in weights]
    phases = [generator.uniform(0, 2 * math.pi) for _ in range(count)]
    return ToneSet(frequencies, amplitudes, phases)


def quantize_band(values):
    return [int(v) for v in np.clip(np.round(values), -512, 511)]


# Calibration rows

def delay_response(delay, kappa=None):
    kappa = np.arange(129) if kappa is None else np.asarray(kappa, float)
    return np.exp(-2j * np.pi * kappa * delay / BLOCK)


def kernel_response(kernel):
    """One-sided DFT (bins 0..128) of a real kernel indexed from sample 0."""
    return np.fft.fft(np.asarray(kernel, float), BLOCK)[:129]


def quantize_gain(value, scale, low, high):
    return int(min(high, max(low, round(value * scale))))


def make_rows(low_response, high_response, low_weight, high_weight):
    """Rows 0..128 from complex responses (1.0 = unity) and weights (1.0 = unity)."""
    rows = []
    for k in range(129):
        rows.append(CalibrationRow(
            quantize_gain(low_response[k].real, 1024, -2048, 2047),
            quantize_gain(low_response[k].imag, 1024, -2048, 2047),
            quantize_gain(high_response[k].real, 1024, -2048, 2047),
            quantize_gain(high_response[k].imag, 1024, -2048, 2047),
            quantize_gain(low_weight[k], 128, 0, 255),
            quantize_gain(high_weight[k], 128, 0, 255)))
    return rows


def crossover_weights(start, stop):
    """Integer-complementary weights: WL falls from 1.0 at start to 0 at stop, WH = 1.0 - WL."""
    kappa = np.arange(129)
    low = np.round(128 * (1 - raised_cosine_step(kappa, start, stop))).astype(int)
    return low / 128, (128 - low) / 128
