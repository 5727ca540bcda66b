"""Write the vectors of the FFT unit bench, with expected values from the reference model."""

import argparse
import math
import pathlib
import random
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY))

from model.fde_model import (BLOCK, CANONICAL_COS, CANONICAL_SIN, fft_forward, fft_inverse,  # noqa: E402
                             new_stats, twiddle_word)

SEGMENT_LIMIT = 8

# Idle cycles ahead of each block, in turn: back to back, the shortest gaps, a long one
GAPS = (0, 1, 100, 0, 2, 3, 0, 17, 1, 255, 0, 5, 1000, 0, 1, 64)


class Stream:
    """Blocks in the order the bench sends them, cut into segments by core resets."""

    def __init__(self):
        self.segments = [[]]
        self.partial = []

    def add(self, samples, flush=False, gap=None):
        assert len(samples) == BLOCK
        segment = self.segments[-1]
        if gap is None:
            gap = GAPS[sum(len(s) for s in self.segments) % len(GAPS)]
        segment.append((samples, flush, gap))

    def reset_inside_block(self, samples, count):
        """Send the first count samples of a block, then reset the core."""
        self.partial.append((len(self.segments) - 1, samples[:count]))
        self.segments.append([])


def full_scale(word_bits):
    return (1 << (word_bits - 1)) - 1, -(1 << (word_bits - 1))


def clip(value, word_bits):
    high, low = full_scale(word_bits)
    return max(low, min(high, value))


def tone(k, amplitude, word_bits):
    return [(clip(round(amplitude * math.cos(2 * math.pi * k * n / BLOCK)), word_bits),
             clip(round(amplitude * math.sin(2 * math.pi * k * n / BLOCK)), word_bits))
            for n in range(BLOCK)]


def impulse(position, value):
    block = [(0, 0)] * BLOCK
    block[position] = value
    return block


def uniform(rng, limit):
    return [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(BLOCK)]


def extremes(rng, word_bits):
    high, low = full_scale(word_bits)
    return [(rng.choice((high, low)), rng.choice((high, low))) for _ in range(BLOCK)]


