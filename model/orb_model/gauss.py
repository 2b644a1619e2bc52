"""Gaussian smoothing of the patch"""

import numpy as np

TAPS = (1, 2, 3, 4, 3, 2, 1)
PATCH_HALF = 15
PATCH_ROWS = 32


def smooth_patch(tile):
    """31x31 patch P[v + 15, u + 15] from a 37x37 tile."""
    p = tile.astype(np.int64)
    size = 2 * PATCH_HALF + 1
    span = len(TAPS)
    rows = sum(TAPS[i] * p[i:i + size, :] for i in range(span))
    total = sum(TAPS[j] * rows[:, j:j + size] for j in range(span))
    return ((total + 128) >> 8).astype(np.uint8)


def smooth_pixel(tile, u, v):
    """One patch pixel, straight from the definition."""
    centre = len(tile) // 2
    total = 0
    for i in range(-3, 4):
        for j in range(-3, 4):
            total += TAPS[i + 3] * TAPS[j + 3] * int(tile[centre + v + i, centre + u + j])
    return (total + 128) >> 8


def patch_words(patch):
    """Patch memory rows: row v + 15, pixel u + 15 in bits 8(u + 15) + 7 to 8(u + 15)."""
    words = []
    for row in range(PATCH_ROWS):
        word = 0
        if row < len(patch):
            for column, value in enumerate(patch[row]):
                word |= int(value) << (8 * column)
        words.append(word)
    return words
