#!/usr/bin/env python3
"""Front-end vectors.

Writes one folder per bench run: the level's pixels (rows padded to a
multiple of 48 with random bytes that must not matter), the run's settings,
the model's candidates in raster order and the model's level L+1. The files
are generated, never committed.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from orb_model import fast, harris, nms, pyramid  # noqa: E402

# stall modes of the bench
STALL_NONE = 0
STALL_RANDOM = 1
STALL_PHASES = 2
STALL_PASS_END = 3

# runs: name, width, height, image kind, thresholds, next level written,
# stall mode, stall percent, passes, reset cycle (0 for none)
RUNS = (
    ("textured", 96, 64, "shapes", (7, 20), True, STALL_RANDOM, 30, 1, 0),
    ("odd_width", 79, 61, "shapes", (7, 20), True, STALL_RANDOM, 20, 1, 0),
    ("phases", 83, 45, "shapes", (7, 20), True, STALL_PHASES, 0, 1, 0),
    ("dense", 96, 64, "noise", (1, 12), True, STALL_RANDOM, 25, 1, 0),
    ("no_stall", 100, 50, "shapes", (5, 30), True, STALL_NONE, 0, 1, 0),
    ("back_to_back", 61, 40, "shapes", (7, 20), True, STALL_RANDOM, 40, 2, 0),
    ("no_write", 64, 40, "shapes", (7, 20), False, STALL_RANDOM, 30, 1, 0),
    ("reset", 80, 48, "shapes", (7, 20), True, STALL_RANDOM, 30, 1, 1500),
    ("smallest", 20, 20, "shapes", (7, 20), True, STALL_RANDOM, 30, 1, 0),
    ("one_word", 16, 16, "shapes", (7, 20), False, STALL_RANDOM, 30, 1, 0),
    ("one_tile", 40, 40, "noise", (1, 20), True, STALL_PHASES, 0, 1, 0),
    ("widest", 2048, 40, "shapes", (7, 20), True, STALL_RANDOM, 20, 1, 0),
    ("corners", 240, 112, "corners", (7, 20), True, STALL_RANDOM, 20, 1, 0),
    ("pass_end", 48, 40, "shapes", (7, 20), True, STALL_PASS_END, 30, 9, 0),
)


def shapes_image(rng, width, height):
    """Rectangles and discs of random grey on a noisy background."""
    image = rng.normal(128, 20, (height, width))
    yy, xx = np.mgrid[0:height, 0:width]
    for _ in range(width * height // 150):
        grey = rng.uniform(0, 255)
        if rng.random() < 0.5:
            x0, y0 = rng.integers(-8, width), rng.integers(-8, height)
            w, h = rng.integers(3, 20), rng.integers(3, 20)
            image[max(y0, 0):max(y0 + h, 0), max(x0, 0):max(x0 + w, 0)] = grey
        else:
            cx, cy, r = rng.uniform(0, width), rng.uniform(0, height), rng.uniform(2, 9)
            image[(xx - cx) ** 2 + (yy - cy) ** 2 <= r * r] = grey
    image += rng.normal(0, 6, (height, width))
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


def noise_image(rng, width, height):
    """Uniform noise, for many candidates a group."""
    return rng.integers(0, 256, (height, width), dtype=np.uint8)


def corners_image(rng, width, height):
    """Squares of steps 8 to 255, bright on dark and dark on bright, for the response range."""
    image = np.zeros((height, width), dtype=np.uint8)
    image[height // 2:, :] = 255
    columns = (width - 40) // 24
    steps = np.linspace(8, 255, 2 * columns).round().astype(int)
    rng.shuffle(steps)
    for i, step in enumerate(steps):
        x0 = 20 + 24 * (i % columns)
        y0 = 20 + (height // 2) * (i // columns)
        ground = int(image[y0, x0])
        image[y0:y0 + 12, x0:x0 + 12] = step if ground == 0 else 255 - step
    return image


def candidates(image, thr_low, thr_high):
    """Model candidates (x, y, response, high) in raster order."""
    scores = fast.fast_scores(image)
    responses = harris.harris_responses(image)
    return [(x, y, int(responses[y, x]), high)
            for x, y, _, high in nms.candidates(scores, thr_low, thr_high)]


def cand_word(x, y, response, high):
    """Candidate as the packed 39-bit entry {high, response, y, x}."""
    return (int(high) << 38) | ((response & 0xFFFF) << 22) | (y << 11) | x


def write_run(folder, rng, run):
    name, width, height, kind, (thr_low, thr_high), next_write, stall_mode, stall_percent, passes, reset_at = run
    folder = folder / name
    folder.mkdir(parents=True, exist_ok=True)
    makers = {"shapes": shapes_image, "noise": noise_image, "corners": corners_image}
    image = makers[kind](rng, width, height)

    # Rows padded with bytes the front end must ignore, to a whole number of
    # three-word blocks, which also holds every lane count's whole words
    padded_width = 48 * ((width + 47) // 48)
    padded = rng.integers(0, 256, (height, padded_width), dtype=np.uint8)
    padded[:, :width] = image

    next_width, next_height = pyramid.next_size(width, height)
    next_stride = pyramid.level_stride(next_width)

    # a base off the 256-byte grid, so bursts split at the boundaries
    next_base = 0x12_3456_0000 + 16 * int(rng.integers(1, 16))
    level_next = pyramid.resample(image) if next_write else np.zeros((0, 0), dtype=np.uint8)

    cands = candidates(image, thr_low, thr_high)
    seed = int(rng.integers(1, 1 << 30))

    settings = [width, height, thr_low, thr_high, int(next_write), next_width, next_height,
                next_base, next_stride, stall_mode, stall_percent, passes, reset_at, len(cands), seed,
                padded_width]
    (folder / "settings.hex").write_text("".join(f"{value:x}\n" for value in settings))
    (folder / "pixels.hex").write_text("".join(f"{value:02x}\n" for value in padded.flatten()))
    (folder / "cands.hex").write_text("".join(f"{cand_word(*c):010x}\n" for c in cands) or "0\n")
    (folder / "next.hex").write_text("".join(f"{value:02x}\n" for value in level_next.flatten()) or "0\n")

    two = sum(1 for a, b in zip(cands, cands[1:]) if a[1] == b[1] and b[0] - a[0] < 4)
    responses = [c[2] for c in cands] or [0]
    print(f"  {name}: {width}x{height}, {len(cands)} candidates ({two} within 4 columns), "
          f"responses {min(responses)} to {max(responses)}, "
          f"level L+1 {next_width}x{next_height}{'' if next_write else ' not written'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    print(f"front-end vectors, seed {args.seed}, into {args.out}")
    for run in RUNS:
        write_run(args.out, rng, run)


if __name__ == "__main__":
    main()
