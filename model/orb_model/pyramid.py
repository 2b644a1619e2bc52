"""Pyramid levels and resampling"""

from dataclasses import dataclass

import numpy as np

NUM_LEVELS = 8
SCALE_NUM = 256
SCALE_DEN = 307
MIN_SIDE = 16


@dataclass(frozen=True)
class Level:
    level: int
    width: int
    height: int
    base: int
    stride: int
    budget: int
    frame_last: bool
    next_write: bool


def next_size(width, height):
    return width * SCALE_NUM // SCALE_DEN, height * SCALE_NUM // SCALE_DEN


def level_stride(width):
    return 16 * ((width + 15) // 16)


def level_plan(frame_base, scratch_base, width, height, stride, budgets):
    """Return the processed levels of a frame, level 0 first."""
    sizes = [(width, height)]
    while len(sizes) < NUM_LEVELS:
        next_width, next_height = next_size(*sizes[-1])
        if next_width < MIN_SIDE or next_height < MIN_SIDE:
            break
        sizes.append((next_width, next_height))

    # bases and strides
    bases = [frame_base]
    strides = [stride]
    for level in range(1, len(sizes)):
        strides.append(level_stride(sizes[level][0]))
        if level == 1:
            bases.append(scratch_base)
        else:
            bases.append(bases[-1] + strides[-2] * sizes[level - 1][1])

    last = len(sizes) - 1
    return [
        Level(level, sizes[level][0], sizes[level][1], bases[level], strides[level],
              budgets[level], level == last, level < last)
        for level in range(len(sizes))
    ]


def scratch_bytes(levels):
    return sum(lv.stride * lv.height for lv in levels if lv.level >= 1)


def source_position(index):
    position = index * SCALE_DEN
    return position >> 8, position & 255


def resample(image):
    """Build level L+1 from level L (uint8 array, rows by columns)."""
    height, width = image.shape
    next_width, next_height = next_size(width, height)
    ix, fx = source_position(np.arange(next_width, dtype=np.int64))
    iy, fy = source_position(np.arange(next_height, dtype=np.int64))
    p = image.astype(np.int64)

    # horizontal pass on rows iy and iy+1
    def horizontal(rows):
        return p[rows][:, ix] * (256 - fx) + p[rows][:, ix + 1] * fx

    h0 = horizontal(iy)
    h1 = horizontal(iy + 1)

    # vertical pass, round half up
    out = (h0 * (256 - fy)[:, None] + h1 * fy[:, None] + 32768) >> 16
    return out.astype(np.uint8)


def resample_pixel(image, x, y):
    """One output pixel, straight from the definition."""
    ix, fx = source_position(x)
    iy, fy = source_position(y)
    p = lambda u, v: int(image[v, u])
    h0 = p(ix, iy) * (256 - fx) + p(ix + 1, iy) * fx
    h1 = p(ix, iy + 1) * (256 - fx) + p(ix + 1, iy + 1) * fx
    return (h0 * (256 - fy) + h1 * fy + 32768) >> 16
