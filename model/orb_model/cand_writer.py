"""Candidate writer"""

from dataclasses import dataclass, field

LIST_DEPTH = 2048
CELL_SHIFT = 5
BAND_ROWS = 32
COUNT_MAX = 65535


@dataclass
class Compaction:
    """One removal of a band's low entries in flagged cells."""
    row: int
    band: int
    full: bool
    entries: int
    first_removed: int
    removed: int
    after_drop: bool

    @property
    def hold_cycles(self):
        """Front-end hold of the removal: one cycle an entry of the band, two after the first removal."""
        return self.first_removed + 2 * (self.entries - self.first_removed)


@dataclass
class ListResult:
    entries: list = field(default_factory=list)
    dropped_full: int = 0
    dropped_quota: int = 0
    removed_cell: int = 0
    compactions: list = field(default_factory=list)

    @property
    def dropped(self):
        return min(COUNT_MAX, self.dropped_full + self.dropped_quota)


def band_count(height):
    return (height + BAND_ROWS - 1) // BAND_ROWS


def band_quota(band, bands):
    return LIST_DEPTH * (band + 1) // bands


def apply_cell_rule(cands):
    """Keep a low candidate only in a cell without a high one (no list limit)."""
    flagged = {(x >> CELL_SHIFT, y >> CELL_SHIFT) for x, y, _, high in cands if high}
    return [c for c in cands if c[3] or (c[0] >> CELL_SHIFT, c[1] >> CELL_SHIFT) not in flagged]


def write_list(cands, height):
    """Fill one list from (x, y, response, high) candidates in raster order."""
    result = ListResult()
    entries = result.entries
    bands = band_count(height)
    pending = iter(cands)
    cand = next(pending, None)

    def compact(band_start, flags, low_cells, row, full, after_drop):
        """Remove the band's low entries in flagged cells, keeping the order."""
        removed = [i for i, e in enumerate(entries[band_start:]) if not e[3] and (e[0] >> CELL_SHIFT) in flags]
        if removed:
            result.compactions.append(Compaction(row, band, full,
                                                 len(entries) - band_start, removed[0], len(removed), after_drop))
        kept = [e for e in entries[band_start:] if e[3] or (e[0] >> CELL_SHIFT) not in flags]
        result.removed_cell += len(entries) - band_start - len(kept)
        del entries[band_start:]
        entries.extend(kept)
        low_cells -= flags

    for band in range(bands):
        flags = set()
        low_cells = set()
        band_start = len(entries)
        dropped_in_band = False

        # append the band's candidates
        while cand is not None and cand[1] // BAND_ROWS == band:
            x, y, response, high = cand
            cell = x >> CELL_SHIFT
            cand = next(pending, None)

            # a low candidate in a flagged cell is rejected at once
            if not high and cell in flags:
                result.removed_cell += 1
                continue

            # a full list first gives up the band's rejected low entries
            if high:
                flags.add(cell)
            if len(entries) >= LIST_DEPTH and low_cells & flags:
                compact(band_start, flags, low_cells, y, True, dropped_in_band)

            if len(entries) < LIST_DEPTH:
                entries.append((x, y, response, high))
                if not high:
                    low_cells.add(cell)
            else:
                result.dropped_full += 1
                dropped_in_band = True

        # compact out the band's rejected low entries, from the first row of a later band
        end_row = cand[1] if cand is not None else height
        compact(band_start, flags, low_cells, end_row, False, dropped_in_band)

        # cut the list to the band's quota
        quota = band_quota(band, bands)
        if len(entries) > quota:
            result.dropped_quota += len(entries) - quota
            del entries[quota:]

    assert cand is None, "candidate below the last band"
    return result


def pack_entry(x, y, response, high):
    """39-bit list word {high, response, y, x}."""
    return (int(high) << 38) | ((response & 0xFFFF) << 22) | (y << 11) | x


def unpack_entry(word):
    response = (word >> 22) & 0xFFFF
    if response & 0x8000:
        response -= 0x10000
    return word & 0x7FF, (word >> 11) & 0x7FF, response, bool(word >> 38 & 1)
