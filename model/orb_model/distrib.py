"""Quadtree distribution"""

from dataclasses import dataclass

import numpy as np

RESPONSE_MIN = -32768
RESPONSE_BITS = 16
NODE_ROWS = 256
NO_TAG = 0x7FF
BITMAP_COLUMNS = 32
MARK_CELLS = 3


def tree_depth(width, height):
    """Least k with 2**k >= max(W, H)."""
    k = 0
    while (1 << k) < max(width, height):
        k += 1
    return k


def start_depth(budget):
    """ceil(log4(B))."""
    d = 0
    while 4 ** d < budget:
        d += 1
    return d


def cell_counts(entries, width, height):
    """n[d] for d = 0..k."""
    k = tree_depth(width, height)
    return [len({(x >> (k - d), y >> (k - d)) for x, y, _ in entries}) for d in range(k + 1)]


def distribute(entries, budget, width, height):
    """Survivors of (x, y, response) entries in raster order, from the definition."""
    if budget == 0:
        return []
    if len(entries) <= budget:
        return list(entries)

    k = tree_depth(width, height)
    counts = cell_counts(entries, width, height)
    depth = next(d for d in range(k + 1) if counts[d] >= budget)
    shift = k - depth

    # best of each cell, first in raster order on a tie
    best = {}
    for index, (x, y, response) in enumerate(entries):
        cell = (x >> shift, y >> shift)
        if cell not in best or response > entries[best[cell]][2]:
            best[cell] = index

    # rank when the last split overshoots the budget
    chosen = sorted(best.values())
    if len(chosen) > budget:
        ranked = sorted(chosen, key=lambda i: (-entries[i][2], i))
        chosen = sorted(ranked[:budget])
    return [entries[i] for i in chosen]


@dataclass
class DistribStats:
    depth: int = -1
    passes: int = 0
    cells: int = 0
    ranked: bool = False
    threshold: int = 0
    above_threshold: int = 0
    at_threshold: int = 0
    cycles: int = 0


class NodeRam:
    """Single-port 256x64 node memory with access counting."""

    def __init__(self, seed=None):
        rng = np.random.default_rng(seed)
        self.words = [int(w) for w in rng.integers(0, 2 ** 63, size=NODE_ROWS, dtype=np.uint64)]

    def read(self, row):
        assert 0 <= row < NODE_ROWS, row
        return self.words[row]

    def write(self, row, word):
        assert 0 <= row < NODE_ROWS, row
        assert 0 <= word < 2 ** 64
        self.words[row] = word


def _count_cells(entries, shift, columns, ram, stats):
    """One counting pass: cells of one depth, bitmap of one cell row at a time."""
    rows = (columns + BITMAP_COLUMNS - 1) // BITMAP_COLUMNS
    for row in range(rows):
        ram.write(row, NO_TAG << 32)
    stats.cycles += rows

    cells = 0
    for x, y, _ in entries:
        cell_row = y >> shift
        cell_column = x >> shift
        row = cell_column // BITMAP_COLUMNS
        bit = 1 << (cell_column % BITMAP_COLUMNS)
        word = ram.read(row)
        bits = word & 0xFFFFFFFF if word >> 32 == cell_row else 0
        if not bits & bit:
            cells += 1
        ram.write(row, (cell_row << 32) | bits | bit)
    stats.cycles += 2 * len(entries)
    return cells


