"""Non-maximum suppression"""

import numpy as np

TILE_HALF = 18


def candidate_mask(scores, thr_low):
    """Candidates of a level as a boolean array."""
    height, width = scores.shape
    mask = np.zeros((height, width), dtype=bool)
    if width < 2 * TILE_HALF + 1 or height < 2 * TILE_HALF + 1:
        return mask
    y0, y1 = TILE_HALF, height - TILE_HALF
    x0, x1 = TILE_HALF, width - TILE_HALF
    s = scores.astype(np.int32)
    centre = s[y0:y1, x0:x1]

    def neighbour(dx, dy):
        return s[y0 + dy:y1 + dy, x0 + dx:x1 + dx]

    keep = centre >= thr_low

    # earlier neighbours in raster order: strictly greater
    for dx, dy in ((-1, -1), (0, -1), (1, -1), (-1, 0)):
        keep &= centre > neighbour(dx, dy)

    # later neighbours: greater or equal
    for dx, dy in ((1, 0), (-1, 1), (0, 1), (1, 1)):
        keep &= centre >= neighbour(dx, dy)

    mask[y0:y1, x0:x1] = keep
    return mask


def candidates(scores, thr_low, thr_high):
    """List of (x, y, score, high) in raster order."""
    ys, xs = np.nonzero(candidate_mask(scores, thr_low))
    return [(int(x), int(y), int(scores[y, x]), bool(scores[y, x] >= thr_high))
            for y, x in zip(ys, xs)]
