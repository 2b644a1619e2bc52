#!/usr/bin/env python3
"""Back-end unit test vectors.

Writes one folder per vector set into the output folder: the level images as
memory words (mem.txt), the survivor items fed to the back end (items.txt) and
the record beats that the model gives for them (expect.txt). The files are
generated, never committed.
"""

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from orb_model import brief, gauss, orient  # noqa: E402

TILE_HALF = 18
TILE = 2 * TILE_HALF + 1
BINS = 32
MASK64 = (1 << 64) - 1


def level_stride(width, extra_words=0):
    return 16 * ((width + 15) // 16 + extra_words)


def keypoint_beats(level, tag, x, y, resp, bin_index, desc):
    """Keypoint record, interface description section "Records"."""
    header = ((0b01 << 62) | (level << 59) | (bin_index << 54) | (y << 43) | (x << 32)
              | ((resp & 0xFFFF) << 16) | tag)
    return [header] + [(desc >> (64 * k)) & MASK64 for k in range(4)]


def frame_end_beat(tag, count, dropped):
    """Frame-end record, interface description section "Records"."""
    return (0b10 << 62) | (count << 48) | (dropped << 32) | tag


class Level:
    def __init__(self, image, base, stride, level, tag, frame_last, dropped):
        self.image = image
        self.height, self.width = image.shape
        self.base = base
        self.stride = stride
        self.level = level
        self.tag = tag
        self.frame_last = frame_last
        self.dropped = dropped
        self.points = []


class VectorSet:
    def __init__(self, name):
        self.name = name
        self.levels = []
        self.bins = []

    def write(self, out):
        folder = out / self.name
        folder.mkdir(parents=True, exist_ok=True)
        words = {}
        for lvl in self.levels:
            for row in range(lvl.height):
                line = np.zeros(lvl.stride, dtype=np.uint8)
                line[:lvl.width] = lvl.image[row]
                addr = lvl.base + row * lvl.stride
                for k in range(0, lvl.stride, 16):
                    words[(addr + k) >> 4] = int.from_bytes(line[k:k + 16].tobytes(), "little")
        with open(folder / "mem.txt", "w") as f:
            for word in sorted(words):
                f.write(f"{word:010x} {words[word]:032x}\n")

        items = []
        beats = []
        frame_count = 0
        frame_dropped = 0
        for lvl in self.levels:
            for x, y, resp in lvl.points:
                tile = orient.tile_at(lvl.image, x, y)
                bin_index = orient.angle_bin(*orient.moments(tile))
                desc = brief.descriptor(gauss.smooth_patch(tile), bin_index)
                self.bins.append(bin_index)
                items.append((0, x, y, resp & 0xFFFF, lvl))
                for k, beat in enumerate(keypoint_beats(lvl.level, lvl.tag, x, y, resp, bin_index, desc)):
                    beats.append((int(k == 4), beat))
                frame_count += 1
            items.append((1, 0, 0, 0, lvl))
            frame_dropped = min(0xFFFF, frame_dropped + lvl.dropped)
            if lvl.frame_last:
                beats.append((1, frame_end_beat(lvl.tag, frame_count, frame_dropped)))
                frame_count = 0
                frame_dropped = 0

        with open(folder / "items.txt", "w") as f:
            for level_end, x, y, resp, lvl in items:
                f.write(f"{level_end:x} {x:03x} {y:03x} {resp:04x} {lvl.level:x} {lvl.base:010x} "
                        f"{lvl.stride:04x} {lvl.tag:04x} {int(lvl.frame_last):x} {lvl.dropped:04x} "
                        f"{lvl.width:03x} {lvl.height:03x}\n")
        with open(folder / "expect.txt", "w") as f:
            for last, beat in beats:
                f.write(f"{last:x} {beat:016x}\n")
        keypoints = sum(len(lvl.points) for lvl in self.levels)
        print(f"  {self.name}: {len(self.levels)} levels, {keypoints} keypoints, "
              f"{len(beats)} beats, {len(words)} memory words")


def texture(rng, height, width, smooth=2):
    """Random image with some spatial correlation, so the descriptors vary."""
    noise = rng.integers(0, 256, size=(height + 2 * smooth, width + 2 * smooth)).astype(np.int64)
    kernel = 2 * smooth + 1
    acc = np.zeros((height, width), dtype=np.int64)
    for dy in range(kernel):
        for dx in range(kernel):
            acc += noise[dy:dy + height, dx:dx + width]
    acc //= kernel * kernel
    spread = (acc - acc.mean()) * 3 + 128
    return np.clip(spread, 0, 255).astype(np.uint8)


def ramp_tile(rng, angle_deg, slope=3.0, jitter=6):
    """Tile whose intensity grows towards the given angle (x right, y down)."""
    offsets = np.arange(-TILE_HALF, TILE_HALF + 1)
    u = offsets[None, :]
    v = offsets[:, None]
    phase = math.radians(angle_deg)
    values = 128 + slope * (u * math.cos(phase) + v * math.sin(phase))
    values = values + rng.integers(-jitter, jitter + 1, size=values.shape)
    return np.clip(np.rint(values), 0, 255).astype(np.uint8)


def tie_tile(rng, direction):
    """Ramp tile whose moments (m10, m01) are an exact multiple of the given
    direction, so that the cross product with it is zero: the pixels of the
    row v = 0 set m10 and those of the column u = 0 set m01."""
    angle = math.degrees(math.atan2(direction[1], direction[0]))
    tile = ramp_tile(rng, angle).astype(np.int64)
    m10, m01 = orient.moments(tile)
    scale = max(1, round((m10 * direction[0] + m01 * direction[1])
                         / (direction[0] ** 2 + direction[1] ** 2)))
    error = [scale * direction[0] - m10, scale * direction[1] - m01]
    for axis in range(2):
        for magnitude in range(15, 0, -1):
            for offset in (magnitude, -magnitude):
                row, column = (TILE_HALF, TILE_HALF + offset) if axis == 0 else (TILE_HALF + offset, TILE_HALF)
                step = int(np.clip(round(error[axis] / offset), -tile[row, column], 255 - tile[row, column]))
                tile[row, column] += step
                error[axis] -= step * offset
    m10, m01 = orient.moments(tile)
    assert error == [0, 0] and m10 * direction[1] == m01 * direction[0]
    return tile.astype(np.uint8)


def bins_set(rng):
    """One level with a tile of every angle bin, a flat tile, tiles whose
    moments lie exactly on a bin boundary or an axis, and textured tiles."""
    across, down = 8, 5
    width, height = TILE * across, TILE * down
    image = texture(rng, height, width)
    slots = [(TILE_HALF + TILE * i, TILE_HALF + TILE * j) for j in range(down) for i in range(across)]
    order = rng.permutation(len(slots))
    ties = [(orient.BOUNDARY_COS[j], orient.BOUNDARY_SIN[j]) for j in (3, 8, 20, 31)] + [(1, 0), (-1, 0)]
    kinds = list(range(BINS)) + ["flat"] + ties
    kinds += ["texture"] * (len(slots) - len(kinds))
    for slot_index, kind in zip(order, kinds):
        x, y = slots[slot_index]
        area = np.s_[y - TILE_HALF:y + TILE_HALF + 1, x - TILE_HALF:x + TILE_HALF + 1]
        if kind == "flat":
            image[area] = 97
        elif isinstance(kind, tuple):
            image[area] = tie_tile(rng, kind)
        elif kind != "texture":
            image[area] = ramp_tile(rng, kind * 360.0 / BINS)
    lvl = Level(image, base=0x0F_FFFF_7F30 & ~0xF, stride=level_stride(width, 3), level=0,
                tag=0x5A01, frame_last=True, dropped=123)
    lvl.points = [(x, y, int(rng.integers(-32768, 32768))) for x, y in sorted(slots, key=lambda p: (p[1], p[0]))]
    vs = VectorSet("bins")
    vs.levels.append(lvl)
    return vs


def random_points(rng, width, height, count):
    points = {(TILE_HALF, height - TILE_HALF - 1), (width - TILE_HALF - 1, TILE_HALF),
              (TILE_HALF, TILE_HALF), (width - TILE_HALF - 1, height - TILE_HALF - 1)}
    while len(points) < count:
        points.add((int(rng.integers(TILE_HALF, width - TILE_HALF)),
                    int(rng.integers(TILE_HALF, height - TILE_HALF))))
    return sorted(points, key=lambda p: (p[1], p[0]))


def frames_set(rng):
    """Two frames: three levels with saturating dropped counts, then a frame
    whose last level has no keypoint."""
    vs = VectorSet("frames")
    base = 0x12_3456_7000
    plan = [
        (0x0101, [(160, 120, 14, 40000), (133, 100, 10, 30000), (110, 83, 6, 5)]),
        (0x0102, [(96, 64, 5, 7), (80, 53, 0, 0)]),
    ]
    for tag, sizes in plan:
        for level, (width, height, count, dropped) in enumerate(sizes):
            stride = level_stride(width, level % 2)
            lvl = Level(texture(rng, height, width), base, stride, level, tag,
                        frame_last=(level == len(sizes) - 1), dropped=dropped)
            if count:
                lvl.points = [(x, y, int(rng.integers(-32768, 32768)))
                              for x, y in random_points(rng, width, height, count)]
            vs.levels.append(lvl)
            base += stride * height + 16 * int(rng.integers(1, 40))
    return vs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    print(f"back-end vectors, seed {args.seed}")
    bins = bins_set(rng)
    bins.write(args.out)
    missing = sorted(set(range(BINS)) - set(bins.bins))
    if missing:
        print(f"ERROR: angle bins without a keypoint: {missing}")
        return 1
    print(f"  bins: every one of the {BINS} angle bins is covered")
    frames_set(rng).write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
