"""Harris response"""

import numpy as np

WINDOW_HALF = 3
K_NUM = 5
K_SHIFT = 7
RESPONSE_SHIFT = 12
RESPONSE_MIN = -32768
RESPONSE_MAX = 32767


def _gradients(image):
    p = image.astype(np.int64)
    height, width = p.shape
    gx = np.zeros((height, width), dtype=np.int64)
    gy = np.zeros((height, width), dtype=np.int64)
    c = np.s_[1:height - 1, 1:width - 1]

    def at(dx, dy):
        return p[1 + dy:height - 1 + dy, 1 + dx:width - 1 + dx]

    gx[c] = at(1, -1) + 2 * at(1, 0) + at(1, 1) - at(-1, -1) - 2 * at(-1, 0) - at(-1, 1)
    gy[c] = at(-1, 1) + 2 * at(0, 1) + at(1, 1) - at(-1, -1) - 2 * at(0, -1) - at(1, -1)
    return gx >> 3, gy >> 3


def _box_sum(values):
    """7x7 sums, valid where the window lies inside the array."""
    height, width = values.shape
    n = 2 * WINDOW_HALF + 1
    integral = np.zeros((height + 1, width + 1), dtype=np.int64)
    integral[1:, 1:] = values.cumsum(axis=0).cumsum(axis=1)
    out = np.zeros((height, width), dtype=np.int64)
    out[WINDOW_HALF:height - WINDOW_HALF, WINDOW_HALF:width - WINDOW_HALF] = (
        integral[n:, n:] - integral[:-n, n:] - integral[n:, :-n] + integral[:-n, :-n])
    return out


def response_from_sums(sxx, syy, sxy):
    a = sxx >> 4
    c = syy >> 4
    b = sxy >> 4
    det = a * c - b * b
    trace = a + c
    r = det - ((K_NUM * trace * trace) >> K_SHIFT)
    return np.clip(r >> RESPONSE_SHIFT, RESPONSE_MIN, RESPONSE_MAX)


def harris_responses(image):
    """Response of every pixel at least 4 from the border, 0 elsewhere."""
    ix, iy = _gradients(image)
    sxx = _box_sum(ix * ix)
    syy = _box_sum(iy * iy)
    sxy = _box_sum(ix * iy)
    out = response_from_sums(sxx, syy, sxy)
    edge = WINDOW_HALF + 1
    mask = np.zeros(out.shape, dtype=bool)
    mask[edge:-edge, edge:-edge] = True
    return np.where(mask, out, 0).astype(np.int32)


def harris_at(image, x, y):
    """Response at one pixel in plain integer arithmetic."""
    p = lambda u, v: int(image[v, u])
    sxx = syy = sxy = 0
    for v in range(y - WINDOW_HALF, y + WINDOW_HALF + 1):
        for u in range(x - WINDOW_HALF, x + WINDOW_HALF + 1):
            gx = (p(u + 1, v - 1) + 2 * p(u + 1, v) + p(u + 1, v + 1)
                  - p(u - 1, v - 1) - 2 * p(u - 1, v) - p(u - 1, v + 1))
            gy = (p(u - 1, v + 1) + 2 * p(u, v + 1) + p(u + 1, v + 1)
                  - p(u - 1, v - 1) - 2 * p(u, v - 1) - p(u + 1, v - 1))
            ix = gx >> 3
            iy = gy >> 3
            sxx += ix * ix
            syy += iy * iy
            sxy += ix * iy
    a = sxx >> 4
    c = syy >> 4
    b = sxy >> 4
    r = a * c - b * b - ((K_NUM * (a + c) ** 2) >> K_SHIFT)
    return max(RESPONSE_MIN, min(RESPONSE_MAX, r >> RESPONSE_SHIFT))
