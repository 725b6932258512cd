#!/usr/bin/env python3
"""Compares two scan chain order files ('CHAIN INSTANCE' lines) flop by flop."""

import argparse
import pathlib
import sys


def read_chains(path):
    chains = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"FAIL read: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            sys.exit(f"FAIL read: {path}:{number} is not a 'CHAIN INSTANCE' line: {line!r}")
        chains.setdefault(int(words[0]), []).append(words[1].replace("\\", ""))
    if not chains:
        sys.exit(f"FAIL read: {path} names no flop")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    args = parser.parse_args()
    base = read_chains(args.base)
    revision = read_chains(args.revision)
    failures = 0

    for chain in sorted(set(base) | set(revision)):
        old = base.get(chain, [])
        new = revision.get(chain, [])
        if old == new:
            print(f"PASS chain {chain}: {len(old)} flops in the same order")
            continue
        failures += 1
        if len(old) != len(new):
            print(f"FAIL chain {chain}: {len(new)} flops, the base has {len(old)}")
        for position, (was, now) in enumerate(zip(old, new)):
            if was != now:
                print(f"FAIL chain {chain}: position {position} holds {now}, the base has {was}")
                break
        missing = sorted(set(old) - set(new))
        added = sorted(set(new) - set(old))
        if missing:
            print(f"FAIL chain {chain}: {len(missing)} flops of the base are missing, such as {missing[0]}")
        if added:
            print(f"FAIL chain {chain}: {len(added)} flops are not in the base's chain, such as {added[0]}")

    flops = sum(len(flops) for flops in base.values())
    if failures:
        print(f"chains: FAIL, {failures} of {len(base)} chains differ from the base")
        sys.exit(1)
    print(f"chains: PASS, {len(base)} chains and {flops} flops as in the base")


if __name__ == "__main__":
    main()
