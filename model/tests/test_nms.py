"""Non-maximum suppression tests"""

import numpy as np

from orb_model import fast, nms


def plain_candidates(scores, thr_low):
    height, width = scores.shape
    out = []
    for y in range(18, height - 18):
        for x in range(18, width - 18):
            s = scores[y, x]
            if s < thr_low:
                continue
            before = [scores[y - 1, x - 1], scores[y - 1, x], scores[y - 1, x + 1], scores[y, x - 1]]
            after = [scores[y, x + 1], scores[y + 1, x - 1], scores[y + 1, x], scores[y + 1, x + 1]]
            if all(s > v for v in before) and all(s >= v for v in after):
                out.append((x, y))
    return out


def test_matches_plain_rule():
    rng = np.random.default_rng(4)
    scores = rng.integers(0, 12, size=(60, 70)).astype(np.int16)
    found = [(x, y) for x, y, _, _ in nms.candidates(scores, 3, 8)]
    assert found == plain_candidates(scores, 3)
    assert len(found) > 50


def test_never_keeps_two_neighbours():
    rng = np.random.default_rng(5)
    for trial in range(20):
        scores = rng.integers(0, 4 + trial, size=(50, 50)).astype(np.int16)
        mask = nms.candidate_mask(scores, 1)
        assert mask.any()
        pairs = (mask[:, :-1] & mask[:, 1:]).sum() + (mask[:-1, :] & mask[1:, :]).sum()
        pairs += (mask[:-1, :-1] & mask[1:, 1:]).sum() + (mask[:-1, 1:] & mask[1:, :-1]).sum()
        assert pairs == 0


def test_plateau_keeps_first_in_raster_order():
    scores = np.zeros((40, 40), dtype=np.int16)
    scores[20:22, 20:22] = 9
    assert [(x, y) for x, y, _, _ in nms.candidates(scores, 1, 20)] == [(20, 20)]


def test_tile_border():
    scores = np.zeros((40, 40), dtype=np.int16)
    for x, y in ((17, 20), (18, 19), (24, 18), (21, 17), (21, 18), (21, 21), (22, 19), (19, 22)):
        scores[y, x] = 9
    found = [(x, y) for x, y, _, _ in nms.candidates(scores, 1, 20)]
    assert found == [(18, 19), (21, 21)]


def test_high_flag_and_threshold():
    image = np.full((50, 50), 100, dtype=np.uint8)
    image[20, 20] = 140
    image[20, 26] = 110
    scores = fast.fast_scores(image)
    found = nms.candidates(scores, 7, 20)
    assert [(x, y, s, h) for x, y, s, h in found] == [(20, 20, 39, True), (26, 20, 9, False)]
    assert nms.candidates(scores, 10, 20) == [(20, 20, 39, True)]
