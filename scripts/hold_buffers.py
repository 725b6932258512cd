#!/usr/bin/env python3
"""Count and area of the hold-repair buffers in a routed DEF, against a largest count."""

import argparse
import re
import sys

# Bytecode caching is off, so that importing the shared module leaves nothing in scripts/.
sys.dont_write_bytecode = True
from layout_common import Report, physical_kind, placed_instances, read_def, read_lef_masters, read_settings

HOLD_NAME = re.compile(r"hold\d+$")

# The LEFs give no cell function, so a buffer is known by the kit's BUF and HB families.
BUFFER_MASTER = re.compile(r"(BUFx|HB)\d\w*_ASAP7_75t_(R|L|SL)$")


def is_buffer(masters, master):
    if master not in masters or not BUFFER_MASTER.match(master):
        return False
    return masters[master]["class"] == "CORE" and not physical_kind(masters[master])


def cell_area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--max", type=int, required=True, help="largest number of hold buffers")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings")
    args = parser.parse_args()
    if args.max < 0:
        sys.exit(f"hold buffers: --max {args.max} is not a count")

    # DEF CHECKS
    try:
        with open(args.def_file) as layout:
            text = layout.read()
    except FileNotFoundError:
        sys.exit(f"hold buffers: {args.def_file} is missing")
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"hold buffers: cannot read {args.def_file}: {error}")
    declared = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;.*?^\s*END COMPONENTS", text, re.M | re.S)
    if not declared:
        sys.exit(f"hold buffers: {args.def_file} has no COMPONENTS section")

    settings = read_settings(args.settings, ["cell_lefs", "macro_lef"])
    masters, _ = read_lef_masters(settings["cell_lefs"].split() + [settings["macro_lef"]])
    try:
        design = read_def(args.def_file)
    except AttributeError:
        sys.exit(f"hold buffers: cannot parse {args.def_file}, which lacks its UNITS or DIEAREA line")
    except ValueError as error:
        sys.exit(f"hold buffers: cannot parse {args.def_file}: {error}")

    # HOLD BUFFERS
    components = design["components"]
    by_master = {}
    not_buffers = []
    unplaced = []
    for name, (master, location) in components.items():
        if not HOLD_NAME.match(name):
            continue
        if not is_buffer(masters, master):
            not_buffers.append(f"{name} ({master})")
            continue
        by_master[master] = by_master.get(master, 0) + 1
        if location is None:
            unplaced.append(name)
    count = sum(by_master.values())
    area = sum(number * cell_area(masters, master) for master, number in by_master.items())

    # Macros, taps, fill, decap and end caps are left out of the standard cells.
    _, cells, _, _ = placed_instances(design, masters)
    cells_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cells)

    print(f"hold buffers of {args.def_file}")
    print()
    print(f"{'master':<22} {'cells':>7} {'um2':>9}")
    for master, number in sorted(by_master.items(), key=lambda item: (-item[1], item[0])):
        print(f"{master:<22} {number:7,} {number * cell_area(masters, master):9.2f}")
    print(f"{'total':<22} {count:7,} {area:9.2f}")
    print()
    report = Report()
    if cells:
        print(f"share of the standard cells: {100 * count / len(cells):.2f}% of {len(cells):,} cells, "
              f"{100 * area / cells_area:.2f}% of {cells_area:,.1f} um2")
    else:
        report.item(False, "cells", "no placed standard cells in the DEF")

    # VERDICT
    if len(components) != int(declared.group(1)):
        report.item(False, "components", f"read {len(components):,} of the {int(declared.group(1)):,} "
                    "that the DEF declares")
    if not_buffers:
        report.item(False, "masters", f"{len(not_buffers)} hold cells of a master that is not a buffer of the "
                    f"cell LEFs: {'; '.join(not_buffers[:5])}")
    if unplaced:
        report.item(False, "placement", f"{len(unplaced)} hold buffers are not placed: {', '.join(unplaced[:5])}")
    if count > args.max:
        print(f"FAIL hold buffers: {count}, over the limit of {args.max}")
        return 1
    if report.failures:
        print(f"FAIL hold buffers: {count} of at most {args.max}, but {report.failures} of the items above failed")
        return 1
    print(f"PASS hold buffers: {count} of at most {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
