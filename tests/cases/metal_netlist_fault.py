#!/usr/bin/env python3
"""Writes a copy of a final netlist in which the gate that gives one coverage lane its coverage has two
inputs exchanged, so that the lane no longer follows the RTL and the cut-point search must stop."""

import argparse
import re
import sys

LANE = 1
PINS = ("A1", "B")


def fail(text):
    sys.exit(f"metal netlist fault: {text}")


def statements(text):
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)))
        found[match.group(2).strip()] = (match.group(1), pins, match.span(3))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(str(error))
    cells = statements(text)
    driver = {pins[pin]: name for name, (kind, pins, _) in cells.items() for pin in pins if pin in ("Y", "QN")}

    # The lane's register, release 1.2's AND at its D pin, and the AND's input that no register drives
    flops = [name for name, (kind, _, _) in cells.items()
             if kind.startswith("SDFH") and name.lstrip("\\").startswith(f"u_coverage.s1_covered[{LANE}]$")]
    if len(flops) != 1:
        fail(f"{len(flops)} registers u_coverage.s1_covered[{LANE}]")
    gate = driver.get(cells[flops[0]][1].get("D"))
    if gate is None or not cells[gate][0].startswith("AND2"):
        fail(f"s1_covered[{LANE}]/D is not driven by an AND2")
    coverage = [net for pin, net in cells[gate][1].items()
                if pin != "Y" and not cells[driver[net]][0].startswith("SDFH")]
    if len(coverage) != 1:
        fail(f"{gate} has {len(coverage)} inputs that no register drives")

    # Two inputs of the coverage gate exchanged
    name = driver[coverage[0]]
    kind, pins, (start, end) = cells[name]
    if any(pin not in pins for pin in PINS) or pins[PINS[0]] == pins[PINS[1]]:
        fail(f"{name} ({kind}) has no two different nets on {' and '.join(PINS)}")
    body = text[start:end]
    for pin in PINS:
        body = re.sub(rf"\.{pin}\(", f".{pin}_swap(", body, count=1)
    for pin, other in (PINS, PINS[::-1]):
        body = body.replace(f".{pin}_swap(", f".{other}(", 1)
    with open(args.out, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"metal netlist fault: {name.lstrip(chr(92))} ({kind}) takes {pins[PINS[1]]} on {PINS[0]} "
          f"and {pins[PINS[0]]} on {PINS[1]}")


if __name__ == "__main__":
    main()