def _mark_bests(words, shift, columns, ram, stats):
    """Two passes per cell row: cell maxima, then the first entry at each maximum."""
    rows = (columns + MARK_CELLS - 1) // MARK_CELLS
    for row in range(rows):
        ram.write(row, NO_TAG << 51)
    stats.cycles += rows

    def slot_fields(word, slot):
        field_bits = (word >> (17 * slot)) & 0x1FFFF
        maximum = field_bits & 0xFFFF
        return field_bits >> 16, maximum - 0x10000 if maximum & 0x8000 else maximum

    def set_slot(word, slot, taken, maximum):
        mask = 0x1FFFF << (17 * slot)
        value = ((taken << 16) | (maximum & 0xFFFF)) << (17 * slot)
        return (word & ~mask) | value

    start = 0
    while start < len(words):
        cell_row = (words[start] >> 11 & 0x7FF) >> shift
        end = start
        while end < len(words) and (words[end] >> 11 & 0x7FF) >> shift == cell_row:
            end += 1

        # pass 1: largest response of each cell
        for index in range(start, end):
            x, _, response, _ = _fields(words[index])
            column = x >> shift
            row, slot = divmod(column, MARK_CELLS)
            word = ram.read(row)
            if word >> 51 != cell_row:
                word = cell_row << 51
                for s in range(MARK_CELLS):
                    word = set_slot(word, s, 0, RESPONSE_MIN)
            taken, maximum = slot_fields(word, slot)
            ram.write(row, set_slot(word, slot, taken, max(maximum, response)))

        # pass 2: mark the first entry at the maximum, rewrite every entry
        for index in range(start, end):
            x, _, response, _ = _fields(words[index])
            column = x >> shift
            row, slot = divmod(column, MARK_CELLS)
            word = ram.read(row)
            taken, maximum = slot_fields(word, slot)
            mark = not taken and response == maximum
            if mark:
                ram.write(row, set_slot(word, slot, 1, maximum))
            words[index] = (words[index] & ((1 << 38) - 1)) | (int(mark) << 38)

        stats.cycles += 4 * (end - start)
        start = end


def _fields(word):
    response = (word >> 22) & 0xFFFF
    if response & 0x8000:
        response -= 0x10000
    return word & 0x7FF, (word >> 11) & 0x7FF, response, word >> 38 & 1


def distribute_hw(entries, budget, width, height, ram=None):
    """Survivors as the distribution unit finds them, with its statistics."""
    if ram is None:
        ram = NodeRam(0)
    stats = DistribStats()
    n = len(entries)
    words = [(1 << 38) | ((r & 0xFFFF) << 22) | (y << 11) | x for x, y, r in entries]

    if budget == 0:
        return [], stats

    if n <= budget:
        for row, word in enumerate(words):
            ram.write(row, word & ((1 << 38) - 1))
        stats.cycles += n
        return _read_survivors(ram, n), stats

    # depth search
    k = tree_depth(width, height)
    depth = start_depth(budget)
    while True:
        shift = k - depth
        columns = (width + (1 << shift) - 1) >> shift
        cells = _count_cells(entries, shift, columns, ram, stats)
        if cells >= budget:
            break
        depth += 1
    stats.depth = depth
    stats.passes = depth - start_depth(budget) + 1
    stats.cells = cells

    # marking
    if depth == k - 1:
        words = [w | (1 << 38) for w in words]
        stats.cycles += 2 * n
        assert cells == n
    else:
        _mark_bests(words, shift, columns, ram, stats)
    assert sum(w >> 38 for w in words) == cells

    # ranking
    threshold = RESPONSE_MIN
    above = 0
    if cells > budget:
        stats.ranked = True
        low, high = RESPONSE_MIN, RESPONSE_MIN + (1 << RESPONSE_BITS)
        while high - low > 1:
            middle = (low + high) // 2
            count = sum(1 for w in words if w >> 38 and _fields(w)[2] >= middle)
            stats.cycles += n
            if count >= budget:
                low = middle
            else:
                high, above = middle, count
        threshold = low
    stats.threshold = threshold
    stats.above_threshold = above
    stats.at_threshold = sum(1 for w in words if w >> 38 and _fields(w)[2] == threshold)

    # survivors into the node rows in raster order
    row = 0
    equal_room = budget - above
    for w in words:
        x, y, response, marked = _fields(w)
        if not marked or response < threshold:
            continue
        if response == threshold:
            if equal_room == 0:
                continue
            equal_room -= 1
        ram.write(row, w & ((1 << 38) - 1))
        row += 1
    stats.cycles += n
    assert row == budget
    return _read_survivors(ram, row), stats


def _read_survivors(ram, count):
    return [_fields(ram.read(row))[:3] for row in range(count)]


def cycle_bound(n, passes):
    """Cycle bound of the specification for one level with the given depth passes."""
    return (2 * n + 32) * passes + 21 * n + 256


def max_passes(budget, width, height):
    """Depth passes allowed by the specification, k + 1 - ceil(log4 B)."""
    return tree_depth(width, height) + 1 - start_depth(budget)
