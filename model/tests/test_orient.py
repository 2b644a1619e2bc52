"""Orientation tests"""

import math

import numpy as np

from orb_model import orient


def test_boundary_table():
    assert orient.BOUNDARY_COS[0] == 4076 and orient.BOUNDARY_SIN[0] == 401
    for j in range(32):
        assert orient.BOUNDARY_COS[(j + 16) % 32] == -orient.BOUNDARY_COS[j]
        assert orient.BOUNDARY_SIN[(j + 16) % 32] == -orient.BOUNDARY_SIN[j]


def test_every_bin_at_its_centre_and_edges():
    for b in range(32):
        for offset in (0.0, -5.5, 5.5):
            angle = math.radians(b * 11.25 + offset)
            m10 = round(1e6 * math.cos(angle))
            m01 = round(1e6 * math.sin(angle))
            assert orient.angle_bin(m10, m01) == b, (b, offset)


def test_boundary_goes_to_the_upper_bin():
    # exactly on the boundary vector between bins j and j + 1
    for j in range(32):
        assert orient.angle_bin(orient.BOUNDARY_COS[j], orient.BOUNDARY_SIN[j]) == (j + 1) % 32


def test_zero_moments():
    assert orient.angle_bin(0, 0) == 0


def test_bins_match_atan2():
    rng = np.random.default_rng(10)
    for _ in range(2000):
        m10, m01 = (int(v) for v in rng.integers(-200000, 200000, size=2))
        if m10 == 0 and m01 == 0:
            continue
        degrees = math.degrees(math.atan2(m01, m10)) % 360
        expected = int(((degrees + 5.625) % 360) // 11.25)
        near_edge = abs(((degrees + 5.625) % 11.25)) < 0.01 or abs(((degrees + 5.625) % 11.25) - 11.25) < 0.01
        if not near_edge:
            assert orient.angle_bin(m10, m01) == expected


def test_moments_of_a_bright_side():
    tile = np.zeros((37, 37), dtype=np.uint8)
    tile[:, 19:] = 100
    m10, m01 = orient.moments(tile)
    assert m01 == 0
    assert m10 == 100 * sum(u for u in range(1, 16) for v in range(-15, 16) if u * u + v * v <= 225)
    assert orient.angle_bin(m10, m01) == 0
    tile = np.zeros((37, 37), dtype=np.uint8)
    tile[:18, :] = 100
    assert orient.angle_bin(*orient.moments(tile)) == 24


def test_disc_edge():
    tile = np.zeros((37, 37), dtype=np.uint8)
    tile[18 + 9, 18 + 12] = 1
    tile[18 + 10, 18 + 12] = 1
    assert orient.moments(tile) == (12, 9)
