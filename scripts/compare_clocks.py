#!/usr/bin/env python3
"""Compares the clock insertion delay of revision B with the base's, from the two clock reports."""

import argparse
import pathlib
import re
import sys

CORNERS = ["SS", "TT", "FF"]
NUMBER = r"(-?[0-9.,]+)"
REGISTER_LINE = re.compile(rf"^(SS|TT|FF)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+", re.MULTILINE)
PORT_LINE = re.compile(rf"^(SS|TT|FF)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+\S", re.MULTILINE)


def read_report(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        sys.exit(f"FAIL read: {error}")
    if "clock report: 0 failed" not in text:
        sys.exit(f"FAIL read: {path} is not a clock report that passed")
    registers_part, _, ports_part = text.partition("port registers against the mean register arrival")
    figures = {}
    for match in REGISTER_LINE.finditer(registers_part):
        figures[match.group(1)] = {"mean": float(match.group(4))}
    for match in PORT_LINE.finditer(ports_part):
        if match.group(1) in figures:
            mean = figures[match.group(1)]["mean"]
            figures[match.group(1)]["earliest port register"] = mean + float(match.group(4))
            figures[match.group(1)]["latest port register"] = mean + float(match.group(5))
    for corner in CORNERS:
        if len(figures.get(corner, {})) != 3:
            sys.exit(f"FAIL read: {path} gives no register and port register arrivals at {corner}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    args = parser.parse_args()
    base = read_report(args.base)
    revision = read_report(args.revision)

    failures = 0
    print(f"{'corner':<7} {'arrival':<24} {'base':>7} {'rev B':>7} {'change':>7}")
    for corner in CORNERS:
        for name, was in base[corner].items():
            now = revision[corner][name]
            change = now - was
            ok = abs(change) <= args.tolerance
            failures += not ok
            print(f"{corner:<7} {name:<24} {was:7.1f} {now:7.1f} {change:+7.1f}  {'PASS' if ok else 'FAIL'}")
    if failures:
        print(f"clocks: FAIL, {failures} arrivals moved by more than {args.tolerance:g} ps")
        sys.exit(1)
    print(f"clocks: PASS, every arrival within {args.tolerance:g} ps of the base")


if __name__ == "__main__":
    main()
