#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

# Bytecode caching is off, so that importing the shared module leaves nothing in scripts/.
sys.dont_write_bytecode = True
from layout_common import (Report, cell_area_between, clip, core_box, free_area, keepouts, macros_by_key,
                           netlist_cell_area, placed_instances, read_def, read_lef_masters, read_settings,
                           region_bounds, start_target)

SETTINGS = [
    "revision", "tech_lef", "cell_lefs", "macro_lef", "macro_master", "macro_halo",
    "pair_order", "target_utilization", "revb_strip_share", "revb_target_utilization",
    "compact_target_utilization", "utilization_tolerance",
    "region_tolerance", "tap_cell", "side_pin_layers", "north_pin_layers",
    "signal_layers", "clock_layers", "supply_pin_layer", "scan_chain_count",
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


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
    settings = read_settings(args.settings, SETTINGS)
    lefs = settings["cell_lefs"].split() + [settings["macro_lef"]]
    masters, sites = read_lef_masters(lefs)
    design = read_def(args.def_file)
    revision = settings["revision"]
    halo = float(settings["macro_halo"])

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
    core = core_box(design, sites)
    die = design["die"]
    macros, cells, _, faults = placed_instances(design, masters)
    for fault in faults:
        report.item(False, "cells", fault)

    expected = []
    for pair in settings["pair_order"].split():
        expected.append((f"u_{pair}_h0", "R0"))
        expected.append((f"u_{pair}_h1", "MY"))
    named = macros_by_key(macros)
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
    macro_keepouts = keepouts(macros, halo)
    intruders = []
    for name, box in cells:
        for macro, keepout in macro_keepouts.items():
            if clip(box, keepout):
                intruders.append(f"{name} in {macro}")
    report.item(not intruders, "halos", f"{len(intruders)} cells inside a macro halo" + (f", such as {intruders[0]}" if intruders else ""))

    # UTILIZATION
    blocked = list(macro_keepouts.values())
    core_free = free_area(core, blocked)
    placed_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cells)
    if args.netlist:
        start_area = netlist_cell_area(args.netlist, masters)
        source = "synthesized netlist"
    else:
        start_area = placed_area
        source = "placed cells, no netlist given"
    target = start_target(settings)
    utilization = 100 * start_area / core_free
    tolerance = float(settings["utilization_tolerance"])
    report.item(abs(utilization - target) <= tolerance, "utilization",
                f"{utilization:.1f}% of {core_free:.0f} um2 free ({source}), target {target:.1f} +-{tolerance:g}")
    print(f"     placed cells {placed_area:.0f} um2, {100 * placed_area / core_free:.1f}% of the free area")

    # REGIONS
    bounds = region_bounds(core, named)
    region_tolerance = float(settings["region_tolerance"])
    scale = start_area / placed_area if placed_area else 0.0
    for index, (left, right) in enumerate(zip(bounds, bounds[1:])):
        region_free = free_area((left, core[1], right, core[3]), blocked)
        region_cells = cell_area_between(cells, left, right)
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
        strip = round(share * core_free / (core[2] - core[0]) / row_height) * row_height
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
