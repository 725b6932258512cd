#!/usr/bin/env python3
"""Utilization of a placed or routed DEF, for the whole core and for each floorplan region."""

import argparse
import os
import sys

# Bytecode caching is off, so that importing the shared module leaves nothing in scripts/.
sys.dont_write_bytecode = True
from layout_common import (Report, cell_area_between, core_box, free_area, keepouts,
                           macros_by_key, netlist_cell_area, placed_instances, read_def, read_lef_masters,
                           read_settings, region_bounds, region_names, start_target)

SETTINGS = [
    "revision", "cell_lefs", "macro_lef", "macro_halo", "pair_order", "target_utilization",
    "revb_strip_share", "revb_target_utilization",
    "compact_target_utilization", "utilization_tolerance", "region_tolerance",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings")
    parser.add_argument("--netlist", help="synthesized netlist that set the outline")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        sys.exit(f"utilization: {args.def_file} is missing")
    report = Report()
    settings = read_settings(args.settings, SETTINGS)
    masters, sites = read_lef_masters(settings["cell_lefs"].split() + [settings["macro_lef"]])
    design = read_def(args.def_file)
    if not design["rows"]:
        sys.exit(f"{args.def_file}: no rows")

    # CELLS
    core = core_box(design, sites)
    macros, cells, physical, faults = placed_instances(design, masters)
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cells)
    print(f"utilization of {args.def_file}, revision {settings['revision']}")
    for fault in faults:
        report.item(False, "cells", fault)
    print(f"counted: {len(cells):,} standard cells, {cell_area:,.1f} um2 "
          "(every core cell except taps, fill, decap and end caps)")
    left_out = ", ".join(f"{count:,} {kind}" for kind, count in sorted(physical.items())) or "none"
    print(f"left out: {left_out}")
    if not cells:
        report.item(False, "cells", "no standard cells with logic in the DEF")

    # FREE AREA
    halo = float(settings["macro_halo"])
    blocked = list(keepouts(macros, halo).values())
    core_free = free_area(core, blocked)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"free area: {core_free:,.1f} um2, the core of {core_area:,.1f} um2 less {len(macros)} macros "
          f"and their {halo:g} um halos")

    # Placement and the later stages add buffers, so the region shares are also scaled back to the
    # synthesized area, which is what the targets were set for.
    if args.netlist:
        start_area = netlist_cell_area(args.netlist, masters)
        print(f"at the start: {start_area:,.1f} um2 of synthesized cells, "
              f"{100 * start_area / cell_area if cell_area else 0:.1f}% of the counted area")
    else:
        start_area = cell_area
        print("at the start: no synthesized netlist given, so the counted cells stand for it")
    scale = start_area / cell_area if cell_area else 0.0

    # REGIONS
    named = macros_by_key(macros)
    pair_order = settings["pair_order"].split()
    report.item(len(named) == 2 * len(pair_order), "macros",
                f"{len(named)} macros named by bank and half, {2 * len(pair_order)} expected")
    bounds = region_bounds(core, named)
    names = region_names(pair_order) if len(bounds) == len(pair_order) + 2 else [
        f"region {index}" for index in range(len(bounds) - 1)]
    target = start_target(settings)
    region_tolerance = float(settings["region_tolerance"])
    rows = []
    for name, left, right in zip(names, bounds, bounds[1:]):
        region_free = free_area((left, core[1], right, core[3]), blocked)
        region_cells = cell_area_between(cells, left, right)
        rows.append((name, left, right, region_free, region_cells, region_tolerance))
    tolerance = float(settings["utilization_tolerance"])
    rows.append(("whole core", core[0], core[2], core_free, cell_area, tolerance))

    print()
    print(f"{'region':<12} {'x (um)':<13} {'free um2':>9} {'cells um2':>10} {'layout':>7} {'start':>7}   target")
    verdicts = []
    for name, left, right, region_free, region_cells, allowed in rows:
        if region_free <= 0:
            verdicts.append((False, name, f"no free area between x {left:.1f} and {right:.1f}"))
            continue
        now = 100 * region_cells / region_free
        start = now * scale
        ok = abs(start - target) <= allowed
        print(f"{name:<12} {left:5.1f}-{right:<7.1f} {region_free:9,.1f} {region_cells:10,.1f} "
              f"{now:6.1f}% {start:6.1f}%   {target:.1f} +-{allowed:g}")
        verdicts.append((ok, name, f"{start:.1f}% at the start, target {target:.1f} +-{allowed:g}"))
    print()
    for ok, name, text in verdicts:
        report.item(ok, name, text)

    print(f"utilization: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
