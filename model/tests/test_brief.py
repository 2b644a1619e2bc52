"""Rotated BRIEF tests"""

import math

import numpy as np

from orb_model import brief, pattern


def points():
    return [p for row in pattern.PATTERN for p in (row[:2], row[2:])]


def exact_rotation(x, y, angle):
    t = math.radians(angle * 11.25)
    rx = x * math.cos(t) - y * math.sin(t)
    ry = x * math.sin(t) + y * math.cos(t)
    for value in (rx, ry):
        assert abs(value - math.floor(value) - 0.5) > 1e-9
    return math.floor(rx + 0.5), math.floor(ry + 0.5)


def rotation_misses(bits):
    tables = brief.rotation_table(bits)
    return sum(brief.rotate(x, y, b, bits, tables) != exact_rotation(x, y, b)
               for b in range(32) for x, y in points())


def test_pattern_shape():
    assert len(pattern.PATTERN) == 256
    assert all(-13 <= c <= 12 for row in pattern.PATTERN for c in row)
    assert pattern.PATTERN[0] == (8, -3, 9, 5)
    assert pattern.PATTERN[255] == (-1, -6, 0, -11)
    assert sum(sum(row) for row in pattern.PATTERN) == -406
    weights = (1, 3, 5, 7)
    assert sum((i + 1) * sum(w * c for w, c in zip(weights, row))
               for i, row in enumerate(pattern.PATTERN)) == 9996


def test_twelve_bits_give_the_exact_rotation():
    assert rotation_misses(12) == 0


def test_fewer_bits_miss():
    assert rotation_misses(8) == 220
    assert rotation_misses(10) == 36


def test_rotation_table():
    assert brief.COS_TABLE[0] == 4096 and brief.SIN_TABLE[0] == 0
    assert brief.COS_TABLE[8] == 0 and brief.SIN_TABLE[8] == 4096
    assert brief.COS_TABLE[4] == 2896 and brief.SIN_TABLE[1] == 799


def test_clamped_points():
    clamped = 0
    for b in range(32):
        for x, y in points():
            rx, ry = brief.rotate(x, y, b)
            assert max(abs(rx), abs(ry)) <= 18
            clamped += abs(rx) > 15 or abs(ry) > 15
    assert clamped == 584
    for b in range(32):
        assert all(-15 <= c <= 15 for row in brief.rotated_pattern(b) for c in row)


def test_descriptor_bits():
    patch = np.zeros((31, 31), dtype=np.uint8)
    patch[:, 16:] = 100
    # bin 0: bit i is set when x1 < x2 straddles the step at u = 1
    bits = brief.descriptor(patch, 0)
    for i, (x1, y1, x2, y2) in enumerate(pattern.PATTERN):
        assert (bits >> i & 1) == (x1 <= 0 < x2)
    # bin 16 turns the pattern by 180 degrees
    bits = brief.descriptor(patch, 16)
    for i, (x1, y1, x2, y2) in enumerate(pattern.PATTERN):
        assert (bits >> i & 1) == (-x1 <= 0 < -x2)


def test_descriptor_uses_clamped_points():
    patch = np.zeros((31, 31), dtype=np.uint8)
    patch[0, :] = 255
    patch[:, 0] = 255
    bits = brief.descriptor(patch, 5)
    assert 0 <= bits < 2 ** 256
