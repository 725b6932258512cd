#!/usr/bin/env python3

import argparse
import os
import re
import sys

EDGES = ("west", "east", "south", "north")
PIN_EDGES = ("west", "east", "north")   # the floorplan puts no pins on the south edge
SUPPLY_USES = ("POWER", "GROUND")
PIN_FILE_HEADER = re.compile(r"# name edge order x y layer\b.*\bdie (\S+) x (\S+) um")

# DEF orientation of a pin port, applied to its shape offsets
ORIENTATIONS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
                "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
                "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class InputError(Exception):
    pass


def number(text, units, where):
    try:
        return round(float(text) * units)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def read_outline(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    text = open(path).read()
    if PIN_FILE_HEADER.match(text):
        return read_pin_file(path, text)
    if re.search(r"^\s*DIEAREA\b", text, re.M):
        return read_def(path, text)
    if re.search(r"^\s*MACRO\s", text, re.M):
        return read_lef(path, text)
    raise InputError(f"{path} is neither a DEF, a LEF abstract nor a pin order file")


# DEF
def read_def(path, text):
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = [int(x) for x in re.findall(r"^\s*ROW \S+ \S+ (-?\d+) ", text, re.M)]
    section = re.search(r"^\s*PINS (\d+) ;(.*?)^\s*END PINS", text, re.M | re.S)
    if not re.search(r"^\s*END DESIGN", text, re.M):
        raise InputError(f"{path} ends before END DESIGN")
    if not units or not die:
        raise InputError(f"{path} has no UNITS or no rectangular DIEAREA")
    if not rows:
        raise InputError(f"{path} has no ROW, so the west core edge is unknown")
    if not section:
        raise InputError(f"{path} has no complete PINS section")

    pins = {}
    *statements, rest = section.group(2).split(";")
    if rest.strip():
        raise InputError(f"{path}: unterminated pin statement '{rest.strip()[:60]}'")
    for statement in statements:
        tokens = statement.split()
        name, pin = read_def_pin(tokens, f"{path}: pin statement '{' '.join(tokens[:2])}'")
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise InputError(f"{path} declares {section.group(1)} pins and holds {len(pins)}")
    return {"format": "DEF", "units": int(units.group(1)), "die": tuple(int(v) for v in die.groups()),
            "west": min(rows), "west_edge": "west core edge", "pins": pins}


def read_def_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{where}: does not start with '- name'")
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    index = 2

    def point():
        nonlocal index
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise InputError(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")
        index += 4
        return number(tokens[index - 3], 1, where), number(tokens[index - 2], 1, where)

    try:
        while index < len(tokens):
            if tokens[index] != "+":
                raise InputError(f"{where}: cannot read '{tokens[index]}'")
            key = tokens[index + 1]
            index += 2
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = tokens[index]
                index += 1
            elif key == "PORT":
                ports.append({"rects": [], "place": None})
            elif key in ("LAYER", "PLACED", "FIXED", "COVER") and not ports:
                # A pin written without PORT has a single port.
                ports.append({"rects": [], "place": None})
                index -= 2
            elif key == "LAYER":
                layer = tokens[index]
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                ports[-1]["rects"].append((layer, point(), point()))
            elif key in ("PLACED", "FIXED", "COVER"):
                ports[-1]["place"] = (point(), tokens[index])
                index += 1
            elif key != "SPECIAL":
                raise InputError(f"{where}: cannot read '+ {key}'")
    except IndexError:
        raise InputError(f"{where}: ends early") from None

    # Absolute shapes
    for port in ports:
        if not port["rects"] or not port["place"]:
            raise InputError(f"{where}: a port without a shape or a location")
        (x, y), orientation = port["place"]
        if orientation not in ORIENTATIONS:
            raise InputError(f"{where}: unknown orientation {orientation}")
        for layer, *corners in port["rects"]:
            xs, ys = zip(*(ORIENTATIONS[orientation](*corner) for corner in corners))
            pin["shapes"].append((layer, x + min(xs), y + min(ys), x + max(xs), y + max(ys)))
    if not pin["shapes"] or not pin["direction"]:
        raise InputError(f"{where}: no shape or no direction")
    return tokens[1], pin


# LEF
def read_lef(path, text):
    units = re.search(r"^\s*DATABASE MICRONS (\d+)", text, re.M)
    units = int(units.group(1)) if units else 1000
    macro = die = pin = layer = None
    in_obstruction = closed = False
    pins = {}
    for line_number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        where = f"{path}:{line_number}"
        if not words or words[0].startswith("#"):
            continue
        if macro is None:
            macro = words[1] if words[0] == "MACRO" else None
        elif in_obstruction:
            in_obstruction = words != ["END"]
        elif pin is None:
            if words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif words[0] == "SIZE":
                die = (0, 0, number(words[1], units, where), number(words[3], units, where))
            elif words[0] == "OBS":
                in_obstruction = True
            elif words == ["END", macro]:
                closed = True
                break
            elif words[0] not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                raise InputError(f"{where}: cannot read '{line.strip()}'")
        elif words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            corners = words[3:] if words[1] == "MASK" else words[1:]
            if len(corners) != 4:
                raise InputError(f"{where}: cannot read '{line.strip()}'")
            x1, y1, x2, y2 = (number(value, units, where) for value in corners)
            pins[pin]["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words == ["END", pin]:
            if not pins[pin]["shapes"] or not pins[pin]["direction"]:
                raise InputError(f"{where}: pin {pin} has no shape or no direction")
            pin = layer = None
        elif words not in (["PORT"], ["END"]) and words[0] != "SHAPE":
            raise InputError(f"{where}: cannot read '{line.strip()}'")
    if not closed:
        raise InputError(f"{path} has no complete MACRO")
    if die is None:
        raise InputError(f"{path} has no SIZE")
    return {"format": "LEF", "units": units, "die": die, "west": 0, "west_edge": "west die edge", "pins": pins}


# PIN ORDER FILE
# Each pin becomes a shape of no size at its centre, and keeps the edge that the file gives.
def read_pin_file(path, text):
    header, *lines = text.splitlines()
    size = PIN_FILE_HEADER.match(header)
    units = 1000
    die = (0, 0, number(size.group(1), units, path), number(size.group(2), units, path))
    pins = {}
    for line_number, line in enumerate(lines, 2):
        where = f"{path}:{line_number}"
        words = line.split()
        if len(words) != 6 or words[1] not in EDGES or not words[2].isdigit():
            raise InputError(f"{where}: cannot read '{line.strip()}'")
        name, edge, order, x, y, layer = words
        if name in pins:
            raise InputError(f"{where}: {name} is listed twice")
        x, y = number(x, units, where), number(y, units, where)
        gaps = dict(zip(EDGES, (x, die[2] - x, y, die[3] - y)))
        if min(gaps.values()) < 0 or any(gap <= gaps[edge] for other, gap in gaps.items() if other != edge):
            raise InputError(f"{where}: {name} is not inside the die, nearest its {edge} edge")
        along = y if edge in ("west", "east") else x
        pins[name] = {"direction": None, "use": "SIGNAL", "edge": edge, "order": int(order), "along": along,
                      "shapes": [(layer, x, y, x, y)]}

    for edge in EDGES:
        listed = sorted((pin["order"], pin["along"]) for pin in pins.values() if pin["edge"] == edge)
        if [order for order, _ in listed] != list(range(1, len(listed) + 1)):
            raise InputError(f"{path}: the {edge} pins are not numbered 1 to {len(listed)}")
        if any(first[1] > second[1] for first, second in zip(listed, listed[1:])):
            raise InputError(f"{path}: the order of the {edge} pins does not follow their positions")
    return {"format": "pin order", "units": units, "die": die, "west": 0, "west_edge": "west die edge",
            "pins": pins}


# COMPARISON
def bounds(shapes):
    return (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
            max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))


def centre(shapes):
    left, bottom, right, top = bounds(shapes)
    return (left + right) / 2, (bottom + top) / 2


def edge_of(pin, die):
    if "edge" in pin:
        return pin["edge"]
    left, bottom, right, top = bounds(pin["shapes"])
    touched = [edge for edge, hit in zip(EDGES, (left == die[0], right == die[2], bottom == die[1], top == die[3]))
               if hit]
    return touched[0] if len(touched) == 1 else None


def shifted(shapes, dx, dy):
    return sorted((layer, x1 - dx, y1 - dy, x2 - dx, y2 - dy) for layer, x1, y1, x2, y2 in shapes)


def difference(old, new, units):
    if old == new:
        return None
    layers = ["/".join(sorted({shape[0] for shape in shapes})) for shapes in (old, new)]
    sizes = [", ".join(sorted(f"{layer} {(x2 - x1) / units:.3f} x {(y2 - y1) / units:.3f}"
                              for layer, x1, y1, x2, y2 in shapes)) for shapes in (old, new)]
    places = ["({:.3f}, {:.3f})".format(*(value / units for value in centre(shapes))) for shapes in (old, new)]
    if layers[0] != layers[1]:
        return f"changed layer from {layers[0]} to {layers[1]}"
    if sizes[0] != sizes[1]:
        return f"changed shape from {sizes[0]} to {sizes[1]}"
    if places[0] == places[1]:
        return "changed the arrangement of its shapes"
    return f"moved from {places[0]} to {places[1]}"


def compare(base, revb):
    outlines = (base, revb)
    units = base["units"]
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    signals = [{name for name, pin in outline["pins"].items() if pin["use"] not in SUPPLY_USES}
               for outline in outlines]
    common = sorted(signals[0] & signals[1])
    for name in sorted(signals[0] - signals[1]):
        fail(f"pins: {name} is missing in revision B")
    for name in sorted(signals[1] - signals[0]):
        fail(f"pins: {name} is new in revision B")

    # Edges
    edges = [{name: edge_of(outline["pins"][name], outline["die"]) for name in names}
             for outline, names in zip(outlines, signals)]
    for label, side in zip(("the base", "revision B"), edges):
        for name in sorted(name for name, edge in side.items() if edge is None):
            fail(f"pins: {name} is not on exactly one die edge of {label}")
    bad = {edge: set() for edge in EDGES}
    for name, old in edges[0].items():
        new = edges[1].get(name)
        if old and new and old != new:
            fail(f"{old}: {name} moved to the {new} edge")
        if old and old != new:
            bad[old].add(name)

    # Shapes. North pins are taken relative to the west core edge and the outline's own north die edge.
    origins = [(outline["west"], outline["die"][3]) for outline in outlines]
    for name in common:
        edge = edges[0][name]
        if edge is None or edges[1][name] != edge:
            continue
        if edge == "north":
            old, new = (shifted(outline["pins"][name]["shapes"], *origin)
                        for outline, origin in zip(outlines, origins))
        else:
            old, new = (sorted(outline["pins"][name]["shapes"]) for outline in outlines)
        change = difference(old, new, units)
        if change:
            if edge == "north":
                change += f", measured from the {base['west_edge']} and the north die edge"
            fail(f"{edge}: {name} {change}")
            bad[edge].add(name)
        directions = [outline["pins"][name]["direction"] for outline in outlines]
        if directions[0] != directions[1]:
            fail(f"{edge}: {name} changed direction from {directions[0]} to {directions[1]}")
            bad[edge].add(name)

    # North order, west to east
    north = [name for name in common if edges[0][name] == edges[1][name] == "north"]
    order = [sorted(north, key=lambda name, pins=outline["pins"]: (centre(pins[name]["shapes"])[0], name))
             for outline in outlines]
    index = 0
    while index < len(north):
        old, new = order[0][index:index + 2], order[1][index:index + 2]
        if old[0] == new[0]:
            index += 1
        elif len(old) == 2 and old == new[::-1]:
            fail(f"north order: {old[0]} and {old[1]} swapped")
            bad["north"].update(old)
            index += 2
        else:
            fail(f"north order: {new[0]} stands where the base has {old[0]}")
            bad["north"].add(old[0])
            index += 1

    # Supply straps keep layer, x and width; their length follows the outline.
    supplies = [{name: sorted((shape[0], shape[1], shape[3]) for shape in pin["shapes"])
                 for name, pin in outline["pins"].items() if pin["use"] in SUPPLY_USES} for outline in outlines]
    for name in sorted(set(supplies[0]) ^ set(supplies[1])):
        fail(f"supply: {name} is only in {'the base' if name in supplies[0] else 'revision B'}")
    for name in sorted(set(supplies[0]) & set(supplies[1])):
        old, new = supplies[0][name], supplies[1][name]
        for layer, x1, x2 in sorted(set(old) ^ set(new)):
            label = "the base" if (layer, x1, x2) in old else "revision B"
            fail(f"supply: {name} strap on {layer} at x {x1 / units:.3f} to {x2 / units:.3f} is only in {label}")

    # Summary
    for edge in EDGES:
        base_count, revb_count = (list(side.values()).count(edge) for side in edges)
        if edge in PIN_EDGES and not (base_count and revb_count):
            fail(f"{edge}: {base_count} pins in the base and {revb_count} in revision B, "
                 "but this edge must have pins")
        elif bad[edge]:
            print(f"FAIL {edge}: {len(bad[edge])} of {base_count} pins differ")
        elif base_count != revb_count:
            fail(f"{edge}: {base_count} pins in the base and {revb_count} in revision B")
        elif base_count == 0:
            print(f"PASS {edge}: no pins in either outline")
        else:
            print(f"PASS {edge}: {base_count} pins unchanged")
    if base["format"] == "pin order":
        print("supply: not listed in a pin order file")
    elif not supplies[0] or not supplies[1]:
        fail("supply: an outline has no supply pins")
    elif supplies[0] == supplies[1]:
        straps = ", ".join(f"{name} {len(shapes)}" for name, shapes in sorted(supplies[0].items())) or "none"
        print(f"PASS supply: straps unchanged in layer, x and width (straps: {straps})")
    else:
        print("FAIL supply: the supply pins differ")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of the base outline and revision B.")
    parser.add_argument("base", help="DEF, LEF abstract or pin order file of the base outline")
    parser.add_argument("revb", help="the same view of revision B")
    args = parser.parse_args()

    try:
        base = read_outline(args.base)
        revb = read_outline(args.revb)
        if base["format"] != revb["format"] or base["units"] != revb["units"]:
            raise InputError(f"{args.base} and {args.revb} differ in format or units")
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL read: {error}")
        return 1

    for label, path, outline in (("base", args.base, base), ("revision B", args.revb, revb)):
        width, height = ((outline["die"][2] - outline["die"][0]) / outline["units"],
                         (outline["die"][3] - outline["die"][1]) / outline["units"])
        print(f"{label}: {path}, {outline['format']}, die {width:.3f} x {height:.3f} um, {len(outline['pins'])} pins")
    if base["format"] != "DEF":
        # Both outlines have the same core margin, so these offsets differ from the DEF's by that margin alone.
        view = "a LEF abstract" if base["format"] == "LEF" else "a pin order file"
        print(f"north offsets are taken from the west die edge, since {view} has no core")

    failures = compare(base, revb)
    plural = "" if len(failures) == 1 else "s"
    print(f"{'FAIL' if failures else 'PASS'} pin comparison: {len(failures)} difference{plural}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
