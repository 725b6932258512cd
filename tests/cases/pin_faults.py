#!/usr/bin/env python3

import argparse
import os
import re
import sys

WEST_PIN = "w_quad_data[12]"   # moved north by one track of its layer
NORTH_PIN = "scan_in[3]"       # swapped with its east neighbour


def fail(text):
    sys.exit(f"pin_faults: {text}")


def centre_text(x, y, units):
    return f"({x / units:.3f}, {y / units:.3f})"


# DEF
def def_pins(text):
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail("the DEF has no PINS section")
    for match in re.finditer(r"^\s*- (\S+) .*?;", section.group(1), re.M | re.S):
        statement = match.group(0)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if layer and place and place.group(3) == "N":
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            x, y = int(place.group(1)), int(place.group(2))
            pins[match.group(1)] = {"layer": layer.group(1), "statement": statement, "place": place.group(0),
                                    "x": x, "y": y, "centre": (x + (x1 + x2) / 2, y + (y1 + y2) / 2), "top": y + y2}
    return section.start(1), pins


def track_pitches(text):
    # West pins move along y, so the pitch is that of the layer's horizontal tracks.
    tracks = re.findall(r"^TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M)
    return {layer: int(step) for step, layer in tracks}


def def_fault(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    height = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))
    start, pins = def_pins(text)
    pitches = track_pitches(text)
    if WEST_PIN not in pins or NORTH_PIN not in pins:
        fail(f"{WEST_PIN} or {NORTH_PIN} is missing or not a single port placed N")

    # West pin one track north
    pin = pins[WEST_PIN]
    if pin["layer"] not in pitches:
        fail(f"the DEF has no horizontal tracks on {pin['layer']}")
    pitch = pitches[pin["layer"]]
    moved = pin["place"].replace(f"( {pin['x']} {pin['y']} )", f"( {pin['x']} {pin['y'] + pitch} )")
    replacements = {pin["statement"]: pin["statement"].replace(pin["place"], moved)}
    before = centre_text(*pin["centre"], units)
    after = centre_text(pin["centre"][0], pin["centre"][1] + pitch, units)
    messages = [f"FAIL west: {WEST_PIN} moved from {before} to {after}"]

    # North pin swapped with its east neighbour
    north = sorted((pin["centre"][0], name) for name, pin in pins.items() if pin["top"] == height)
    names = [name for _, name in north]
    neighbour = names[names.index(NORTH_PIN) + 1]
    first, second = pins[NORTH_PIN], pins[neighbour]
    replacements[first["statement"]] = first["statement"].replace(first["place"], second["place"])
    replacements[second["statement"]] = second["statement"].replace(second["place"], first["place"])
    messages.append(f"FAIL north order: {NORTH_PIN} and {neighbour} swapped")

    body = text[start:]
    for old, new in replacements.items():
        body = body.replace(old, new, 1)
    return text[:start] + body, messages, {layer: step / units for layer, step in pitches.items()}


# LEF
def lef_fault(text, pitches):
    units = 1000
    height = round(float(re.search(r"^\s*SIZE \S+ BY (\S+) ;", text, re.M).group(1)) * units)
    blocks = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        rects = [[round(float(value) * units) for value in rect]
                 for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(2))]
        layer = re.search(r"LAYER (\S+) ;", match.group(2)).group(1)
        left, bottom = min(rect[0] for rect in rects), min(rect[1] for rect in rects)
        right, top = max(rect[2] for rect in rects), max(rect[3] for rect in rects)
        blocks[match.group(1)] = {"text": match.group(0), "layer": layer, "top": top,
                                  "centre": ((left + right) / 2, (bottom + top) / 2)}

    def shifted(name, dx, dy):
        def move(rect):
            x1, y1, x2, y2 = (round(float(value) * units) for value in rect.groups())
            corners = (x1 + dx, y1 + dy, x2 + dx, y2 + dy)
            return "RECT  " + " ".join(f"{value / units:.3f}" for value in corners) + " ;"
        return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, blocks[name]["text"])

    pin = blocks[WEST_PIN]
    pitch = round(pitches[pin["layer"]] * units)
    replacements = {pin["text"]: shifted(WEST_PIN, 0, pitch)}
    before = centre_text(*pin["centre"], units)
    after = centre_text(pin["centre"][0], pin["centre"][1] + pitch, units)
    messages = [f"FAIL west: {WEST_PIN} moved from {before} to {after}"]

    names = [name for _, name in sorted((block["centre"][0], name) for name, block in blocks.items()
                                        if block["top"] == height)]
    neighbour = names[names.index(NORTH_PIN) + 1]
    distance = round(blocks[neighbour]["centre"][0] - blocks[NORTH_PIN]["centre"][0])
    replacements[blocks[NORTH_PIN]["text"]] = shifted(NORTH_PIN, distance, 0)
    replacements[blocks[neighbour]["text"]] = shifted(neighbour, -distance, 0)
    messages.append(f"FAIL north order: {NORTH_PIN} and {neighbour} swapped")

    for old, new in replacements.items():
        text = text.replace(old, new, 1)
    return text, messages


