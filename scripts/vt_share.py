#!/usr/bin/env python3
"""Share of each threshold voltage among the standard cells of a DEF or a flat netlist."""

import argparse
import os
import re
import sys

# Bytecode caching is off, so that importing the shared module leaves nothing in scripts/.
sys.dont_write_bytecode = True
from layout_common import (Report, physical_kind, read_def, read_lef_masters, read_netlist_instances,
                           read_settings)

FLAVOURS = [("SLVT", "SL"), ("LVT", "L"), ("RVT", "R")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF (.def) or flat netlist (.v)")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.layout):
        sys.exit(f"vt share: {args.layout} is missing")
    report = Report()
    settings = read_settings(args.settings, ["cell_lefs", "macro_lef"])
    masters, _ = read_lef_masters(settings["cell_lefs"].split() + [settings["macro_lef"]])
    if args.layout.endswith(".def"):
        instances = [(master, name) for name, (master, _) in read_def(args.layout)["components"].items()]
    elif args.layout.endswith(".v"):
        instances = read_netlist_instances(args.layout)
    else:
        sys.exit(f"{args.layout}: neither a DEF nor a Verilog netlist")

    # CELLS BY SUFFIX
    counts = {suffix: 0 for _, suffix in FLAVOURS}
    physical = 0
    macros = 0
    unknown = []
    for master, name in instances:
        if master not in masters:
            unknown.append(f"{name} ({master}, not in the LEF)")
            continue
        if masters[master]["class"] == "BLOCK":
            macros += 1
            continue
        if physical_kind(masters[master]):
            physical += 1
            continue
        match = re.search(r"_(SL|L|R)$", master)
        if match:
            counts[match.group(1)] += 1
        else:
            unknown.append(f"{name} ({master}, no Vt suffix)")

    # Taps and fill would only lower the SLVT share, so they are left out of the count.
    total = sum(counts.values())
    print(f"Vt share of {args.layout}")
    print(f"counted: {total:,} standard cells; not counted: macros {macros:,}, "
          f"taps, fill, decap and end caps {physical:,}")
    print()
    print(f"{'Vt':<6} {'suffix':<7} {'cells':>8} {'share':>7}")
    for label, suffix in FLAVOURS:
        share = 100 * counts[suffix] / total if total else 0.0
        print(f"{label:<6} _{suffix:<6} {counts[suffix]:8,} {share:6.1f}%")
    print()

    report.item(not unknown, "masters", f"{len(unknown)} cells of unknown master or Vt"
                + (f": {'; '.join(unknown[:5])}" if unknown else ""))
    if total:
        slvt = 100 * counts["SL"] / total
        report.item(slvt <= args.slvt_limit, "SLVT", f"{slvt:.1f}% of the standard cells, limit {args.slvt_limit:g}%")
    else:
        report.item(False, "SLVT", "no standard cells to count")
    print(f"vt share: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
