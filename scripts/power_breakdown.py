#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.01
NAME = "power breakdown"

# CELL KINDS
FILL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_")
GATE_CELL = re.compile(r"ICG\w*_ASAP7_")
REGISTER_CELL = re.compile(r"(S?DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_")

# TOP-LEVEL NAMES
# Cells outside the units are known by the names that the flow's stages give them. A name that fits none
# stops the script, so that a new stage's cells are never counted as logic unseen.
TOP_NAMES = [
    (re.compile(r"clkbuf_"), "clock buffers"),
    (re.compile(r"hold\d+$"), "hold buffers"),
    (re.compile(r"(rebuffer|load_slew|remap|split|wire)\d+$"), "repair buffers"),
    (re.compile(r"spare_\d+_\w+$"), "spare cells"),
    (re.compile(r"eco\d+_\w+$"), "release 1.2 cells"),
    (re.compile(r"(scan_out_buffer|port_buffer)_\w+$"), "port buffers"),
    (re.compile(r"_\d+_$"), "top-level logic"),
    (re.compile(r"(FILLER|TAP|PHY)_\w+$"), "fill and tap"),
]
UNIT_PATH = re.compile(r"(g_\w+\[\d+\]\.)?(u_\w+)\.")

# Rows of the breakdown, in the order of the table. Their sum must be power_mw.
GROUPS = [
    ("macro_clock", "macro clock pins (rclk, wclk)"),
    ("macro_pins", "macro data, address and enable pins"),
    ("macro_fixed", "macro fixed charge"),
    ("macro_taps", "macro clock taps"),
    ("clock_buffers", "other clock buffers"),
    ("clock_gates", "clock gates"),
    ("registers", "registers"),
    ("logic", "logic"),
    ("repair", "repair buffers"),
    ("hold", "hold buffers"),
    ("fill", "fill and tap"),
    ("leakage", "leakage"),
]

