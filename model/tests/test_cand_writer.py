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
    filler = [(2 * (i % 480), 2 * (i // 480), 50, True) for i in range(2046)]
    late = [(1000, 31, 9, False), (1990, 31, 9, False), (2000, 31, 30, True)]
    result = cand_writer.write_list(filler + late, 32)
    assert result.dropped_full == 1
    assert result.removed_cell == 1
    assert result.entries == filler + [(1000, 31, 9, False)]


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
