"""Row 0 and band levels of the limit_bits cases, and the search that chose them.

In these records only bin 0 has a calibration row, so every value that the limit compares look at is a
product of bin 0, the band sum Y0 of bin 0, or (in the inverse FFT and at the output) Y0 itself. The pilot
bins see nothing and measure the angle of a zero vector, so with a LOOP gain shift of 0 the rotation is
0 in block 0 and 18181 from block 1 on. Each band is a DC level that steps once per block, 64 samples into
it at F0 4, so bin 0 of a block depends only on the level before and after that step.

Running this file repeats the search, one block at a time: of all level pairs for the next block, it takes
the one whose values fall one LSB off the limit in the most (value, pattern) pairs not yet reached, with no
value at or past a limit, and steps towards the best pair of the next block when none is left in reach.
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model.fde_model import phasor, rnd  # noqa: E402

LOW = -1024
HIGH = 1023
PATTERNS = [HIGH - (1 << k) for k in range(10)] + [LOW + (1 << k) for k in range(10)]
VALUES = ("Lc.re", "Lc.im", "Lw.re", "Lw.im", "Hc.re", "Hc.im", "Hw.re", "Hw.im", "rot.re", "rot.im",
          "Y.re", "Y.im")
HELD_PHASE = 18181

# row 0 (CL.re, CL.im, CH.re, CH.im, WL, WH) and (band A, band B) level of each block
LIMIT_RECORDS = [
    ((2047, 2047, 2047, -178, 128, 128),
     [(0, -512), (-512, 170), (-511, -57), (-510, 18), (-508, -7), (-503, 2), (-494, -1), (-476, 0),
      (-439, -1), (-196, 0), (-275, -342), (380, -484), (329, -479), (-280, -353), (381, 510), (-512, 511),
      (-512, -171), (511, -4), (510, -5), (383, -504), (-148, -494), (39, -508), (-18, -509), (4, -511),
      (-2, -512), (0, -512), (436, -507), (435, -508), (457, -507), (460, -508), (465, -507), (466, -508),
      (467, -507)]),
    ((2045, 2045, 178, 2045, 128, 128),
     [(256, 256), (426, 426), (455, 455), (488, 488), (498, 498), (505, 505), (508, 508), (510, 510),
      (511, 511), (141, -512), (-512, -512), (-512, -511), (-512, -510), (-512, -508), (-512, -503),
      (-512, -494), (-512, -476), (-512, -439), (-512, -366), (372, -139), (371, -140), (465, -46),
      (480, -31), (499, -10), (504, -8), (509, -2), (510, -1), (511, 0)]),
    ((2047, 2047, 178, 2047, 128, 128),
     [(0, -512), (-512, -510), (-512, -508), (-512, -503), (-512, -494), (-512, -476), (-512, -439),
      (-512, -366), (-512, -220), (-170, 414), (-113, 373), (-47, 472), (-26, 482), (-12, 500), (-6, 505),
      (-3, 508), (0, 511), (-2, 509)]),
    ((2045, 2045, 2045, -178, 128, 128),
     [(-490, 256), (-476, 426), (-473, 455), (-470, 488), (-469, 498), (-470, 505), (-468, 508), (-469, 510),
      (-468, 511)]),
]


def block_dc(before, after):
    """Bin 0 of a block whose level steps from before to after at sample 64, through the halving FFT."""
    return (((before + after + 1) >> 1) + after + 1) >> 1


def bin0_values(a, b, row, theta):
    """Values of bin 0 in VALUES order, unsaturated, for bin 0 of band A a and of band B b."""
    cl_re, cl_im, ch_re, ch_im, wl, wh = row
    lc = (rnd(a * cl_re, 10), rnd(a * cl_im, 10))
    lw = (rnd(lc[0] * wl, 7), rnd(lc[1] * wl, 7))
    hc = (rnd(b * ch_re, 10), rnd(b * ch_im, 10))
    hw = (rnd(hc[0] * wh, 7), rnd(hc[1] * wh, 7))
    p_re, p_im = phasor(theta)
    rotated = (rnd(hw[0] * p_re - hw[1] * p_im, 13), rnd(hw[0] * p_im + hw[1] * p_re, 13))
    return [*lc, *lw, *hc, *hw, *rotated, lw[0] + rotated[0], lw[1] + rotated[1]]


# Search

LEVELS = np.arange(-512, 512)


def _evaluate(before_a, before_b, row, theta, reached):
    a = LEVELS if before_a is None else block_dc(before_a, LEVELS)
    b = LEVELS if before_b is None else block_dc(before_b, LEVELS)
    a = np.repeat(a[:, None], len(LEVELS), 1).astype(np.int64)
    b = np.repeat(b[None, :], len(LEVELS), 0).astype(np.int64)
    values = bin0_values(a, b, row, theta)
    inside = np.ones(a.shape, bool)
    for value in values:
        inside &= (value > LOW) & (value < HIGH)
    gain = np.zeros(a.shape, int)
    for name, value in zip(VALUES, values):
        for pattern in PATTERNS:
            if (name, pattern) not in reached:
                gain += value == pattern
    return values, inside, np.where(inside, gain, -1)


def search_record(row, reached, first_b=None, most_blocks=60):
    levels = []
    gains = []
    before_a = before_b = None
    while len(levels) < most_blocks:
        theta = 0 if not levels else HELD_PHASE
        values, inside, gain = _evaluate(before_a, before_b, row, theta, reached)
        if not levels and first_b is not None:
            gain[:, LEVELS != first_b] = -1
        best = np.unravel_index(np.argmax(gain), gain.shape)
        gains.append(max(int(gain[best]), 0))
        if gain[best] <= 0:
            _, _, ahead = _evaluate(None, None, row, HELD_PHASE, reached)
            target = np.unravel_index(np.argmax(ahead), ahead.shape)
            if ahead[target] <= 0:
                gains.pop()
                break
            distance = (LEVELS[:, None] - LEVELS[target[0]]) ** 2 + (LEVELS[None, :] - LEVELS[target[1]]) ** 2
            distance = np.where(inside, distance, 1 << 40)
            best = np.unravel_index(np.argmin(distance), distance.shape)
            if distance[best] >= 1 << 40:
                gains.pop()
                break
        for name, value in zip(VALUES, (int(value[best]) for value in values)):
            if value in PATTERNS:
                reached.add((name, value))
        before_a, before_b = int(LEVELS[best[0]]), int(LEVELS[best[1]])
        levels.append((before_a, before_b))

    # a step towards a pair that the next block never reached is of no use
    while gains and gains[-1] == 0:
        gains.pop()
        levels.pop()
    return levels


def main():
    reached = set()
    for row, first_b in (((2047, 2047, 2047, -178, 128, 128), -512), ((2045, 2045, 178, 2045, 128, 128), None),
                         ((2047, 2047, 178, 2047, 128, 128), -512), ((2045, 2045, 2045, -178, 128, 128), None)):
        levels = search_record(row, reached, first_b)
        print(row, levels)
    print(f"{len(reached)} of {len(VALUES) * len(PATTERNS)} (value, pattern) pairs reached")
    return 0 if len(reached) == len(VALUES) * len(PATTERNS) else 1


if __name__ == "__main__":
    sys.exit(main())
