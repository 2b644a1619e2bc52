#!/usr/bin/env python3
"""Verdict of a fault run: the bench fails on the named chains only."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--expect", required=True, help="chains that must fail, comma separated")
    args = parser.parse_args()

    lines = pathlib.Path(args.log).read_text().splitlines()
    expected = {int(chain) for chain in args.expect.split(",")}
    verdicts = {}
    for line in lines:
        match = re.match(r"scan: chain (\d+) .* (PASS|FAIL)$", line)
        if match:
            verdicts[int(match.group(1))] = match.group(2)

    failed = {chain for chain, verdict in verdicts.items() if verdict == "FAIL"}
    problems = []
    if "BENCH FAIL" not in lines:
        problems.append("no BENCH FAIL")
    if not verdicts:
        problems.append("no chain lines")
    if failed != expected:
        problems.append(f"chains {sorted(failed)} failed, {sorted(expected)} expected")
    if problems:
        print(f"check_faults: {args.log}: {'; '.join(problems)}")
        sys.exit(1)
    print(f"check_faults: bench failed on chains {sorted(failed)} as expected")


if __name__ == "__main__":
    main()
