#!/usr/bin/env python3
"""Writes a copy of a final DEF in which the first wire segment on M6 of the NETS section is moved, on
which the layer comparison of the metal-only change must fail."""

import argparse
import re
import sys

LAYER = "M6"
SHIFT = 80          # database units across the segment, one M6 pitch


def fail(text):
    sys.exit(f"metal layers fault: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = open(args.def_file).read().split("\n")
    except OSError as error:
        fail(str(error))

    segment = re.compile(rf"^(\s*(?:NEW|\+ ROUTED)\s+{LAYER}\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)(.*)$")
    section = None
    net = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "NETS"
        elif words[:2] == ["END", "NETS"]:
            break
        elif section and words[:1] == ["-"]:
            net = words[1]
        match = segment.match(line) if section else None
        if not match:
            continue
        head, x1, y1, x2, y2, tail = match.groups()
        # A segment along x moves in y, one along y moves in x.
        if y2 == "*":
            y1 = str(int(y1) + SHIFT)
        elif x2 == "*":
            x1 = str(int(x1) + SHIFT)
        else:
            continue
        lines[number] = f"{head}( {x1} {y1} ) ( {x2} {y2} ){tail}"
        with open(args.out, "w") as out:
            out.write("\n".join(lines))
        print(f"metal layers fault: one {LAYER} segment of {net} moved by {SHIFT} units, line {number + 1}")
        return
    fail(f"no straight {LAYER} segment in the NETS section")


if __name__ == "__main__":
    main()
