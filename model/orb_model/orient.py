"""Orientation by intensity centroid"""

import math

import numpy as np

TILE_HALF = 18
DISC_RADIUS_SQ = 225
BINS = 32
BIN_DEGREES = 11.25
TABLE_ONE = 4096


def round_nearest(value):
    return math.floor(value + 0.5)


BOUNDARY_COS = tuple(round_nearest(TABLE_ONE * math.cos(math.radians((j + 0.5) * BIN_DEGREES)))
                     for j in range(BINS))
BOUNDARY_SIN = tuple(round_nearest(TABLE_ONE * math.sin(math.radians((j + 0.5) * BIN_DEGREES)))
                     for j in range(BINS))

_offsets = np.arange(-TILE_HALF, TILE_HALF + 1)
_u = _offsets[None, :]
_v = _offsets[:, None]
_disc = (_u * _u + _v * _v) <= DISC_RADIUS_SQ


def moments(tile):
    """m10 and m01 over the disc of a 37x37 tile centred on the keypoint."""
    p = tile.astype(np.int64) * _disc
    return int((p * _u).sum()), int((p * _v).sum())


def angle_bin(m10, m01):
    cross = [m01 * BOUNDARY_COS[j] - m10 * BOUNDARY_SIN[j] for j in range(BINS)]
    bins = [b for b in range(BINS) if cross[b - 1] >= 0 and cross[b] < 0]
    if not bins:
        assert m10 == 0 and m01 == 0
        return 0
    assert len(bins) == 1
    return bins[0]


def tile_at(image, x, y):
    return image[y - TILE_HALF:y + TILE_HALF + 1, x - TILE_HALF:x + TILE_HALF + 1]
