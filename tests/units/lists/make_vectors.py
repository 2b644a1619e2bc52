#!/usr/bin/env python3
"""Candidate list vectors.

Writes one file per bench run into the output folder: for each level its
context, its candidates in raster order, and the model's list contents,
dropped count, distribution depth and survivors. The files are generated,
never committed.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from orb_model import cand_writer, distrib  # noqa: E402

TILE_HALF = 18
CELL = 32


def usable(width, height):
    """Candidate positions: the 37x37 tile lies inside the level."""
    return TILE_HALF, width - TILE_HALF - 1, TILE_HALF, height - TILE_HALF - 1


def grid_points(width, height, step=2, keep=1.0, rng=None):
    """Points on a grid of the given step (at least 2, so never neighbours)."""
    x0, x1, y0, y1 = usable(width, height)
    points = []
    for y in range(y0, y1 + 1, step):
        for x in range(x0, x1 + 1, step):
            if keep >= 1.0 or rng.random() < keep:
                points.append((x, y))
    return points


def random_points(rng, width, height, count):
    """Random non-neighbouring points in raster order."""
    x0, x1, y0, y1 = usable(width, height)
    if x1 < x0 or y1 < y0:
        return []
    taken = np.zeros((height + 2, width + 2), dtype=bool)
    points = []
    for _ in range(count * 4):
        x = int(rng.integers(x0, x1 + 1))
        y = int(rng.integers(y0, y1 + 1))
        if taken[y:y + 3, x:x + 3].any():
            continue
        taken[y + 1, x + 1] = True
        points.append((y, x))
        if len(points) == count:
            break
    points.sort()
    return [(x, y) for y, x in points]


def with_cells(rng, points, responses, mixed=0.4, high_only=0.3):
    """Candidates whose 32x32 cells are all low, all high or mixed."""
    kinds = {}
    cands = []
    for x, y in points:
        cell = (x // CELL, y // CELL)
        if cell not in kinds:
            roll = rng.random()
            kinds[cell] = "mixed" if roll < mixed else "high" if roll < mixed + high_only else "low"
        kind = kinds[cell]
        high = kind == "high" or (kind == "mixed" and rng.random() < 0.3)
        cands.append((x, y, int(rng.choice(responses)), high))
    return cands


def all_high(points, response_of):
    return [(x, y, response_of(x, y), True) for x, y in points]


class Run:
    """Levels of one bench run, written as one vector file."""

    def __init__(self, name):
        self.name = name
        self.levels = []

    def add(self, width, height, budget, cands, tag=0x5A00, frame_last=False):
        level = len(self.levels) % 8
        listed = cand_writer.write_list(cands, height)
        entries = [(x, y, r) for x, y, r, _ in listed.entries]
        plain = distrib.distribute(entries, budget, width, height)
        survivors, stats = distrib.distribute_hw(entries, budget, width, height)
        assert survivors == plain, (self.name, len(self.levels))
        self.levels.append(dict(
            width=width, height=height, budget=budget, level=level,
            tag=tag + len(self.levels), frame_last=int(frame_last),
            cands=cands, listed=listed, survivors=survivors, stats=stats,
            spec_bound=distrib.cycle_bound(len(entries), stats.passes)))
        return self.levels[-1]

    def write(self, folder):
        path = folder / f"{self.name}.vec"
        with path.open("w") as out:
            out.write(f"run {self.name} {len(self.levels)}\n")
            for lv in self.levels:
                listed = lv["listed"]
                stats = lv["stats"]
                out.write("level {width} {height} {budget} {level} {tag} {frame_last} ".format(**lv))
                out.write(f"{len(lv['cands'])} {len(listed.entries)} {listed.dropped} "
                          f"{len(lv['survivors'])} {stats.depth} {lv['spec_bound']}\n")
                for x, y, r, high in lv["cands"]:
                    out.write(f"c {x} {y} {r & 0xFFFF:x} {int(high)}\n")
                for entry in listed.entries:
                    out.write(f"l {cand_writer.pack_entry(*entry):x}\n")
                for x, y, r in lv["survivors"]:
                    out.write(f"k {x} {y} {r & 0xFFFF:x}\n")
        return path

    def summary(self):
        lines = []
        for i, lv in enumerate(self.levels):
            listed = lv["listed"]
            stats = lv["stats"]
            lines.append(
                f"  level {i}: {lv['width']}x{lv['height']} budget {lv['budget']} "
                f"candidates {len(lv['cands'])} list {len(listed.entries)} "
                f"dropped {listed.dropped_full}+{listed.dropped_quota} removed {listed.removed_cell} "
                f"depth {stats.depth} cells {stats.cells} ranked {int(stats.ranked)} "
                f"ties cut {int(stats.ranked and stats.at_threshold > lv['budget'] - stats.above_threshold)} "
                f"survivors {len(lv['survivors'])}")
        return lines


def run_writer_overflow(rng):
    """Levels above 2,048 candidates: saturation, quota cuts, mixed cells."""
    run = Run("writer_overflow")
    lv = run.add(400, 160, 256, with_cells(rng, grid_points(400, 160), list(range(-300, 300))))
    assert lv["listed"].dropped_full > 0 and lv["listed"].dropped_quota > 0
    assert lv["listed"].removed_cell > 0
    lv = run.add(300, 250, 256, with_cells(rng, grid_points(300, 250, keep=0.5, rng=rng),
                                          list(range(-50, 50)), mixed=0.6))
    assert lv["listed"].dropped_quota > 0
    run.add(1280, 64, 200, with_cells(rng, grid_points(1280, 64), [3, 4, 5, 6], mixed=0.5), frame_last=True)
    return run


def run_writer_cells(rng):
    """Bands that mix all-low, all-high and mixed cells, below the list size."""
    run = Run("writer_cells")
    for i in range(5):
        width = int(rng.integers(64, 700))
        height = int(rng.integers(64, 260))
        points = random_points(rng, width, height, int(rng.integers(100, 1500)))
        cands = with_cells(rng, points, list(range(-20, 20)), mixed=0.5, high_only=0.2)
        lv = run.add(width, height, int(rng.integers(1, 257)), cands, frame_last=i == 4)
        assert lv["listed"].removed_cell > 0
    return run


def run_budgets(rng):
    """Dense candidates at the budget limits 0, 1, 255 and 256."""
    run = Run("budgets")
    shapes = ((200, 150), (166, 125), (2048, 48), (200, 150), (166, 125), (2048, 48))
    budgets = (0, 1, 255, 256, 256, 1)
    for (width, height), budget in zip(shapes, budgets):
        def response_of(x, y):
            return (x * 7 + y * 13) % 97 - 40
        lv = run.add(width, height, budget, all_high(grid_points(width, height), response_of))
        assert len(lv["listed"].entries) > 256
    run.levels[-1]["frame_last"] = 1
    return run


def run_ties(rng):
    """More cells than the budget at the last depth, with equal responses."""
    run = Run("ties")
    cases = ((300, 200, 40, [7]), (256, 160, 17, [5, 5, 6]), (500, 300, 100, [1, 2]),
             (128, 128, 3, [9]), (640, 90, 255, [0, 0, 1]), (350, 350, 64, [-32768, 32767]))
    cut = 0
    for width, height, budget, responses in cases:
        points = random_points(rng, width, height, 700)
        cands = [(x, y, int(rng.choice(responses)), True) for x, y in points]
        lv = run.add(width, height, budget, cands)
        stats = lv["stats"]
        assert stats.ranked
        cut += stats.at_threshold > budget - stats.above_threshold
    assert cut >= 4

    # every 4x4 cell holds at most one entry of a grid of step 2, so the
    # search ends at depth k - 1 and every entry is ranked
    lv = run.add(90, 90, 256, all_high(grid_points(90, 90), lambda x, y: (x + y) % 3))
    assert lv["stats"].depth == distrib.tree_depth(90, 90) - 1 and lv["stats"].ranked
    return run


def run_small(rng):
    """N below and equal to the budget, an empty level, a budget of 0 with entries."""
    run = Run("small")
    points = random_points(rng, 200, 120, 60)
    run.add(200, 120, 100, with_cells(rng, points, [1, 2, 3], mixed=0.0, high_only=1.0))
    run.add(200, 120, 50, [])
    cands = with_cells(rng, random_points(rng, 96, 80, 60), [4, 5], mixed=0.0, high_only=1.0)
    run.add(96, 80, len(cand_writer.write_list(cands, 80).entries), cands)
    run.add(16, 16, 256, [])

    # as many occupied cells as the budget after the marking passes
    quadrants = [(20, 20, 3, True), (24, 30, 3, True), (100, 22, 1, True), (30, 90, 8, True),
                 (34, 92, 8, True), (40, 100, 2, True), (90, 100, 5, True)]
    lv = run.add(128, 128, 4, quadrants)
    assert lv["stats"].depth == 1 and not lv["stats"].ranked
    lv = run.add(128, 128, 16, all_high(grid_points(128, 128, step=3), lambda x, y: (x * y) % 5))
    assert lv["stats"].depth == 2 and not lv["stats"].ranked
    run.add(300, 200, 0, with_cells(rng, random_points(rng, 300, 200, 300), [1, 2]))
    run.add(37, 37, 10, [(18, 18, 5, False)], frame_last=True)
    return run


def run_random(rng):
    """Random levels back to back."""
    run = Run("random")
    for i in range(14):
        width = int(rng.integers(16, 900))
        height = int(rng.integers(16, 500))
        count = int(rng.integers(0, 3000))
        if rng.random() < 0.5:
            points = random_points(rng, width, height, count)
        else:
            points = grid_points(width, height, step=int(rng.integers(2, 6)),
                                 keep=float(rng.random()), rng=rng)
        responses = rng.integers(-200, 200, size=int(rng.integers(1, 30)))
        cands = with_cells(rng, points, list(responses), mixed=float(rng.random()) * 0.6)
        budget = int(rng.choice([0, 1, 2, 5, 16, 17, 64, 255, 256, int(rng.integers(0, 257))]))
        run.add(width, height, budget, cands, frame_last=i % 8 == 7)
    return run


def run_saturate(rng):
    """More than 65,535 dropped candidates in one level: the count saturates."""
    run = Run("saturate")
    lv = run.add(600, 600, 256, with_cells(rng, grid_points(600, 600), list(range(-9, 9)), mixed=0.2))
    listed = lv["listed"]
    assert listed.dropped_full + listed.dropped_quota > 65535 and listed.dropped == 65535
    run.add(200, 100, 30, with_cells(rng, grid_points(200, 100), [1, 2, 3]), frame_last=True)
    return run


def run_reset(rng):
    """Levels for the run that resets the core in mid-traffic and sends them again."""
    run = Run("reset")
    for i in range(4):
        width = int(rng.integers(200, 500))
        height = int(rng.integers(100, 300))
        cands = with_cells(rng, grid_points(width, height, step=3, keep=0.6, rng=rng), list(range(-30, 30)))
        run.add(width, height, int(rng.integers(1, 257)), cands, frame_last=i == 3)
    return run


def run_writer_full_band(rng):
    """The last band of a full 1280x800 level: low entries fill its places before a high corner."""
    run = Run("writer_full_band")
    cands = []
    for band in range(24):
        y0 = max(TILE_HALF, 32 * band)
        cands += [(TILE_HALF + 12 * i, y0 + 2 * (i // 100), int(rng.integers(-50, 50)), True) for i in range(100)]
    lows = [(32 * (i % 28) + 4 * (i // 28) + 2, 768 + 2 * (i // 224), 3, False) for i in range(120)]
    highs = [(100, 776, 70, True), (1130, 778, 60, True), (420, 780, 65, True)]
    cands += sorted(lows, key=lambda c: (c[1], c[0])) + highs
    lv = run.add(1280, 800, 256, cands, frame_last=True)
    entries = lv["listed"].entries
    assert all(h in entries for h in highs), "a high corner of the last band was dropped"
    assert lv["listed"].dropped_full > 0 and lv["listed"].removed_cell > 0
    return run


def band_dense_level(rng, width):
    """A band end that compacts about 60 entries, then a dense first row of the next band."""
    cands = [(TILE_HALF, TILE_HALF, 3, False)]
    for i in range(62):
        x = 40 + 16 * i
        y = TILE_HALF + 2 * (i % 4)
        cands.append((x, y, int(rng.integers(-50, 50)), (i // 2) % 3 != 2))
    cands.append((24, 28, 40, True))
    cands.sort(key=lambda c: (c[1], c[0]))
    for y in (32, 34):
        cands += [(x, y, int(rng.integers(-50, 50)), True) for x in range(TILE_HALF, width - TILE_HALF, 2)]
    return cands


def run_band_dense(rng, name="band_dense"):
    """Candidates arrive at full rate while a band-end compaction owns the list port."""
    run = Run(name)
    for i, width in enumerate((1280, 2048)):
        lv = run.add(width, 80, 256, band_dense_level(rng, width), frame_last=i == 1)
        listed = lv["listed"]
        assert listed.removed_cell == 1 and len(listed.entries) > 1000 and listed.entries[0][:2] == (40, 18)
    return run


def run_band_dense_single(rng):
    return run_band_dense(rng, "band_dense_single")


RUNS = {
    "writer_overflow": run_writer_overflow,
    "writer_cells": run_writer_cells,
    "budgets": run_budgets,
    "ties": run_ties,
    "small": run_small,
    "random": run_random,
    "saturate": run_saturate,
    "reset": run_reset,
    "writer_full_band": run_writer_full_band,
    "band_dense": run_band_dense,
    "band_dense_single": run_band_dense_single,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.runs:
        rng = np.random.default_rng([args.seed, list(RUNS).index(name)])
        run = RUNS[name](rng)
        path = run.write(args.out)
        print(f"vectors {name}: {len(run.levels)} levels -> {path}")
        for line in run.summary():
            print(line)


if __name__ == "__main__":
    main()
