#!/usr/bin/env python3

import argparse
import sys


def rank_key(pin):
    return (pin["edge"], pin["y"] if pin["edge"] in ("west", "east") else pin["x"], pin["name"])


def on_edge(pins, edge):
    return sorted((pin for pin in pins if pin["edge"] == edge), key=rank_key)


def renumber(pins):
    counts = {}
    for pin in sorted(pins, key=rank_key):
        counts[pin["edge"]] = counts.get(pin["edge"], 0) + 1
        pin["order"] = counts[pin["edge"]]


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a pin order file with one planted fault "
                                                 "and prints the names of the pins it changed.")
    parser.add_argument("fault", choices=("swap", "swap-position", "move"),
                        help="swap: two neighbouring west pins exchange places and order numbers; "
                             "swap-position: the same, keeping the order column as it was; "
                             "move: the middle east pin goes to the widest gap on the north edge")
    parser.add_argument("source")
    parser.add_argument("fault_file")
    args = parser.parse_args()

    header, *lines = open(args.source).read().splitlines()
    pins = []
    for line in lines:
        name, edge, order, x, y, layer = line.split()
        pins.append({"name": name, "edge": edge, "order": int(order), "x": float(x), "y": float(y),
                     "layer": layer})

    # Middle of the edge, away from its ends
    if args.fault in ("swap", "swap-position"):
        west = on_edge(pins, "west")
        first, second = west[len(west) // 2 - 1:len(west) // 2 + 1]
        first["y"], second["y"] = second["y"], first["y"]
        if args.fault == "swap":
            renumber(pins)
        planted = [first, second]
    else:
        east = on_edge(pins, "east")
        north = on_edge(pins, "north")
        moved = east[len(east) // 2]
        left, right = max(zip(north, north[1:]), key=lambda pair: pair[1]["x"] - pair[0]["x"])
        moved.update(edge="north", x=round((left["x"] + right["x"]) / 2, 3), y=left["y"], layer=left["layer"])
        renumber(pins)
        planted = [moved]

    with open(args.fault_file, "w") as output:
        print(header, file=output)
        for pin in sorted(pins, key=lambda pin: (pin["edge"], pin["order"], pin["name"])):
            print(f"{pin['name']:<24} {pin['edge']:<5} {pin['order']:3d} {pin['x']:9.3f} {pin['y']:9.3f} "
                  f"{pin['layer']}", file=output)
    for pin in planted:
        print(pin["name"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
