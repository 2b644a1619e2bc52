#!/usr/bin/env python3
"""RTL copy with one register's reset assignment removed."""

import argparse
import json
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--file", required=True, help="RTL file, from the root")
    parser.add_argument("--line", required=True, help="the reset assignment, as written")
    parser.add_argument("--out", required=True, help="folder for the copy")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    out = pathlib.Path(args.out)
    files = json.loads((root / "design.json").read_text())["files"]
    if args.file not in files:
        sys.exit(f"drop_reset_rtl: {args.file} is not a design file")

    # copy every design file
    for name in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text((root / name).read_text())

    # The line must stand once, in the reset branch of its block
    lines = (root / args.file).read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.strip() == args.line]
    if len(matches) != 1:
        sys.exit(f"drop_reset_rtl: '{args.line}' found {len(matches)} times in {args.file}")
    index = matches[0]
    branch = next((line for line in reversed(lines[:index]) if re.search(r"\bif\b|\belse\b", line)), "")
    if not re.search(r"if \(rst\)", branch):
        sys.exit(f"drop_reset_rtl: line {index + 1} of {args.file} is not in a reset branch")

    del lines[index]
    (out / args.file).write_text("".join(lines))
    print(f"drop_reset_rtl: removed '{args.line}' from line {index + 1} of {args.file} in {out}")


if __name__ == "__main__":
    main()