# PIN ORDER FILE
def pin_file_fault(text, pitches):
    units = 1000
    header, *lines = text.splitlines()
    pins = {}
    for line in lines:
        if len(line.split()) != 6:
            fail(f"cannot read the pin order line '{line}'")
        name, edge, order, x, y, layer = line.split()
        pins[name] = {"edge": edge, "order": int(order), "x": round(float(x) * units), "y": round(float(y) * units),
                      "layer": layer}
    if WEST_PIN not in pins or NORTH_PIN not in pins:
        fail(f"{WEST_PIN} or {NORTH_PIN} is missing from the pin order file")

    pin = pins[WEST_PIN]
    before = centre_text(pin["x"], pin["y"], units)
    pin["y"] += round(pitches[pin["layer"]] * units)
    messages = [f"FAIL west: {WEST_PIN} moved from {before} to {centre_text(pin['x'], pin['y'], units)}"]

    first = pins[NORTH_PIN]
    neighbour = next(name for name, other in pins.items()
                     if other["edge"] == "north" and other["order"] == first["order"] + 1)
    second = pins[neighbour]
    first["x"], first["y"], second["x"], second["y"] = second["x"], second["y"], first["x"], first["y"]
    messages.append(f"FAIL north order: {NORTH_PIN} and {neighbour} swapped")

    # Renumbered by position, since the comparison rejects a file whose order disagrees with its positions.
    lines = [header]
    for edge in sorted({pin["edge"] for pin in pins.values()}):
        along = "y" if edge in ("west", "east") else "x"
        names = sorted((pin[along], name) for name, pin in pins.items() if pin["edge"] == edge)
        for order, (_, name) in enumerate(names, 1):
            pin = pins[name]
            lines.append(f"{name:24} {edge:5} {order:3} {pin['x'] / units:9.3f} {pin['y'] / units:9.3f} {pin['layer']}")
    return "\n".join(lines) + "\n", messages


def main():
    parser = argparse.ArgumentParser(description="Writes revision B views with a west pin moved and two north pins "
                                                 "swapped.")
    parser.add_argument("out", help="folder for the faulty files and their expected messages")
    parser.add_argument("--def", dest="def_path", required=True, help="revision B DEF")
    parser.add_argument("--lef", help="revision B LEF abstract")
    parser.add_argument("--pins", help="revision B pin order file")
    args = parser.parse_args()
    for path in (args.def_path, args.lef, args.pins):
        if path and not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)

    text, messages, pitches = def_fault(open(args.def_path).read())
    open(os.path.join(args.out, "pin_fault.def"), "w").write(text)
    open(os.path.join(args.out, "messages_def.txt"), "w").write("\n".join(messages) + "\n")

    # The abstract and the pin order file have no tracks, so their pin moves by the DEF's pitch for its layer.
    if args.lef:
        text, messages = lef_fault(open(args.lef).read(), pitches)
        open(os.path.join(args.out, "pin_fault.lef"), "w").write(text)
        open(os.path.join(args.out, "messages_lef.txt"), "w").write("\n".join(messages) + "\n")
    if args.pins:
        text, messages = pin_file_fault(open(args.pins).read(), pitches)
        open(os.path.join(args.out, "pin_fault.pins"), "w").write(text)
        open(os.path.join(args.out, "messages_pins.txt"), "w").write("\n".join(messages) + "\n")


if __name__ == "__main__":
    main()