def natural_blocks(word_bits, rng):
    """Blocks in natural order for the forward FFT."""
    high, low = full_scale(word_bits)
    blocks = []
    for position in (0, 1, 37, 128, 255):
        blocks.append(impulse(position, (high // 2, -(high // 3))))
    for k in (0, 1, 17, 64, 127, 128, 200, 255):
        blocks.append(tone(k, 0.45 * high, word_bits))
    for _ in range(3):
        blocks.append(uniform(rng, high))
    blocks.append([(high, low)] * BLOCK)
    blocks.append([(high if n % 2 else low, low if n % 2 else high) for n in range(BLOCK)])
    blocks.append(extremes(rng, word_bits))
    blocks.append(tone(3, high, word_bits))
    blocks.append(impulse(200, (low, low)))
    return blocks


def slot_blocks(word_bits, rng):
    """Blocks in slot order for the inverse FFT, which is unscaled and saturates readily."""
    high, low = full_scale(word_bits)
    blocks = []
    for slot in (0, 1, 2, 77, 128, 255):
        blocks.append(impulse(slot, (high // 3, -(high // 4))))
    for _ in range(2):
        block = [(0, 0)] * BLOCK
        for slot in rng.sample(range(BLOCK), 3):
            block[slot] = (rng.randint(-high // 4, high // 4), rng.randint(-high // 4, high // 4))
        blocks.append(block)
    for _ in range(3):
        blocks.append(uniform(rng, high // 32))
    one_sided = uniform(rng, high // 24)
    blocks.append([value if slot % 2 == 0 or slot == 1 else (0, 0) for slot, value in enumerate(one_sided)])
    blocks.append(impulse(0, (high, low)))
    blocks.append(impulse(1, (low, high)))
    blocks.append(uniform(rng, high))
    blocks.append(extremes(rng, word_bits))
    return blocks


def forward_stream(word_bits, rng):
    stream = Stream()
    for block in natural_blocks(word_bits, rng):
        stream.add(block)
    stream.add([(0, 0)] * BLOCK, flush=True, gap=40)
    stream.reset_inside_block(uniform(rng, 100), 100)
    stream.add(uniform(rng, 1 << (word_bits - 2)), gap=3)
    stream.add(tone(9, 0.3 * full_scale(word_bits)[0], word_bits), gap=1)
    stream.add([(0, 0)] * BLOCK, flush=True, gap=100)
    stream.add([(0, 0)] * BLOCK, flush=True, gap=0)
    return stream


def inverse_stream(word_bits, rng):
    stream = Stream()
    for block in slot_blocks(word_bits, rng):
        stream.add(block)
    stream.add([(0, 0)] * BLOCK, flush=True, gap=30)
    stream.reset_inside_block(uniform(rng, 100), 200)
    stream.add(uniform(rng, full_scale(word_bits)[0] // 32), gap=0)
    stream.add(impulse(6, (5, -7)), gap=1)
    stream.add([(0, 0)] * BLOCK, flush=True, gap=100)
    stream.add([(0, 0)] * BLOCK, flush=True, gap=2)
    return stream


def chain_stream(word_bits, rng):
    stream = Stream()
    high = full_scale(word_bits)[0]
    for block in natural_blocks(word_bits, rng)[:10]:
        stream.add(block)
    for _ in range(3):
        stream.add(uniform(rng, high // 2))
    stream.add(extremes(rng, word_bits))
    stream.add([(0, 0)] * BLOCK, flush=True, gap=7)
    stream.add([(0, 0)] * BLOCK, flush=True, gap=1)
    return stream


def expected_outputs(blocks, unit, word_bits, pushed, stats):
    """Elements that leave the unit, in order, for the complete blocks of one segment and the
    first pushed elements of a block that a reset cut short."""
    result = []
    if unit == "chain":
        # The bench passes only complete forward spectra on, so the last block stays behind.
        blocks = blocks[:-1]
    for samples, flush, _ in blocks:
        if unit == "fft":
            out = fft_forward(samples, word_bits=word_bits, stats=stats)
        elif unit == "ifft":
            out = fft_inverse(samples, word_bits=word_bits, stats=stats)
        else:
            spectrum = fft_forward(samples, word_bits=word_bits, stats=stats)
            out = fft_inverse(spectrum, word_bits=word_bits, stats=stats)
        for position, (re, im) in enumerate(out):
            result.append((position == 0, flush, re, im))
    # A single path delay feedback FFT keeps the last 255 elements until the next block arrives.
    return result[:max(0, len(result) + pushed - (BLOCK - 1))]


def hex16(value):
    return value & 0xFFFF


def write_vectors(stream, unit, word_bits, directory):
    directory.mkdir(parents=True, exist_ok=True)
    high, low = full_scale(word_bits)
    stimulus = []
    expected = []
    segment_counts = []
    stats = new_stats()
    for index, segment in enumerate(stream.segments):
        reset_pending = index > 0
        for samples, flush, gap in segment:
            for position, (re, im) in enumerate(samples):
                assert low <= re <= high and low <= im <= high
                control = (reset_pending << 2) | ((position == 0) << 1) | flush
                stimulus.append((gap if position == 0 else 0, control, re, im))
                reset_pending = False
        pushed = 0
        for part_segment, samples in stream.partial:
            if part_segment == index:
                for position, (re, im) in enumerate(samples):
                    stimulus.append((0, (position == 0) << 1, re, im))
                pushed = len(samples)
        outputs = expected_outputs(segment, unit, word_bits, pushed, stats)
        for first, flush, re, im in outputs:
            if not (low <= re <= high and low <= im <= high):
                raise SystemExit(f"model value out of the {word_bits}-bit range: {re}, {im}")
            expected.append((first, flush, re, im))
        segment_counts.append(len(outputs))
    assert len(segment_counts) <= SEGMENT_LIMIT

    with open(directory / "stimulus.hex", "w") as file:
        for gap, control, re, im in stimulus:
            file.write(f"{gap:04x}{control:02x}00{hex16(im):04x}{hex16(re):04x}\n")
    with open(directory / "expect.hex", "w") as file:
        for first, flush, re, im in expected:
            file.write(f"{(first << 1) | flush:02x}{hex16(im):04x}{hex16(re):04x}\n")
    with open(directory / "counts.hex", "w") as file:
        for value in [len(stimulus), word_bits, len(segment_counts)] + segment_counts:
            file.write(f"{value:08x}\n")
    with open(directory / "twiddle.hex", "w") as file:
        for i in range(64):
            file.write(f"{twiddle_word(CANONICAL_COS[i], CANONICAL_SIN[i]):07x}\n")
    return len(stimulus), len(expected), stats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", choices=("fft", "ifft", "chain"), required=True)
    parser.add_argument("--word-bits", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed * 100 + arguments.word_bits)
    builder = {"fft": forward_stream, "ifft": inverse_stream, "chain": chain_stream}[arguments.unit]
    stream = builder(arguments.word_bits, rng)
    inputs, outputs, stats = write_vectors(stream, arguments.unit, arguments.word_bits, arguments.out)
    saturations = ", ".join(f"{unit} {count}" for unit, count in sorted(stats.items())) or "none"
    print(f"{arguments.unit} W={arguments.word_bits}: {inputs} input elements, {outputs} expected outputs, "
          f"saturations: {saturations}")


if __name__ == "__main__":
    main()
