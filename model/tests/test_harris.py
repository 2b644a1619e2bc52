"""Harris response tests"""

import numpy as np
import pytest

from orb_model import cand_writer, distrib, fast, harris, nms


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
    assert harris.response_from_sums(full, full, full)[0] == -32768
    assert harris.response_from_sums(full // 4, full // 4, full // 4)[0] == -6003
    assert harris.response_from_sums(zero, zero, zero)[0] == 0


def test_checkerboard_corner():
    # an X-junction of full contrast saturates, one of contrast 100 does not
    image = np.zeros((24, 24), dtype=np.uint8)
    for y in range(24):
        for x in range(24):
            if (x // 3 + y // 3) % 2:
                image[y, x] = 255
    assert harris.harris_at(image, 12, 12) == 32767
    image[image == 255] = 100
    assert harris.harris_at(image, 12, 12) == 1327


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


def detect(image, thr_low=7, thr_high=20):
    """Candidates (x, y, response, high) of a level, as the front end gives them."""
    scores = fast.fast_scores(image)
    responses = harris.harris_responses(image)
    return [(x, y, int(responses[y, x]), high) for x, y, _, high in nms.candidates(scores, thr_low, thr_high)]


def test_corner_response_range():
    # a bright quadrant and a bright square on a dark ground, steps 8 to 255
    quadrant = []
    for step in range(8, 256):
        image = np.zeros((56, 56), dtype=np.uint8)
        image[28:, 28:] = step
        found = detect(image)
        assert len(found) == 1
        quadrant.append(found[0][2])
        image = np.zeros((56, 56), dtype=np.uint8)
        image[20:36, 20:36] = step
        responses = [c[2] for c in detect(image)]
        assert len(responses) == 4 and max(responses) < harris.RESPONSE_MAX, (step, responses)
    print("quadrant corner responses, steps 8, 26, 64, 128, 255:",
          quadrant[0], quadrant[18], quadrant[56], quadrant[120], quadrant[247])

    # no step corner saturates, stronger steps never rank lower, and every
    # corner from step 26 up has a response above 0
    assert all(a <= b for a, b in zip(quadrant, quadrant[1:]))
    assert quadrant[-1] < harris.RESPONSE_MAX
    assert all(r >= 1 for r in quadrant[26 - 8:])


@pytest.mark.parametrize("weak, strong", [(21, 26), (24, 30), (26, 33), (40, 50), (80, 100), (160, 200), (204, 255)])
def test_later_stronger_corner_wins_its_leaf(weak, strong):
    # two squares in each 64x64 quadtree cell of a 128x128 level, the weaker
    # one first in raster order; a budget of 2 keeps the best of each cell
    image = np.zeros((128, 128), dtype=np.uint8)
    image[20:32, 20:32] = weak
    image[40:52, 20:32] = strong
    image[70:82, 80:92] = weak
    image[92:104, 70:82] = strong
    cands = detect(image)
    assert len(cands) == 16 and all(c[3] for c in cands)
    entries = [(x, y, r) for x, y, r, _ in cand_writer.write_list(cands, 128).entries]
    survivors = distrib.distribute(entries, 2, 128, 128)
    assert len(survivors) == 2
    assert 40 <= survivors[0][1] < 52 and 92 <= survivors[1][1] < 104, (weak, strong, survivors)
