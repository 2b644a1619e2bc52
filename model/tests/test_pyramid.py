"""Pyramid tests"""

import numpy as np

from orb_model import pyramid


def max_source_index(size, next_size):
    """Largest index read by output index next_size - 1, plus one."""
    ix, _ = pyramid.source_position(next_size - 1)
    return ix + 1


def test_level_sizes_at_1280x800():
    levels = pyramid.level_plan(0, 0x1000, 1280, 800, 1280, [1] * 8)
    sizes = [(lv.width, lv.height) for lv in levels]
    assert sizes == [(1280, 800), (1067, 667), (889, 556), (741, 463),
                     (617, 386), (514, 321), (428, 267), (356, 222)]
    assert levels[-1].frame_last and not levels[-1].next_write


def test_scratch_share_at_1280x800():
    levels = pyramid.level_plan(0, 0, 1280, 800, 1280, [1] * 8)
    assert pyramid.scratch_bytes(levels) == 2168768
    assert round(pyramid.scratch_bytes(levels) / (1280 * 800), 2) == 2.12


def test_level_bases():
    levels = pyramid.level_plan(0x1000, 0x80000, 100, 90, 112, [1] * 8)
    assert levels[0].base == 0x1000 and levels[0].stride == 112
    assert levels[1].base == 0x80000
    for lower, upper in zip(levels[1:], levels[2:]):
        assert upper.base == lower.base + lower.stride * lower.height
        assert upper.stride % 16 == 0 and upper.stride >= upper.width


def test_small_frame_stops_below_16():
    levels = pyramid.level_plan(0, 0, 40, 40, 48, [1] * 8)
    assert [(lv.width, lv.height) for lv in levels] == [
        (40, 40), (33, 33), (27, 27), (22, 22), (18, 18)]
    assert levels[-1].frame_last
    assert [lv.level for lv in pyramid.level_plan(0, 0, 16, 16, 16, [1] * 8)] == [0]


def test_resampling_never_needs_a_clamp():
    for size in range(16, 2049):
        next_size = size * 256 // 307
        if next_size:
            assert max_source_index(size, next_size) <= size - 1, size


def test_clamp_check_catches_a_rounded_up_size():
    misses = [size for size in range(16, 2049)
              if max_source_index(size, -(-size * 256 // 307)) > size - 1]
    assert misses


def test_resample_matches_pixel_definition():
    rng = np.random.default_rng(1)
    image = rng.integers(0, 256, size=(53, 71), dtype=np.uint8)
    out = pyramid.resample(image)
    assert out.shape == (53 * 256 // 307, 71 * 256 // 307)
    for y in range(out.shape[0]):
        for x in range(out.shape[1]):
            assert out[y, x] == pyramid.resample_pixel(image, x, y)


def test_resample_is_near_float_bilinear():
    rng = np.random.default_rng(2)
    image = rng.integers(0, 256, size=(40, 40), dtype=np.uint8)
    out = pyramid.resample(image)
    for y in range(out.shape[0]):
        for x in range(out.shape[1]):
            sx = x * 307 / 256
            sy = y * 307 / 256
            ix, iy = int(sx), int(sy)
            fx, fy = sx - ix, sy - iy
            p = image.astype(float)
            exact = ((p[iy, ix] * (1 - fx) + p[iy, ix + 1] * fx) * (1 - fy)
                     + (p[iy + 1, ix] * (1 - fx) + p[iy + 1, ix + 1] * fx) * fy)
            assert abs(out[y, x] - exact) <= 1.0


def test_resample_rounds_half_up():
    image = np.zeros((20, 20), dtype=np.uint8)
    image[:, 2] = 128
    # x' = 1 reads pixels 1 and 2 with weights 205 and 51, exactly 25.5
    assert pyramid.resample(image)[0, 1] == 26
