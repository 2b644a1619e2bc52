"""FAST 9-of-16 score"""

import numpy as np

CIRCLE = (
    (0, -3), (1, -3), (2, -2), (3, -1), (3, 0), (3, 1), (2, 2), (1, 3),
    (0, 3), (-1, 3), (-2, 2), (-3, 1), (-3, 0), (-3, -1), (-2, -2), (-1, -3),
)
ARC = 9
RADIUS = 3


def fast_scores(image):
    """Score of every pixel whose circle lies inside the image, 0 elsewhere."""
    height, width = image.shape
    p = image.astype(np.int16)
    r = RADIUS
    centre = p[r:height - r, r:width - r]
    diffs = np.stack([p[r + dy:height - r + dy, r + dx:width - r + dx] - centre
                      for dx, dy in CIRCLE])
    wrapped = np.concatenate([diffs, diffs[:ARC - 1]])

    # best arc in each direction
    bright = None
    dark = None
    for start in range(len(CIRCLE)):
        arc = wrapped[start:start + ARC]
        low = arc.min(axis=0)
        high = arc.max(axis=0)
        bright = low if bright is None else np.maximum(bright, low)
        dark = -high if dark is None else np.maximum(dark, -high)

    scores = np.zeros((height, width), dtype=np.int16)
    scores[r:height - r, r:width - r] = np.maximum(0, np.maximum(bright, dark) - 1)
    return scores


def fast_score_at(image, x, y):
    """Largest threshold t at which (x, y) is a corner, by trying every t."""
    centre = int(image[y, x])
    ring = [int(image[y + dy, x + dx]) for dx, dy in CIRCLE]
    best = 0
    for t in range(255):
        for start in range(16):
            arc = [ring[(start + j) % 16] for j in range(ARC)]
            if all(v > centre + t for v in arc) or all(v < centre - t for v in arc):
                best = t
                break
        else:
            break
    return best
