"""Gaussian smoothing tests"""

import numpy as np

from orb_model import gauss


def test_taps():
    taps = [a * b for a in gauss.TAPS for b in gauss.TAPS]
    assert sum(taps) == 256 and max(taps) == 16


def test_matches_definition():
    rng = np.random.default_rng(11)
    tile = rng.integers(0, 256, size=(37, 37), dtype=np.uint8)
    patch = gauss.smooth_patch(tile)
    assert patch.shape == (31, 31)
    for v in range(-15, 16):
        for u in range(-15, 16):
            assert patch[v + 15, u + 15] == gauss.smooth_pixel(tile, u, v)


def test_rounds_half_up():
    tile = np.zeros((37, 37), dtype=np.uint8)
    tile[18, 18] = 8
    # centre tap 16 gives exactly 128/256
    assert gauss.smooth_patch(tile)[15, 15] == 1
    tile[18, 18] = 7
    assert gauss.smooth_patch(tile)[15, 15] == 0


def test_flat_tile_is_kept():
    tile = np.full((37, 37), 201, dtype=np.uint8)
    assert (gauss.smooth_patch(tile) == 201).all()


def test_patch_words():
    patch = np.arange(31 * 31, dtype=np.int64).reshape(31, 31) % 256
    words = gauss.patch_words(patch.astype(np.uint8))
    assert len(words) == 32 and words[31] == 0
    assert words[0] & 0xFF == 0 and (words[0] >> 8 * 30) & 0xFF == 30
    assert words[2] >> 248 == 0
    assert (words[2] >> 8) & 0xFF == patch[2, 1]


def test_impulse_response():
    tile = np.zeros((37, 37), dtype=np.uint8)
    tile[18, 18] = 255
    patch = gauss.smooth_patch(tile)
    expected = {(0, 0): 16, (1, 0): 12, (0, 2): 8, (2, 1): 6, (3, 3): 1, (-3, 0): 4, (4, 0): 0}
    for (u, v), value in expected.items():
        assert patch[15 + v, 15 + u] == value, (u, v)
