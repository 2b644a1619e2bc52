"""Harris response tests"""

import numpy as np

from orb_model import harris


def test_matches_plain_arithmetic():
    rng = np.random.default_rng(6)
    image = rng.integers(0, 256, size=(30, 30), dtype=np.uint8)
    image[10:20, 5:15] //= 4
    out = harris.harris_responses(image)
    for y in range(4, 26):
        for x in range(4, 26):
            assert out[y, x] == harris.harris_at(image, x, y), (x, y)


def test_flat_and_edge():
    flat = np.full((20, 20), 77, dtype=np.uint8)
    assert harris.harris_at(flat, 10, 10) == 0
    edge = np.zeros((20, 20), dtype=np.uint8)
    edge[:, 10:] = 255
    assert harris.harris_at(edge, 10, 10) < 0


def test_saturation():
    full = np.array([128 * 128 * 49])
    zero = np.array([0])
    assert harris.response_from_sums(full, full, zero)[0] == 32767
    assert harris.response_from_sums(full, full, full)[0] == -24010
    assert harris.response_from_sums(zero, zero, zero)[0] == 0


def test_checkerboard_corner():
    image = np.zeros((24, 24), dtype=np.uint8)
    for y in range(24):
        for x in range(24):
            if (x // 3 + y // 3) % 2:
                image[y, x] = 255
    assert harris.harris_at(image, 12, 12) == 13957


def test_intermediate_widths():
    extreme = 128 * 128 * 49
    assert extreme < 2 ** 20
    assert -extreme >= -2 ** 20
    a = extreme >> 4
    assert a * a < 2 ** 32
    assert (2 * a) ** 2 < 2 ** 34


def test_rounding_is_floor():
    sums = np.array([48 * 16])
    assert harris.response_from_sums(sums, sums, -sums)[0] == -1