ACTIVITY_LINE = re.compile(r'set "::so::activity\((?P<name>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def fail(text):
    sys.exit(f"{NAME}: {text}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# INPUTS
def read_instances(path):
    rows = []
    with open(need(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected: {line.strip()[:80]}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number: {line.strip()[:80]}")
            if min(internal, switching, leakage) < 0 or not math.isfinite(total):
                fail(f"{path}:{number}: a negative or infinite power")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total {total} is not the sum of its parts")
            rows.append((fields[0], fields[1], internal * 1e3, switching * 1e3, leakage * 1e3))
    if not rows:
        fail(f"{path}: no instance")
    return rows


# Every line sets one pin's activity, up to the loop that applies them, which closes the file.
def read_activity(path):
    activity = {}
    closing = False
    with open(need(path)) as script:
        for number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            if closing:
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    rate, duty = float(match["rate"]), float(match["duty"])
                except ValueError:
                    fail(f"{path}:{number}: unparsed activity: {line[:80]}")
                activity[match["name"].replace("\\", "")] = (rate, duty)
            elif line.startswith("foreach {objects setter}"):
                closing = True
            else:
                fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if not closing:
        fail(f"{path}: the closing loop is missing, so the file may be cut short")
    if "clk" not in activity:
        fail(f"{path}: no activity of the clock port clk")
    return activity


def read_figures(path):
    try:
        with open(need(path)) as report:
            figures = json.load(report)["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        fail(f"{path}: cannot read its figures: {error}")
    for figure in ("power_mw", "macro_power_mw", "leakage_power_mw", "workload_ns"):
        if not isinstance(figures.get(figure), (int, float)):
            fail(f"{path}: figure {figure} is missing")
    return figures


def read_macro_charge(path):
    try:
        with open(need(path), "rb") as limits:
            charge = tomllib.load(limits)["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{path}: no [power.macro_mw] table ({error})")
    return {cell: float(value) for cell, value in charge.items()}


def block_after(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    fail("a Liberty group is not closed")


def table_energy(block, kind, path, pin):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{", block)
    if not match:
        fail(f"{path}: pin {pin} has no {kind}")
    values = re.search(r"values\s*\(([^)]*)\)", block_after(block, match.start()))
    numbers = [float(value) for value in re.findall(r"[-+0-9.eE]+", values[1])] if values else []
    # A table that varies with slew would need the pin's slew, which the sign-off folder does not give.
    if not numbers or max(numbers) != min(numbers):
        fail(f"{path}: pin {pin} {kind} is not one flat value")
    return numbers[0]


# Energy of a rising and a falling edge on each clock pin of the macro, in pJ.
def read_clock_energy(path, cell):
    text = open(path).read()
    if not re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)", text) and \
            not re.search(r"library\s*\(\s*" + re.escape(cell) + r"\s*\)", text):
        return None
    voltage = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text, re.I)
    if not voltage or not capacitance:
        fail(f"{path}: no voltage or capacitance unit of 1 V or 1 mV and 1 pF or 1 fF")
    unit = (1e-3 if voltage[1] else 1.0) ** 2 * (1e-3 if capacitance[1].lower() == "ff" else 1.0)
    energy = {}
    for match in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{", text):
        block = block_after(text, match.start())
        if not re.search(r"clock\s*:\s*true", block):
            continue
        power = re.search(r"internal_power\s*\(\s*\)\s*\{", block)
        if not power:
            fail(f"{path}: clock pin {match[1]} has no internal power")
        group = block_after(block, power.start())
        energy[match[1]] = (table_energy(group, "rise_power", path, match[1]) * unit,
                            table_energy(group, "fall_power", path, match[1]) * unit)
    if not energy:
        fail(f"{path}: no clock pin")
    return energy


# UNITS
def unit_of(name, units):
    match = UNIT_PATH.match(name)
    if match:
        return match[0][:-1]
    for pattern, kind in TOP_NAMES:
        if pattern.match(name):
            if kind == "clock buffers":
                return clock_buffer_unit(name, units)
            return kind
    fail(f"instance {name} has a name of no unit and of no stage of the flow")


# A clock buffer is named after the net it drives, so a buffer behind a unit's clock gate or on a macro's
# tap carries that unit's name. The others drive the free-running clock.
def clock_buffer_unit(name, units):
    best = None
    for unit, encoded in units.items():
        if f"_{encoded}_" in name + "_" and (best is None or len(encoded) > len(units[best])):
            best = unit
    if best:
        return best
    if re.search(r"_clk$", name):
        return "clock root"
    fail(f"clock buffer {name} drives neither the clock nor a net of a unit")


def unit_family(unit):
    return re.sub(r"\d+", "*", unit.split(".")[-1]) if unit.startswith(("u_", "g_")) else unit


# BREAKDOWN
def breakdown(folder, limits):
    figures = read_figures(os.path.join(folder, "report.json"))
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    charge = read_macro_charge(limits)
    clock_rate = activity["clk"][0]

    energies = {}
    for cell in charge:
        for path in sorted(glob.glob(os.path.join(folder, "power", "macro*.lib"))):
            found = read_clock_energy(path, cell)
            if found:
                energies[cell] = found
                break
        else:
            fail(f"no Liberty of macro {cell} in {os.path.join(folder, 'power')}")

    units = {}
    for name, *_ in rows:
        match = UNIT_PATH.match(name)
        if match:
            units[match[0][:-1]] = re.sub(r"[\[\].]", "_", match[0][:-1])

    groups = dict.fromkeys((key for key, _ in GROUPS), 0.0)
    table = {}
    macros = []
    gate_count = 0
    for name, cell, internal, switching, leakage in rows:
        dynamic = internal + switching
        groups["leakage"] += leakage
        if cell in charge:
            clock_mw = 0.0
            for pin, (rise, fall) in energies[cell].items():
                pin_name = f"{name}.{pin}"
                if pin_name not in activity:
                    fail(f"no activity of the macro clock pin {pin_name}")
                clock_mw += activity[pin_name][0] / 2 * (rise + fall) * 1e-9
            if dynamic - clock_mw < -1e-6:
                fail(f"{name}: the clock pins' {clock_mw:.4f} mW exceed its {dynamic:.4f} mW")
            groups["macro_clock"] += clock_mw
            groups["macro_pins"] += dynamic - clock_mw
            groups["macro_fixed"] += charge[cell]
            macros.append({"instance": name, "clock_mw": clock_mw, "pins_mw": dynamic - clock_mw,
                           "leakage_mw": leakage})
            continue
        if FILL_CELL.match(cell):
            groups["fill"] += dynamic
            continue

        unit = unit_of(name, units)
        register = bool(REGISTER_CELL.match(cell))
        if name.startswith("clkbuf_macro_"):
            key = "macro_taps"
        elif name.startswith("clkbuf_"):
            key = "clock_buffers"
        elif GATE_CELL.match(cell):
            key = "clock_gates"
            gate_count += 1
        elif register:
            key = "registers"
        elif unit == "hold buffers":
            key = "hold"
        elif unit == "repair buffers":
            key = "repair"
        else:
            key = "logic"
        groups[key] += dynamic

        entry = table.setdefault(unit_family(unit), {"units": set(), "cells": 0, "clock": 0.0, "registers": 0.0,
                                                     "logic": 0.0, "leakage": 0.0, "free_registers": 0.0,
                                                     "flops": 0, "clocked": 0.0, "gates": 0, "enable": 0.0})
        entry["units"].add(unit)
        entry["cells"] += 1
        entry["leakage"] += leakage
        if key in ("macro_taps", "clock_buffers", "clock_gates"):
            entry["clock"] += dynamic
        elif key == "registers":
            entry["registers"] += dynamic
        else:
            entry["logic"] += dynamic
        if key == "clock_gates":
            enable = activity.get(f"{name}.ENA")
            if enable is None:
                fail(f"no activity of the clock gate enable {name}.ENA")
            entry["gates"] += 1
            entry["enable"] += enable[1]
        if register:
            clock_pin = activity.get(f"{name}.CLK")
            if clock_pin is None:
                fail(f"no activity of the register clock pin {name}.CLK")
            entry["flops"] += 1
            entry["clocked"] += clock_pin[0] / clock_rate
            if abs(clock_pin[0] - clock_rate) < 0.01 * clock_rate:
                entry["free_registers"] += dynamic

    total = sum(groups.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{folder}: the groups add up to {total:.4f} mW, power_mw is {figures['power_mw']:.4f} mW")
    standard = sum(entry["clock"] + entry["registers"] + entry["logic"] + entry["leakage"] for entry in table.values())

    for family, entry in table.items():
        entry["units"] = sorted(entry["units"])
        entry["label"] = f"{family} ({len(entry['units'])})" if len(entry["units"]) > 1 else family
    return {"folder": folder, "power_mw": figures["power_mw"], "workload_ns": figures["workload_ns"],
            "clock_rate": clock_rate, "groups": groups, "gate_count": gate_count, "standard_mw": standard, "macros": macros, "units": table,
            "energy_pj": {cell: {pin: sum(edges) for pin, edges in pins.items()} for cell, pins in energies.items()}}


# TABLES
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def group_table(results):
    header = ["group"] + [f"{name} (mW)" for name in results] + [f"{name} (%)" for name in results]
    rows = []
    for key, label in GROUPS:
        rows.append([label] + [f"{result['groups'][key]:.3f}" for result in results.values()]
                    + [f"{100 * result['groups'][key] / result['power_mw']:.1f}" for result in results.values()])
    rows.append(["standard cells, leakage included"] + [f"{result['standard_mw']:.3f}" for result in results.values()]
                + [f"{100 * result['standard_mw'] / result['power_mw']:.1f}" for result in results.values()])
    rows.append(["power_mw"] + [f"{result['power_mw']:.3f}" for result in results.values()]
                + ["100.0" for _ in results])
    return rst_table(header, rows)


def unit_table(name, result):
    header = ["unit", "cells", "clock (mW)", "registers (mW)", "logic (mW)", "leakage (mW)", "total (mW)",
              "free-running registers (mW)", "clocked share", "gate enable duty"]
    rows = []
    entries = sorted(result["units"].values(), key=lambda entry: -(entry["clock"] + entry["registers"]
                                                                  + entry["logic"] + entry["leakage"]))
    for entry in entries:
        total = entry["clock"] + entry["registers"] + entry["logic"] + entry["leakage"]
        clocked = f"{entry['clocked'] / entry['flops']:.3f}" if entry["flops"] else "-"
        enable = f"{entry['enable'] / entry['gates']:.3f}" if entry["gates"] else "-"
        rows.append([entry["label"], entry["cells"], f"{entry['clock']:.3f}", f"{entry['registers']:.3f}",
                     f"{entry['logic']:.3f}", f"{entry['leakage']:.4f}", f"{total:.3f}",
                     f"{entry['free_registers']:.3f}", clocked, enable])
    return f"{name}: standard cells by unit\n\n" + rst_table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Where the sign-off power of a layout goes, by group and by unit.")
    parser.add_argument("--signoff", action="append", required=True, metavar="NAME=FOLDER",
                        help="a sign-off folder with report.json, power/ and activity/")
    parser.add_argument("--limits", default="signoff/rop.limits.toml", help="limits with [power.macro_mw]")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    results = {}
    for item in args.signoff:
        name, separator, folder = item.partition("=")
        if not separator or not name or not folder:
            fail(f"--signoff {item}: NAME=FOLDER expected")
        results[name] = breakdown(folder, args.limits)

    print(group_table(results))
    for name, result in results.items():
        print()
        print(unit_table(name, result))
    for name, result in results.items():
        print(f"{name}: groups add up to {sum(result['groups'].values()):.4f} mW against power_mw "
              f"{result['power_mw']:.4f} mW, within {TOLERANCE_MW} mW")
    if args.json:
        with open(args.json, "w") as output:
            json.dump(results, output, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
