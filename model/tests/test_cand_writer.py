"""Candidate writer tests"""

from orb_model import cand_writer


def band_of_highs(band, count, response=5):
    """count high candidates in band rows, raster order, two pixels apart."""
    out = []
    for i in range(count):
        y = band * 32 + 2 * (i // 500)
        x = 4 * (i % 500)
        out.append((x, y, response, True))
    return out


def test_quotas():
    assert [cand_writer.band_quota(b, 4) for b in range(4)] == [512, 1024, 1536, 2048]
    assert [cand_writer.band_quota(b, 3) for b in range(3)] == [682, 1365, 2048]
    assert cand_writer.band_count(800) == 25 and cand_writer.band_count(33) == 2


def test_quota_on_an_over_full_level():
    bands = [band_of_highs(0, 700), band_of_highs(1, 300), band_of_highs(2, 3000), band_of_highs(3, 100)]
    cands = [c for band in bands for c in band]
    result = cand_writer.write_list(cands, 128)

    # band 0 cut to 512, band 2 saturates at 2,048 then is cut to 1,536
    assert result.dropped_full == 3000 - (2048 - 812)
    assert result.dropped_quota == (700 - 512) + (2048 - 1536)
    assert result.dropped == result.dropped_full + result.dropped_quota
    assert len(result.entries) == 1636
    expected = bands[0][:512] + bands[1] + bands[2][:1536 - 812] + bands[3]
    assert result.entries == expected


def test_cell_rule_per_band():
    cands = [
        (40, 3, 9, False), (70, 3, 9, False), (100, 3, 30, True),
        (45, 10, 25, True), (10, 40, 8, False), (50, 40, 8, False),
    ]
    result = cand_writer.write_list(cands, 64)
    assert result.entries == [(70, 3, 9, False), (100, 3, 30, True), (45, 10, 25, True),
                              (10, 40, 8, False), (50, 40, 8, False)]
    assert result.removed_cell == 1
    assert result.dropped == 0
    assert cand_writer.apply_cell_rule(cands) == result.entries


def test_dropped_high_candidate_still_sets_its_flag():
    # the list is full of entries that the cell rule keeps, so the high
    # candidate is dropped, and its flag still rejects a later low one
    filler = [(2 * (i % 480), 2 * (i // 480), 50, True) for i in range(2046)]
    late = [(1000, 31, 9, False), (1990, 31, 9, False), (2040, 31, 30, True), (2044, 31, 9, False)]
    result = cand_writer.write_list(filler + late, 32)
    assert result.dropped_full == 1
    assert result.removed_cell == 1
    assert result.entries == filler + [(1000, 31, 9, False), (1990, 31, 9, False)]


def test_high_candidate_at_a_full_list_displaces_its_cell_low_entries():
    filler = [(2 * (i % 480), 2 * (i // 480), 50, True) for i in range(2046)]
    late = [(1000, 31, 9, False), (1990, 31, 9, False), (2000, 31, 30, True)]
    result = cand_writer.write_list(filler + late, 32)
    assert result.dropped_full == 0
    assert result.removed_cell == 1
    assert result.entries == filler + [(1000, 31, 9, False), (2000, 31, 30, True)]


def test_removed_low_entries_are_not_counted():
    cands = [(40 + 2 * i, 5, 8, False) for i in range(10)] + [(34, 6, 40, True)]
    result = cand_writer.write_list(cands, 40)
    assert result.entries == [(34, 6, 40, True)]
    assert result.dropped == 0 and result.removed_cell == 10


def test_entry_packing():
    for x, y, r, h in ((0, 0, 0, False), (2047, 2047, -32768, True), (19, 300, 32767, False), (5, 6, -1, True)):
        word = cand_writer.pack_entry(x, y, r, h)
        assert word < 2 ** 39
        assert cand_writer.unpack_entry(word) == (x, y, r, h)
    assert cand_writer.pack_entry(1, 2, -2, True) == (1 << 38) | (0xFFFE << 22) | (2 << 11) | 1


def test_full_list_keeps_a_high_corner_over_rejected_low_entries():
    # band 0 fills its quota of 1,024 with high candidates; band 1 brings 1,050
    # low candidates over cells 0 to 20, of which 1,024 fit, then one high
    # corner in cell 3 and one in cell 30, a few rows lower
    band0 = [(2 * (i % 512), 2 * (i // 512), 50, True) for i in range(1100)]
    lows = [(32 * (i % 21) + 2 * (i // 21 % 16), 32 + 2 * (i // 336), 5, False) for i in range(1050)]
    lows.sort(key=lambda c: (c[1], c[0]))
    highs = [(100, 50, 90, True), (970, 52, 80, True)]
    result = cand_writer.write_list(band0 + lows + highs, 64)

    # both high corners are kept: the one in cell 3 displaces its own cell's
    # low entries, which the cell rule rejects, and the one in cell 30 takes
    # a place that they freed
    assert (100, 50, 90, True) in result.entries
    assert (970, 52, 80, True) in result.entries
    cell3_lows = sum(1 for e in lows[:1024] if e[0] >> 5 == 3)
    assert not any(e[0] >> 5 == 3 and not e[3] for e in result.entries)
    assert len(result.entries) == 2048 - cell3_lows + 2
    assert result.entries == sorted(result.entries, key=lambda c: (c[1], c[0]))
    assert result.dropped_full == 1050 - 1024 and result.removed_cell == cell3_lows


def test_low_candidate_in_a_flagged_cell_takes_no_place():
    # once a cell has a high candidate, its later low candidates are rejected
    # at once, so they neither fill the list nor count as dropped
    filler = [(2 * (i % 480), 2 * (i // 480), 50, True) for i in range(2047)]
    late = [(1000, 31, 30, True), (1004, 31, 9, False), (1990, 31, 9, False)]
    result = cand_writer.write_list(filler + late, 32)
    assert result.entries == filler + [(1000, 31, 30, True)]
    assert result.dropped_full == 1 and result.removed_cell == 1


def test_removals_with_their_holds():
    # band 0 ends with one removal; band 1 fills the list, drops a high
    # candidate, then removes its low entry at the full list
    band0 = [(100, 3, 30, True), (140, 3, 9, False), (200, 3, 9, False), (150, 10, 25, True)]
    filler = [(40 + 4 * (i % 400), 33 + 2 * (i // 400), 50, True) for i in range(2044)]
    band1 = [(2, 32, 9, False)] + filler + [(1000, 61, 30, True), (12, 63, 30, True)]
    result = cand_writer.write_list(band0 + band1, 64)
    assert len(result.compactions) == 2
    end, full = result.compactions

    # 200 lies in a cell without a high candidate, so only the entry at 140 goes
    assert (end.row, end.band, end.full, end.entries, end.first_removed, end.removed) == (32, 0, False, 4, 1, 1)
    assert end.hold_cycles == 1 + 2 * 3
    assert (full.row, full.band, full.full, full.entries, full.first_removed, full.after_drop) == (
        63, 1, True, 2045, 0, True)
    assert full.hold_cycles == 2 * 2045
    assert result.dropped_full == 1
