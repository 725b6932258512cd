#!/usr/bin/env python3
"""Writes faulty copies of a metal-only change list, on which the spare check with --taken must fail."""

import argparse
import os
import sys

TIED_SPARE = ("spare_05_inv_0", "INVx2_ASAP7_75t_L", "05")
CHAINED_SPARE = "spare_03_flop_0"


def fail(text):
    sys.exit(f"metal spare faults: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change_list", help="change list of the metal-only stage")
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    args = parser.parse_args()
    try:
        lines = open(args.change_list).read().splitlines()
    except OSError as error:
        fail(str(error))
    spares = [index for index, line in enumerate(lines) if line.split()[:1] == ["spare"]]
    if not spares:
        fail(f"{args.change_list} names no spare")

    # A free spare, still on its ties, listed as taken
    name, cell, cluster = TIED_SPARE
    tied = lines[:spares[-1] + 1] + [f"spare planted {name} {cell} {cluster} 0.000 0.000 0.00"] + lines[spares[-1] + 1:]
    print(f"metal spare faults: {name} listed as taken")

    # The new register left off the list while it stays in its chain
    chained = [line for line in lines if not (line.split()[:1] == ["spare"] and line.split()[2:3] == [CHAINED_SPARE])]
    if len(chained) != len(lines) - 1:
        fail(f"{CHAINED_SPARE} is listed {len(lines) - len(chained)} times")
    print(f"metal spare faults: {CHAINED_SPARE} left off the list")

    # A spare line cut short
    short = list(lines)
    short[spares[0]] = " ".join(short[spares[0]].split()[:5])
    print(f"metal spare faults: line {spares[0] + 1} cut to five words")

    os.makedirs(args.out, exist_ok=True)
    for file_name, content in (("taken_tied.txt", tied), ("chained_untaken.txt", chained), ("short_line.txt", short)):
        with open(os.path.join(args.out, file_name), "w") as output:
            output.write("\n".join(content) + "\n")


if __name__ == "__main__":
    main()
