"""Synthesized standard cells against the release 1.1 target"""

import re
import sys

# specification, section Unit storage and rate: release 1.1 synthesizes to
# at most 80,000 standard cells (release 1.0: 105,742)
CELL_LIMIT = 80000

# a cell line of the report: count, area, cell name
CELL_LINE = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)\s*$")


def fail(message):
    print(f"measure_synth: {message}", flush=True)
    print("MEASURE FAIL", flush=True)
    sys.exit(1)


def hierarchy_lines(path):
    """Lines of the report's whole-design section."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"missing file {path} ({error.strerror})")
    for index, line in enumerate(lines):
        if line.strip() == "=== design hierarchy ===":
            return lines[index + 1:]
    fail(f"no design hierarchy section in {path}")


def standard_cells(lines):
    """Count of every standard cell in the whole design, by cell name."""
    counts = {}
    for line in lines:
        match = CELL_LINE.match(line)
        if match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    return counts


def main():
    if len(sys.argv) != 2:
        fail("usage: measure_synth.py SYNTH_STAT")
    counts = standard_cells(hierarchy_lines(sys.argv[1]))
    if not counts:
        fail(f"no standard cell counted in {sys.argv[1]}")
    total = sum(counts.values())
    flops = sum(count for name, count in counts.items() if name.startswith(("DFF", "SDF")))
    print(f"MEASURE synthesized_cells {total} cells", flush=True)
    print(f"MEASURE synthesized_flops {flops} cells", flush=True)
    if total > CELL_LIMIT:
        fail(f"{total} synthesized cells are over the limit of {CELL_LIMIT}")
    print("MEASURE PASS", flush=True)


if __name__ == "__main__":
    main()
