#!/usr/bin/env python3

import argparse
import os
import re
import sys

EDGES = ("west", "east", "south", "north")
HEADER = re.compile(r"# name edge order x y layer\b.*\bdie (\S+) x (\S+) um\)\s*$")
NANOMETRES = 1000


class InputError(Exception):
    pass


def ordinal(number):
    if number % 100 in (11, 12, 13):
        return f"{number}th"
    return str(number) + {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")


def length(text, where):
    try:
        return round(float(text) * NANOMETRES)
    except (ValueError, OverflowError):
        raise InputError(f"{where}: '{text}' is not a number") from None


def along(pin):
    return pin["y"] if pin["edge"] in ("west", "east") else pin["x"]


# READING
def read_pin_file(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}") from None
    if not lines:
        raise InputError(f"{path} is empty")
    size = HEADER.match(lines[0])
    if not size:
        raise InputError(f"{path}:1: no pin order header")
    width, height = (length(value, f"{path}:1") for value in size.groups())

    pins = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path}:{line_number}"
        words = line.split()
        if len(words) != 6 or words[1] not in EDGES or not re.fullmatch(r"[0-9]+", words[2]):
            raise InputError(f"{where}: cannot read '{line.strip()}'")
        name, edge, order, x, y, layer = words
        if name in pins:
            raise InputError(f"{where}: {name} is listed twice")
        x, y = length(x, where), length(y, where)
        gaps = dict(zip(EDGES, (x, width - x, y, height - y)))
        if min(gaps.values()) < 0:
            raise InputError(f"{where}: {name} lies outside the die")
        if any(gap < gaps[edge] for gap in gaps.values()):
            raise InputError(f"{where}: {name} is listed on the {edge} edge but lies nearer another edge")
        pins[name] = {"edge": edge, "order": int(order), "x": x, "y": y, "layer": layer}
    if not pins:
        raise InputError(f"{path} lists no pins")

    # Rank by position, checked against the order column. Pins at the same position keep the file's order.
    wrong = []
    for edge in EDGES:
        names = sorted((name for name, pin in pins.items() if pin["edge"] == edge),
                       key=lambda name: (along(pins[name]), pins[name]["order"]))
        wrong += [f"{name} ({edge} edge, {ordinal(rank)} by position, listed {ordinal(pins[name]['order'])})"
                  for rank, name in enumerate(names, 1) if pins[name]["order"] != rank]
    if wrong:
        raise InputError(f"{path}: the order column disagrees with the positions of " + ", ".join(wrong))
    return {"path": path, "width": width, "height": height, "pins": pins}


def least_pitch(pins, edge):
    best = None
    for layer in sorted({pin["layer"] for pin in pins.values() if pin["edge"] == edge}):
        places = sorted(along(pin) for pin in pins.values() if pin["edge"] == edge and pin["layer"] == layer)
        for first, second in zip(places, places[1:]):
            if best is None or second - first < best[0]:
                best = (second - first, layer)
    return f"{best[0] / NANOMETRES:.3f} um on {best[1]}" if best else "none (fewer than two pins on a layer)"


# COMPARISON
def compare(before, after, labels):
    old, new = before["pins"], after["pins"]
    failures = []
    changed = {edge: set() for edge in EDGES}

    def fail(text, name, *edges):
        failures.append(text)
        print(f"FAIL {text}")
        for edge in edges:
            changed[edge].add(name)

    for name in sorted(old.keys() - new.keys()):
        fail(f"pins: {name} is in {labels[0]} but not in {labels[1]}", name, old[name]["edge"])
    for name in sorted(new.keys() - old.keys()):
        fail(f"pins: {name} is in {labels[1]} but not in {labels[0]}", name, new[name]["edge"])

    common = sorted(old.keys() & new.keys())
    for name in common:
        if old[name]["edge"] != new[name]["edge"]:
            fail(f"edge: {name} is on the {new[name]['edge']} edge in {labels[1]} "
                 f"and on the {old[name]['edge']} edge in {labels[0]}", name, old[name]["edge"], new[name]["edge"])
        if old[name]["layer"] != new[name]["layer"]:
            fail(f"layer: {name} is on {new[name]['layer']} in {labels[1]} and on {old[name]['layer']} "
                 f"in {labels[0]}", name, old[name]["edge"])

    # Ranks count only the pins that both files put on the edge, so that a pin which is missing or has moved
    # to another edge is reported once and does not shift the rank of every pin after it.
    for edge in EDGES:
        shared = [name for name in common if old[name]["edge"] == new[name]["edge"] == edge]
        ranks = [{name: rank for rank, name in enumerate(sorted(shared, key=lambda name: pins[name]["order"]), 1)}
                 for pins in (old, new)]
        for name in sorted(shared, key=lambda name: ranks[0][name]):
            if ranks[0][name] != ranks[1][name]:
                fail(f"order: {name} is {ordinal(ranks[1][name])} on the {edge} edge in {labels[1]} "
                     f"and {ordinal(ranks[0][name])} in {labels[0]}", name, edge)

    # Counts and pitch
    for edge in EDGES:
        counts = [sum(pin["edge"] == edge for pin in pins.values()) for pins in (old, new)]
        if changed[edge]:
            print(f"FAIL {edge}: {counts[0]} pins in {labels[0]} and {counts[1]} in {labels[1]}, "
                  f"{len(changed[edge])} differ{'s' if len(changed[edge]) == 1 else ''}")
        elif counts[0] == 0:
            print(f"PASS {edge}: no pins in either file")
        else:
            print(f"PASS {edge}: {counts[0]} pins in both files, in the same order and on the same layers")
    for edge in EDGES:
        if any(pin["edge"] == edge for pins in (old, new) for pin in pins.values()):
            print(f"pitch {edge}: least {least_pitch(old, edge)} in {labels[0]}, "
                  f"{least_pitch(new, edge)} in {labels[1]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compares two pin order files by edge and by order along it.")
    parser.add_argument("before", help="pin order file of the outline taken as the reference")
    parser.add_argument("after", help="pin order file of the outline under check")
    parser.add_argument("--before-label", default="before", help="name of the first file in the messages")
    parser.add_argument("--after-label", default="after", help="name of the second file in the messages")
    args = parser.parse_args()
    labels = (args.before_label, args.after_label)

    try:
        outlines = [read_pin_file(path) for path in (args.before, args.after)]
    except InputError as error:
        print(f"FAIL read: {error}")
        return 2

    for label, outline in zip(labels, outlines):
        print(f"{label}: {outline['path']}, die {outline['width'] / NANOMETRES:.3f} x "
              f"{outline['height'] / NANOMETRES:.3f} um, {len(outline['pins'])} pins")

    failures = compare(*outlines, labels)
    plural = "" if len(failures) == 1 else "s"
    print(f"{'FAIL' if failures else 'PASS'} pin order: {len(failures)} difference{plural}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
