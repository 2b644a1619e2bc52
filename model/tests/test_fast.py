"""FAST score tests"""

import numpy as np

from orb_model import fast


def test_scores_match_threshold_definition():
    rng = np.random.default_rng(3)
    image = rng.integers(0, 256, size=(24, 24), dtype=np.uint8)
    image[8:16, 8:16] = rng.integers(0, 40, size=(8, 8))
    scores = fast.fast_scores(image)
    for y in range(3, 21):
        for x in range(3, 21):
            assert scores[y, x] == fast.fast_score_at(image, x, y), (x, y)


def test_isolated_bright_pixel():
    image = np.full((9, 9), 50, dtype=np.uint8)
    image[4, 4] = 80
    assert fast.fast_scores(image)[4, 4] == 29


def test_eight_contiguous_is_not_a_corner():
    image = np.full((9, 9), 100, dtype=np.uint8)
    for dx, dy in fast.CIRCLE[:8]:
        image[4 + dy, 4 + dx] = 200
    assert fast.fast_scores(image)[4, 4] == 0
    dx, dy = fast.CIRCLE[8]
    image[4 + dy, 4 + dx] = 200
    assert fast.fast_scores(image)[4, 4] == 99


def test_arc_wraps_around():
    image = np.full((9, 9), 100, dtype=np.uint8)
    for i in (12, 13, 14, 15, 0, 1, 2, 3, 4):
        dx, dy = fast.CIRCLE[i]
        image[4 + dy, 4 + dx] = 60
    assert fast.fast_scores(image)[4, 4] == 39


def test_score_range():
    image = np.zeros((9, 9), dtype=np.uint8)
    image[4, 4] = 255
    assert fast.fast_scores(image)[4, 4] == 254
