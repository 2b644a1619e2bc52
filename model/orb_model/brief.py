"""Rotated BRIEF descriptor"""

import math

from .orient import BIN_DEGREES, BINS, round_nearest
from .pattern import PATTERN

FRACTION_BITS = 12
PATCH_HALF = 15


def rotation_table(bits=FRACTION_BITS):
    one = 1 << bits
    cos_table = [round_nearest(one * math.cos(math.radians(b * BIN_DEGREES))) for b in range(BINS)]
    sin_table = [round_nearest(one * math.sin(math.radians(b * BIN_DEGREES))) for b in range(BINS)]
    return cos_table, sin_table


COS_TABLE, SIN_TABLE = rotation_table()


def rotate(x, y, angle, bits=FRACTION_BITS, tables=None):
    """Rotated point before the clamp."""
    cos_table, sin_table = tables if tables else (
        (COS_TABLE, SIN_TABLE) if bits == FRACTION_BITS else rotation_table(bits))
    c = cos_table[angle]
    s = sin_table[angle]
    half = 1 << (bits - 1)
    return (x * c - y * s + half) >> bits, (x * s + y * c + half) >> bits


def clamp(value):
    return max(-PATCH_HALF, min(PATCH_HALF, value))


def rotated_pattern(angle):
    """Clamped (rx1, ry1, rx2, ry2) of every pair for one angle bin."""
    out = []
    for x1, y1, x2, y2 in PATTERN:
        rx1, ry1 = rotate(x1, y1, angle)
        rx2, ry2 = rotate(x2, y2, angle)
        out.append((clamp(rx1), clamp(ry1), clamp(rx2), clamp(ry2)))
    return out


_ROTATED = [rotated_pattern(b) for b in range(BINS)]


def descriptor(patch, angle):
    """256-bit descriptor, bit i for pair i."""
    bits = 0
    for i, (rx1, ry1, rx2, ry2) in enumerate(_ROTATED[angle]):
        if patch[ry1 + PATCH_HALF, rx1 + PATCH_HALF] < patch[ry2 + PATCH_HALF, rx2 + PATCH_HALF]:
            bits |= 1 << i
    return bits
