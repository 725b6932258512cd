#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys

SETTINGS = [
    "revision", "tech_lef", "cell_lefs", "macro_lef", "macro_master", "macro_halo",
    "pair_order", "target_utilization", "revb_strip_share", "utilization_tolerance",
    "region_tolerance", "tap_cell", "side_pin_layers", "north_pin_layers",
    "signal_layers", "clock_layers", "supply_pin_layer", "scan_chain_count",
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failures += 1


def read_settings(path):
    words = " ".join(SETTINGS)
    script = (f"source {{{path}}}\n"
              f"foreach name {{{words}}} {{ puts \"$name\\t[set $name]\" }}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_masters(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
                    pin = None
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["inputs" if words[1] == "INPUT" else "outputs"].append(pin)
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    for kind in ("inputs", "outputs"):
                        if pin in masters[name][kind]:
                            masters[name][kind].remove(pin)
                    pin = None
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, sites


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y),
                     float(step_x) / units, float(step_y) / units))
    design["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components[name.replace("\\", "")] = (master, location)
    design["components"] = components

    pins = {}
    for block in re.split(r"\n\s*-\s+", section(text, "PINS"))[1:]:
        name = block.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", block)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
        }
    design["pins"] = pins

    nets = {}
    layers_used = set()
    for block in re.split(r"\n\s*-\s+", section(text, "NETS"))[1:]:
        name = block.split()[0].replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
                       if not re.match(r"-?\d+$", inst)]
        nets[name] = connections
        layers_used.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", block))
    design["nets"] = nets
    design["routed_layers"] = layers_used
    return design


