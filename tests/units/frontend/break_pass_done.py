#!/usr/bin/env python3
"""RTL copy with a faulty pass_done register."""

import argparse
import pathlib
import shutil
import sys

FILE = "orb_pass_ctrl.sv"

# fault: (line as written, replacement)
FAULTS = {
    # pass_done is never cleared once it has risen
    "sticky": ("pass_done_q <= pass_done_d;",
               "pass_done_q <= pass_done_q | pass_done_d;"),
    # pass_done is held by the stall, as a bank register would hold it
    "held": ("assign pass_done_d = ctrl_q.level_end & ~stall;",
             "assign pass_done_d = stall ? pass_done_q : ctrl_q.level_end;"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL folder to copy")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--out", required=True, help="folder for the copy")
    args = parser.parse_args()

    # copy the RTL folder
    source = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    # replace the one line of the fault
    line, replacement = FAULTS[args.fault]
    lines = (source / FILE).read_text().splitlines(keepends=True)
    matches = [index for index, text in enumerate(lines) if text.strip() == line]
    if len(matches) != 1:
        sys.exit(f"break_pass_done: '{line}' found {len(matches)} times in {FILE}")
    index = matches[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = f"{indent}{replacement}\n"
    (out / FILE).write_text("".join(lines))
    print(f"break_pass_done: {args.fault}: line {index + 1} of {FILE} is now '{replacement}' in {out}")


if __name__ == "__main__":
    main()
