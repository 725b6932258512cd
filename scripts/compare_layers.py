#!/usr/bin/env python3
"""Compare the wiring of two DEFs layer by layer, for a change that may touch only some layers.

Every net's routing is split into wire segments and vias, each with the layers that it occupies (a via
occupies the cut between two metals, named by its lower and upper metal). A net whose elements differ
on any layer is counted as routed again; an element that differs on a layer outside --allowed fails.
Without --final, the nets of --start with wiring outside --allowed are listed instead."""

import argparse
import re
import sys
from collections import defaultdict


class DefError(Exception):
    pass


def via_layers(name, generated):
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        return {f"V{match.group(1)}", f"M{match.group(1)}", f"M{match.group(2)}"}
    if name in generated:
        return generated[name]
    raise DefError(f"via {name} has no layers")


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DefError(str(error))
    generated = {}
    sections = {"NETS": {}, "SPECIALNETS": {}}
    section = None
    current = None
    text = []
    for line in lines:
        head = line.split()
        if not head:
            continue
        if head[0] in ("NETS", "SPECIALNETS", "VIAS") and len(head) >= 2:
            section = head[0]
            continue
        if head[0] == "END" and len(head) > 1 and head[1] == section:
            section = None
            continue
        if section == "VIAS":
            match = re.match(r"\s*-\s*(\S+)", line)
            if match:
                current = match.group(1)
                generated[current] = set()
            for layer in re.findall(r"\b(M\d|V\d)\b", line):
                generated[current].add(layer)
            continue
        if section in sections:
            match = re.match(r"\s*-\s*(\S+)", line)
            if match:
                current = match.group(1)
                text = sections[section].setdefault(current, [])
            text.append(line)
    if not sections["NETS"]:
        raise DefError(f"{path}: no NETS section")
    return generated, sections


def elements(lines, generated):
    """The net's routing as a set of (layers, text) elements; connections are left out."""
    body = " ".join(lines)
    routing = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", body)[1:]
    result = set()
    for item in routing:
        item = re.split(r"\s\+\s(?!RECT|SHAPE|MASK)|;", item)[0].strip()
        words = item.split()
        if not words:
            continue
        layers = {words[0]}
        for word in words[1:]:
            if word.startswith("VIA") or word in generated:
                layers |= via_layers(word, generated)
        result.add((frozenset(layers), " ".join(words)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final")
    parser.add_argument("--allowed", required=True, help="comma-separated metals that may change, e.g. M1,M2")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    metals = arguments.allowed.split(",")
    allowed = set(metals)
    numbers = sorted(int(m[1:]) for m in metals)
    allowed |= {f"V{n}" for n in numbers if n + 1 in numbers}
    try:
        start_vias, start = read_def(arguments.start)
        if arguments.final is None:
            high = [name for name, lines in sorted(start["NETS"].items())
                    if any(layers - allowed for layers, _ in elements(lines, start_vias))]
            with open(arguments.report, "w") as report:
                report.write(f"# nets of {arguments.start} with wiring outside {' '.join(sorted(allowed))}\n")
                report.writelines(f"{name}\n" for name in high)
            print(f"compare_layers: {len(high)} of {len(start['NETS'])} nets have wiring outside "
                  f"{','.join(sorted(allowed))}")
            return 0
        final_vias, final = read_def(arguments.final)
    except DefError as error:
        print(f"compare_layers: {error}", file=sys.stderr)
        return 1

    rerouted = []
    outside = defaultdict(list)
    for section in ("NETS", "SPECIALNETS"):
        names = set(start[section]) | set(final[section])
        for name in sorted(names):
            before = elements(start[section].get(name, []), start_vias)
            after = elements(final[section].get(name, []), final_vias)
            if before == after:
                continue
            if section == "NETS":
                rerouted.append(name)
            for layers, text in before ^ after:
                for layer in sorted(layers - allowed):
                    outside[layer].append(f"{section} {name}: {text}")

    with open(arguments.report, "w") as report:
        report.write(f"# layers compared by scripts/compare_layers.py: {arguments.start} to {arguments.final}\n")
        report.write(f"allowed {' '.join(sorted(allowed))}\n")
        report.write(f"nets_rerouted {len(rerouted)}\n")
        for name in rerouted:
            report.write(f"rerouted {name}\n")
        for layer in sorted(outside):
            for line in outside[layer]:
                report.write(f"outside {layer} {line}\n")
    changed = sorted(outside)
    print(f"compare_layers: {len(rerouted)} nets routed again; outside {','.join(sorted(allowed))}: "
          + (", ".join(f"{layer} {len(outside[layer])} elements" for layer in changed) if changed else "no change"))
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
