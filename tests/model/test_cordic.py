"""Rotation and vectoring CORDICs against math.cos, math.sin and math.atan2."""

import math
import random

import pytest

from model.fde_model import CORDIC_ANGLES, angle, phasor

# Phasor in LSB of 8192. Angle in LSB of 65536 per turn, scaled up for small inputs, whose own
# resolution is 1/|v| radian.
PHASOR_MAX_ERROR = 10
ANGLE_MAX_ERROR = 4.5


def angle_bound(re, im):
    return ANGLE_MAX_ERROR * (1 + 65536 / (2 * math.pi * math.hypot(re, im)))


def angle_difference(a, b):
    return (a - b + 32768) % 65536 - 32768


def test_angle_table():
    assert list(CORDIC_ANGLES) == [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(14)]


def test_phasor_every_angle():
    largest = 0
    for theta in range(65536):
        x, y = phasor(theta)
        assert -(1 << 15) <= x < 1 << 15 and -(1 << 15) <= y < 1 << 15
        turn = 2 * math.pi * theta / 65536
        largest = max(largest, abs(x - 8192 * math.cos(turn)), abs(y - 8192 * math.sin(turn)))
    assert largest <= PHASOR_MAX_ERROR


def test_phasor_quadrant_points():
    for theta, (cos_sign, sin_sign) in [(0, (1, 0)), (16384, (0, 1)), (32768, (-1, 0)), (49152, (0, -1))]:
        x, y = phasor(theta)
        assert abs(x - 8192 * cos_sign) <= PHASOR_MAX_ERROR
        assert abs(y - 8192 * sin_sign) <= PHASOR_MAX_ERROR
    assert phasor(65536 + 100) == phasor(100)


@pytest.mark.parametrize("word_bits", [11, 12, 14])
def test_angle_random(word_bits):
    generator = random.Random(21)
    limit = 2 * word_bits - 1
    for _ in range(20000):
        magnitude = 2 ** generator.uniform(6, limit)
        turn = generator.uniform(-math.pi, math.pi)
        re = int(magnitude * math.cos(turn))
        im = int(magnitude * math.sin(turn))
        reference = math.atan2(im, re) * 65536 / (2 * math.pi)
        assert abs(angle_difference(angle(re, im, word_bits), reference)) <= angle_bound(re, im)


def test_angle_axes_and_extremes():
    full = (1 << 23) - 1
    for re, im, expected in [(full, 0, 0), (0, full, 16384), (-full, 0, 32768), (0, -full, 49152),
                             (-full - 1, -full - 1, 40960), (full, -full - 1, 57344)]:
        assert abs(angle_difference(angle(re, im), expected)) <= angle_bound(re, im)


def test_angle_of_zero_is_fixed():
    # A pilot bin that is empty in both bands still gives a defined measurement
    assert angle(0, 0) == sum(CORDIC_ANGLES) & 0xFFFF


def test_angle_rejects_wide_input():
    with pytest.raises(AssertionError):
        angle(1 << 25, 0, 12)


def test_phasor_and_angle_agree():
    for theta in range(0, 65536, 97):
        x, y = phasor(theta)
        assert abs(angle_difference(angle(x, y), theta)) <= 14
