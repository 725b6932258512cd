#!/usr/bin/env python3
"""Writes a faulty copy of a chain order file: two neighbours of chain 3 swapped, the last flop of chain 7 moved to chain 8."""

import sys

source, target = sys.argv[1], sys.argv[2]
entries = [line.split() for line in open(source) if line.strip()]
chain3 = [index for index, entry in enumerate(entries) if entry[0] == "3"]
first, second = chain3[10], chain3[11]
entries[first][1], entries[second][1] = entries[second][1], entries[first][1]
last7 = [index for index, entry in enumerate(entries) if entry[0] == "7"][-1]
entries[last7][0] = "8"
with open(target, "w") as out:
    for entry in entries:
        out.write(" ".join(entry) + "\n")
