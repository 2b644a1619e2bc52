"""Distribution tests"""

import numpy as np
import pytest

from orb_model import distrib


def random_entries(rng, width, height, count, responses):
    """Non-neighbouring points in raster order with responses from a small set."""
    taken = np.zeros((height + 2, width + 2), dtype=bool)
    points = []
    for _ in range(count * 4):
        x = int(rng.integers(0, width))
        y = int(rng.integers(0, height))
        if taken[y:y + 3, x:x + 3].any():
            continue
        taken[y + 1, x + 1] = True
        points.append((y, x))
        if len(points) == count:
            break
    points.sort()
    return [(x, y, int(rng.choice(responses))) for y, x in points]


def dense_entries(width, height, limit=2048):
    """Every other pixel of every other row, responses with many ties."""
    out = []
    for y in range(18, height - 18, 2):
        for x in range(18, width - 18, 2):
            out.append((x, y, (x * 7 + y * 13) % 97 - 40))
    return out[:limit]


def check_survivors(entries, budget, width, height, survivors):
    """Properties that follow from the definition."""
    assert len(survivors) == min(budget, len(entries))
    index = {e: i for i, e in enumerate(entries)}
    order = [index[s] for s in survivors]
    assert order == sorted(order)
    if budget == 0 or len(entries) <= budget:
        return
    k = distrib.tree_depth(width, height)
    counts = distrib.cell_counts(entries, width, height)
    depth = next(d for d in range(k + 1) if counts[d] >= budget)
    shift = k - depth
    cells = {}
    for i, (x, y, r) in enumerate(entries):
        cells.setdefault((x >> shift, y >> shift), []).append((-r, i))
    bests = sorted(min(members) for members in cells.values())
    assert sorted(order) == sorted(i for _, i in bests[:budget])


def test_depth_functions():
    assert distrib.tree_depth(2048, 48) == 11
    assert distrib.tree_depth(1280, 800) == 11
    assert distrib.tree_depth(64, 48) == 6
    assert distrib.tree_depth(65, 16) == 7
    assert [distrib.start_depth(b) for b in (1, 2, 4, 5, 16, 17, 255, 256)] == [0, 1, 1, 2, 2, 3, 4, 4]


def test_hand_example_ties():
    # four cells of side 64 at depth 1 of a 128x128 level
    entries = [(10, 10, 5), (40, 12, 7), (100, 14, 7), (70, 20, 7),
               (20, 80, 3), (90, 90, 2), (110, 100, 9)]
    assert distrib.cell_counts(entries, 128, 128)[:2] == [1, 4]
    assert distrib.distribute(entries, 4, 128, 128) == [(40, 12, 7), (100, 14, 7), (20, 80, 3), (110, 100, 9)]
    assert distrib.distribute(entries, 3, 128, 128) == [(40, 12, 7), (100, 14, 7), (110, 100, 9)]
    assert distrib.distribute(entries, 2, 128, 128) == [(40, 12, 7), (110, 100, 9)]
    assert distrib.distribute(entries, 1, 128, 128) == [(110, 100, 9)]
    assert distrib.distribute(entries, 0, 128, 128) == []
    assert distrib.distribute(entries, 7, 128, 128) == entries
    for budget in range(9):
        assert distrib.distribute_hw(entries, budget, 128, 128)[0] == distrib.distribute(entries, budget, 128, 128)


@pytest.mark.parametrize("budget", [0, 1, 255, 256])
def test_budget_limits_dense(budget):
    for width, height in ((200, 150), (2048, 48), (166, 125)):
        entries = dense_entries(width, height)
        assert len(entries) > 256
        plain = distrib.distribute(entries, budget, width, height)
        hardware, stats = distrib.distribute_hw(entries, budget, width, height)
        assert hardware == plain
        check_survivors(entries, budget, width, height, plain)
        if budget:
            assert stats.passes <= distrib.max_passes(budget, width, height) - 1
            assert stats.cycles <= distrib.cycle_bound(len(entries), stats.passes)


def test_both_implementations_agree_on_random_lists():
    rng = np.random.default_rng(7)
    ranked = 0
    cut_ties = 0
    for trial in range(300):
        width = int(rng.integers(16, 400))
        height = int(rng.integers(16, 300))
        count = int(rng.integers(0, 600))
        responses = rng.integers(-50, 50, size=int(rng.integers(1, 12)))
        entries = random_entries(rng, width, height, count, responses)
        budget = int(rng.choice([0, 1, 2, 3, 5, 16, 17, 64, 100, 255, 256, int(rng.integers(0, 257))]))
        plain = distrib.distribute(entries, budget, width, height)
        ram = distrib.NodeRam(trial)
        hardware, stats = distrib.distribute_hw(entries, budget, width, height, ram)
        assert hardware == plain, (trial, width, height, budget)
        check_survivors(entries, budget, width, height, plain)
        if budget and len(entries) > budget:
            assert stats.cycles <= distrib.cycle_bound(len(entries), stats.passes)
        ranked += stats.ranked
        cut_ties += stats.ranked and stats.at_threshold > budget - stats.above_threshold
    assert ranked > 50 and cut_ties > 20


def test_stale_node_rows_do_not_matter():
    rng = np.random.default_rng(8)
    entries = random_entries(rng, 300, 200, 500, [1, 2, 3])
    results = set()
    for seed in range(6):
        ram = distrib.NodeRam(seed)
        # rows that look like the current pass
        for row in range(0, 256, 2):
            ram.write(row, (seed % 3) << 32 | 0xFFFFFFFF)
        results.add(tuple(distrib.distribute_hw(entries, 40, 300, 200, ram)[0]))
    assert results == {tuple(distrib.distribute(entries, 40, 300, 200))}


def test_back_to_back_levels_share_one_node_ram():
    rng = np.random.default_rng(9)
    ram = distrib.NodeRam(1)
    for level in range(12):
        entries = random_entries(rng, 256, 160, 400, [0, 1, 2])
        budget = int(rng.integers(1, 257))
        assert distrib.distribute_hw(entries, budget, 256, 160, ram)[0] == distrib.distribute(entries, budget, 256, 160)


def test_cycle_bound_figure():
    # the depth can reach k - 1 only, so B = 1 at k = 11 takes 11 passes, not 12
    assert distrib.max_passes(1, 2048, 2048) == 12
    assert distrib.cycle_bound(2048, 12) == 92800
    assert distrib.cycle_bound(2048, 11) == 88672
    assert distrib.cycle_bound(2048, 8) == 76288


def test_deepest_search():
    # four entries in one 4x4 cell keep n[d] at 1 down to depth k - 2
    entries = [(1000, 500, 3), (1002, 500, 1), (1000, 502, 2), (1002, 502, 3)]
    survivors, stats = distrib.distribute_hw(entries, 3, 2048, 2048)
    assert survivors == [(1000, 500, 3), (1000, 502, 2), (1002, 502, 3)]
    assert stats.depth == 10 and stats.passes == 10
    assert stats.cycles <= distrib.cycle_bound(4, stats.passes)