def rectangle_union_area(rectangles):
    xs = sorted({x for r in rectangles for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rectangle, bounds):
    left, bottom, right, top = rectangle
    result = (max(left, bounds[0]), max(bottom, bounds[1]), min(right, bounds[2]), min(top, bounds[3]))
    return result if result[0] < result[2] and result[1] < result[3] else None


def netlist_cell_area(path, masters):
    area = 0.0
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+\S+\s*\($")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters and masters[match.group(1)]["class"] == "CORE":
                width, height = masters[match.group(1)]["size"]
                area += width * height
    return area


def layer_range(text):
    low, _, high = text.partition("-")
    return low, high or low


def trace_chains(design, masters, count):
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def next_flop(net, seen):
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    continue
                master = components.get(inst, ("", None))[0]
                if master.startswith("SDFH") and pin == "SI":
                    return inst, None
                # Buffers and inverters that repair put on the chain are passed through.
                pins = masters.get(master, {"inputs": [], "outputs": []})
                if len(pins["inputs"]) == 1 and len(pins["outputs"]) == 1 and pin == pins["inputs"][0]:
                    output = net_of.get((inst, pins["outputs"][0]))
                    if output:
                        pending.append(output)
            for inst, pin in nets.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    return None, pin
        return None, None

    chains = []
    for index in range(count):
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        flops, end, seen = [], None, set()
        net = start
        while net:
            flop, end = next_flop(net, seen)
            if flop is None:
                break
            flops.append(flop)
            net = net_of.get((flop, "QN"))
        chains.append((flops, end))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    lefs = settings["cell_lefs"].split() + [settings["macro_lef"]]
    masters, sites = read_lef_masters(lefs)
    design = read_def(args.def_file)
    revision = settings["revision"]
    halo = float(settings["macro_halo"])
    tap_cell = settings["tap_cell"]

    # LAYERS
    for name in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[name])
        ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
        report.item(ok, "layers", f"{name} {settings[name]} within M1-M7")
    above = sorted(design["routed_layers"] - set(SIGNAL_LAYERS) - {"*"})
    report.item(not above, "layers", f"signal wiring above M7: {above or 'none'}")

    # CORE AND MACROS
    rows = design["rows"]
    if not rows:
        sys.exit("no rows in the DEF")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sites[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    die = design["die"]
    macros = {}
    cells = []
    for name, (master, location) in design["components"].items():
        if master not in masters:
            report.item(False, "cells", f"{name} has unknown master {master}")
            continue
        if location is None:
            report.item(False, "cells", f"{name} is not placed")
            continue
        width, height = masters[master]["size"]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (location[0], location[1], location[0] + width, location[1] + height)
        if masters[master]["class"] == "BLOCK":
            macros[name] = (master, box, location[2])
        elif master != tap_cell:
            cells.append((name, box))

    expected = []
    for pair in settings["pair_order"].split():
        expected.append((f"u_{pair}_h0", "R0"))
        expected.append((f"u_{pair}_h1", "MY"))
    named = {}
    for name, macro in macros.items():
        match = re.search(r"u_(zs|color)_b([01])_h([01])", name)
        if match:
            named[f"u_{match.group(1)}_b{match.group(2)}_h{match.group(3)}"] = (name, *macro)
    report.item(len(macros) == 8 and len(named) == 8, "macros", f"{len(macros)} macros, {len(named)} named by bank and half")

    previous_right = core[0]
    order_ok = True
    for index in range(0, len(expected), 2):
        west_key, east_key = expected[index][0], expected[index + 1][0]
        if west_key not in named or east_key not in named:
            order_ok = False
            continue
        _, _, west_box, west_orient = named[west_key]
        _, _, east_box, east_orient = named[east_key]
        west_orient = ORIENTATION.get(west_orient, west_orient)
        east_orient = ORIENTATION.get(east_orient, east_orient)
        report.item(west_orient == "R0" and east_orient == "MY", "macros",
                    f"{west_key} {west_orient} and {east_key} {east_orient}, expected R0 and MY")
        back_to_back = abs(west_box[2] - east_box[0]) < 1e-6
        report.item(back_to_back, "macros", f"{west_key} and {east_key} stand back to back")
        for key, box in ((west_key, west_box), (east_key, east_box)):
            report.item(abs(box[1] - core[1]) < 1e-6, "macros", f"{key} on the south core edge at y {box[1]:.3f}")
        if west_box[0] < previous_right - 1e-3:
            order_ok = False
        previous_right = east_box[2]
    report.item(order_ok, "macros", "pairs west to east in the order " + settings["pair_order"])

    # HALOS
    keepouts = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, (_, box, _) in macros.items()}
    intruders = []
    for name, box in cells:
        for macro, keepout in keepouts.items():
            if clip(box, keepout):
                intruders.append(f"{name} in {macro}")
    report.item(not intruders, "halos", f"{len(intruders)} cells inside a macro halo" + (f", such as {intruders[0]}" if intruders else ""))

    # UTILIZATION
    blocked = [clip(keepout, core) for keepout in keepouts.values()]
    blocked = [box for box in blocked if box]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - rectangle_union_area(blocked)
    placed_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cells)
    if args.netlist:
        start_area = netlist_cell_area(args.netlist, masters)
        source = "synthesized netlist"
    else:
        start_area = placed_area
        source = "placed cells, no netlist given"
    target = float(settings["target_utilization"])
    if revision == "revb":
        target = target / (1 - float(settings["revb_strip_share"]) / 100)
    utilization = 100 * start_area / free_area
    tolerance = float(settings["utilization_tolerance"])
    report.item(abs(utilization - target) <= tolerance, "utilization",
                f"{utilization:.1f}% of {free_area:.0f} um2 free ({source}), target {target:.1f} +-{tolerance:g}")
    print(f"     placed cells {placed_area:.0f} um2, {100 * placed_area / free_area:.1f}% of the free area")

    # REGIONS
    seams = sorted(box[2] for key, (_, _, box, _) in named.items() if key.endswith("_h0"))
    bounds = [core[0]] + seams + [core[2]]
    region_tolerance = float(settings["region_tolerance"])
    scale = start_area / placed_area if placed_area else 0.0
    for index, (left, right) in enumerate(zip(bounds, bounds[1:])):
        region = (left, core[1], right, core[3])
        region_free = (right - left) * (core[3] - core[1]) - rectangle_union_area(
            [b for b in (clip(box, region) for box in blocked) if b])
        region_cells = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cells
                           if left <= (box[0] + box[2]) / 2 < right)
        share = 100 * region_cells * scale / region_free if region_free > 0 else float("inf")
        report.item(abs(share - target) <= region_tolerance, "regions",
                    f"region {index} x {left:.1f}-{right:.1f}: {share:.1f}% at the start"
                    f" ({100 * region_cells / region_free:.1f}% placed), target {target:.1f} +-{region_tolerance:g}")

    # PINS
    side_layers = settings["side_pin_layers"].split()
    north_layers = settings["north_pin_layers"].split()
    strip = 0.0
    if revision == "base":
        share = float(settings["revb_strip_share"]) / 100
        row_height = sites[rows[0][0]][1]
        strip = round(share * free_area / (core[2] - core[0]) / row_height) * row_height
    side_limit = core[3] - strip
    faults = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != settings["supply_pin_layer"]:
                faults.append(f"{name} on {pin['layer']}")
            continue
        if pin["location"] is None:
            faults.append(f"{name} not placed")
            continue
        x, y = pin["location"]
        edges = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        edge = min(edges, key=edges.get)
        wanted = "west" if name.startswith("w_") else "east" if name.startswith("e_") else "north"
        if edge != wanted:
            faults.append(f"{name} on the {edge} edge, expected {wanted}")
        layers = north_layers if wanted == "north" else side_layers
        if pin["layer"] not in layers:
            faults.append(f"{name} on {pin['layer']}, expected {' or '.join(layers)}")
        if wanted != "north" and y > side_limit:
            faults.append(f"{name} at y {y:.2f} above the revision B edge {side_limit:.2f}")
    report.item(not faults, "pins", f"{len(design['pins'])} pins, {len(faults)} misplaced" + (f": {'; '.join(faults[:5])}" if faults else ""))
    clock = design["pins"].get("clk")
    if clock and clock["location"]:
        middle = (die[0] + die[2]) / 2
        report.item(abs(clock["location"][0] - middle) < 0.5, "pins", f"clk at x {clock['location'][0]:.2f}, middle {middle:.2f}")

    # SCAN CHAINS
    count = int(settings["scan_chain_count"])
    chains = trace_chains(design, masters, count)
    lengths = [len(flops) for flops, _ in chains]
    ended = all(end == f"scan_out[{index}]" for index, (_, end) in enumerate(chains))
    report.item(ended and min(lengths) > 0, "scan", f"{count} chains from scan_in to scan_out" + ("" if ended else ", some broken"))
    report.item(max(lengths) - min(lengths) <= 1, "scan", f"chain lengths {min(lengths)} to {max(lengths)}")
    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
    in_chains = {flop for flops, _ in chains for flop in flops}
    report.item(in_chains == scan_flops, "scan", f"{len(in_chains)} of {len(scan_flops)} scan flops on a chain")

    print(f"floorplan check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
