#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# Bytecode caching is off, so that importing the breakdown leaves nothing in scripts/.
sys.dont_write_bytecode = True
from power_breakdown import read_activity, read_clock_energy, read_figures, rst_table

NAME = "access counts"
MACRO_CELL = "fakeregfile_128x64"
MACROS = [f"u_{kind}_b{bank}_h{half}" for kind in ("zs", "color") for bank in (0, 1) for half in (0, 1)]

# The counts agree with the activity when they differ by less than a cycle.
TOLERANCE_CYCLES = 1.0

ACCESS_LINE = re.compile(r"ACCESS \S*\.(?P<macro>u_\w+)\.u_access_monitor cycles (?P<cycles>\d+) read (?P<read>\d+) "
                         r"write (?P<write>\d+) both (?P<both>\d+) neither (?P<neither>\d+) "
                         r"unchanged_write (?P<unchanged>\d+)$")
OPERAND_LINE = re.compile(r"OPERAND bank (?P<bank>[01]) beats (?P<beats>\d+) forwarded (?P<forwarded>\d+) "
                          r"cleared (?P<cleared>\d+) uncovered (?P<uncovered>\d+) half0_uncovered (?P<half0>\d+) "
                          r"half1_uncovered (?P<half1>\d+) color_expanded (?P<expanded>\d+) "
                          r"color_unused (?P<unused>\d+)$")
SWEEP_LINE = re.compile(r"SWEEP bank (?P<bank>[01]) reads (?P<reads>\d+) cleared (?P<cleared>\d+) "
                        r"single (?P<single>\d+)$")
WRITE_LINE = re.compile(r"COLOR_WRITE bank (?P<bank>[01]) half (?P<half>[01]) writes (?P<writes>\d+) "
                        r"single (?P<single>\d+)$")
OVERLAP_LINE = re.compile(r"SWEEP overlap (?P<overlap>\d+)$")


class Checks:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failures += 1


def numbers(match):
    return {key: int(value) for key, value in match.groupdict().items() if key not in ("macro",)}


# SIMULATION LOG
def read_log(path):
    if not os.path.isfile(path):
        sys.exit(f"{NAME}: {path} is missing")
    access, operand, sweep, writes, overlap = {}, {}, {}, {}, None
    passed = False
    with open(path) as log:
        for line in log:
            line = line.strip()
            if line == "BENCH PASS":
                passed = True
            elif line.startswith(("ACCESS ", "OPERAND ", "SWEEP ", "COLOR_WRITE ")):
                for pattern, table, key in ((ACCESS_LINE, access, "macro"), (OPERAND_LINE, operand, "bank"),
                                            (SWEEP_LINE, sweep, "bank")):
                    match = pattern.match(line)
                    if match:
                        table[match[key] if key == "macro" else int(match[key])] = numbers(match)
                        break
                else:
                    match = WRITE_LINE.match(line) or OVERLAP_LINE.match(line)
                    if not match:
                        sys.exit(f"{NAME}: {path}: unparsed monitor line: {line[:100]}")
                    if "overlap" in match.groupdict():
                        overlap = int(match["overlap"])
                    else:
                        writes[(int(match["bank"]), int(match["half"]))] = numbers(match)
            elif "rop_operand_monitor:" in line or "Error" in line or "%Error" in line:
                sys.exit(f"{NAME}: {path}: {line[:120]}")
    if not passed:
        sys.exit(f"{NAME}: {path}: the bench did not pass")
    missing = [macro for macro in MACROS if macro not in access]
    if missing or len(operand) != 2 or len(sweep) != 2 or len(writes) != 4 or overlap is None:
        sys.exit(f"{NAME}: {path}: monitor lines are missing (macros missing: {', '.join(missing) or 'none'})")
    return access, operand, sweep, writes, overlap


# READS WHOSE DATA IS NOT USED
def discarded_reads(macro, operand, sweep):
    bank = int(macro[-4])
    half = int(macro[-1])
    beat = operand[bank]
    pipeline = beat["forwarded"] + beat["cleared"] + beat["uncovered"]
    if macro.startswith("u_zs"):
        return {"beat": beat["beats"], "forwarded": beat["forwarded"], "cleared": beat["cleared"],
                "uncovered": beat["uncovered"], "half_uncovered": beat[f"half{half}"], "unused_color": 0,
                "sweep": 0, "sweep_cleared": 0, "sweep_single": 0,
                "discarded": pipeline + beat[f"half{half}"]}
    result = {"beat": 0, "forwarded": 0, "cleared": 0, "uncovered": 0, "half_uncovered": 0, "unused_color": 0,
              "sweep": sweep[bank]["reads"], "sweep_cleared": sweep[bank]["cleared"],
              "sweep_single": sweep[bank]["single"] if half == 1 else 0}
    if half == 0:
        result.update(beat=beat["beats"], forwarded=beat["forwarded"], cleared=beat["cleared"],
                      uncovered=beat["uncovered"], unused_color=beat["expanded"] + beat["unused"])
    result["discarded"] = result["forwarded"] + result["cleared"] + result["uncovered"] + result["unused_color"] \
        + result["sweep_cleared"]
    return result


def main():
    parser = argparse.ArgumentParser(description="Macro access counts of the workload, checked against the "
                                                 "activity of the sign-off power, and the savings they set.")
    parser.add_argument("--log", required=True, help="simulator log of the workload run with the monitors")
    parser.add_argument("--signoff", required=True, help="sign-off folder with report.json, power/ and activity/")
    parser.add_argument("--breakdown", help="figures of scripts/power_breakdown.py (JSON), for the idle shares")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    access, operand, sweep, writes, overlap = read_log(args.log)
    figures = read_figures(os.path.join(args.signoff, "report.json"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    library = os.path.join(args.signoff, "power", "macro0.lib")
    if not os.path.isfile(library):
        sys.exit(f"{NAME}: {library} is missing")
    energy = read_clock_energy(library, MACRO_CELL)
    if not energy or set(energy) != {"rclk", "wclk"}:
        sys.exit(f"{NAME}: {library} does not give rclk and wclk of {MACRO_CELL}")
    workload_ns = figures["workload_ns"]
    period_ns = 2e9 / activity["clk"][0]
    cycles = workload_ns / period_ns
    checks = Checks()

    # AGREEMENT WITH THE ACTIVITY
    print(f"workload: {workload_ns:.3f} ns at {period_ns:.4f} ns, {cycles:.1f} cycles in the activity")
    agreement = []
    for macro in MACROS:
        counts = access[macro]
        checks.item(abs(counts["cycles"] - cycles) < TOLERANCE_CYCLES, f"{macro} cycles",
                    f"{counts['cycles']} counted, {cycles:.1f} in the activity")
        row = [macro]
        for pin, key in (("ren_in", "read"), ("wen_in", "write")):
            name = f"{macro}.u_macro.{pin}"
            if name not in activity:
                sys.exit(f"{NAME}: no activity of {name}")
            expected = activity[name][1] * cycles
            checks.item(abs(counts[key] - expected) < TOLERANCE_CYCLES, f"{macro} {key}s",
                        f"{counts[key]} counted, duty {activity[name][1]:.6f} x {cycles:.1f} = {expected:.2f}")
            row += [counts[key], f"{expected:.2f}"]
        agreement.append(row)
        total = counts["read"] + counts["write"] - counts["both"] + counts["neither"]
        checks.item(total == counts["cycles"], f"{macro} classes", f"read or write or neither in {total} of "
                    f"{counts['cycles']} cycles")

    # PIPELINE COUNTS AGAINST THE MACRO COUNTS
    for bank in (0, 1):
        beats = operand[bank]["beats"]
        for half in (0, 1):
            checks.item(access[f"u_zs_b{bank}_h{half}"]["read"] == beats, f"u_zs_b{bank}_h{half} beat reads",
                        f"{beats} beats at T, {access[f'u_zs_b{bank}_h{half}']['read']} reads")
            color = f"u_color_b{bank}_h{half}"
            expected = sweep[bank]["reads"] + (beats if half == 0 else 0)
            checks.item(access[color]["read"] == expected, f"{color} reads",
                        f"{access[color]['read']} reads, {expected} beats and sweep reads")
            checks.item(access[color]["write"] == writes[(bank, half)]["writes"], f"{color} writes",
                        f"{access[color]['write']} at the macro, {writes[(bank, half)]['writes']} at the writer")
    checks.item(overlap == 0, "sweep overlap", f"{overlap} cycles with a sweep read and a beat read")

    # SAVINGS
    # A cycle without an edge on a pin saves that pin's rising and falling energy.
    edge_pj = {pin: sum(edges) for pin, edges in energy.items()}
    to_mw = 1.0 / workload_ns
    rows = []
    totals = {"macro_gate": 0.0, "read_gate": 0.0, "write_gate": 0.0, "discarded": 0.0, "unchanged": 0.0,
              "one_slot": 0.0}
    per_macro = {}
    for macro in MACROS:
        counts = access[macro]
        reads = discarded_reads(macro, operand, sweep)
        single = writes[(int(macro[-4]), 1)]["single"] if macro.startswith("u_color") and macro.endswith("h1") else 0
        saving = {
            "macro_gate": sum(edge_pj.values()) * counts["neither"] * to_mw,
            "read_gate": edge_pj["rclk"] * (counts["cycles"] - counts["read"]) * to_mw,
            "write_gate": edge_pj["wclk"] * (counts["cycles"] - counts["write"]) * to_mw,
            "discarded": edge_pj["rclk"] * reads["discarded"] * to_mw,
            "unchanged": edge_pj["wclk"] * counts["unchanged"] * to_mw,
            "one_slot": (edge_pj["wclk"] * single + edge_pj["rclk"] * reads["sweep_single"]) * to_mw,
        }
        for key, value in saving.items():
            totals[key] += value
        per_macro[macro] = {"access": counts, "reads": reads, "single_writes_h1": single, "saving_mw": saving}
        rows.append([macro, counts["read"], counts["write"], counts["both"], counts["neither"],
                     reads["discarded"], counts["unchanged"], single + reads["sweep_single"]])

    print()
    print(rst_table(["macro", "reads", "writes", "both", "neither", "reads not used", "writes that change nothing",
                     "one-slot savings"], rows))
    print()
    print(rst_table(["macro", "reads", "ren_in duty x cycles", "writes", "wen_in duty x cycles"], agreement))
    print()
    detail = []
    for macro in MACROS:
        reads = per_macro[macro]["reads"]
        detail.append([macro, reads["beat"], reads["forwarded"], reads["cleared"], reads["uncovered"],
                       reads["half_uncovered"], reads["unused_color"], reads["sweep"], reads["sweep_cleared"],
                       reads["sweep_single"]])
    print(rst_table(["macro", "beat reads", "forwarded", "cleared", "no covered sample", "none in this half",
                     "single color not used", "sweep reads", "sweep of cleared", "sweep half 1 of single"], detail))
    print()
    color = []
    for (bank, half), counts in sorted(writes.items()):
        color.append([f"u_color_b{bank}_h{half}", counts["writes"], counts["single"]])
    print(rst_table(["macro", "color writes", "single color to all four slots"], color))
    print()

    clock_pins = sum(edge_pj.values()) * cycles * to_mw * len(MACROS)
    plan = [["macro clock pins now", f"{clock_pins:.2f}"],
            ["one gate on both pins, enabled by either access", f"{totals['macro_gate']:.2f}"],
            ["gate on rclk, enabled by the read", f"{totals['read_gate']:.2f}"],
            ["gate on wclk, enabled by the write", f"{totals['write_gate']:.2f}"],
            ["then no read whose data is not used", f"{totals['discarded']:.2f}"],
            ["then no write that changes nothing", f"{totals['unchanged']:.2f}"],
            ["then one slot for a single color", f"{totals['one_slot']:.2f}"]]
    print(rst_table(["figure", "mW"], plan))

    if args.breakdown:
        with open(args.breakdown) as source:
            breakdown = json.load(source)
        idle = []
        for name, result in breakdown.items():
            for family, entry in sorted(result["units"].items()):
                if not entry["gates"] or not entry["flops"]:
                    continue
                total = entry["clock"] + entry["registers"] + entry["logic"] + entry["leakage"]
                clocked = entry["clocked"] / entry["flops"]
                idle.append([name, entry["label"], f"{total:.3f}", f"{1 - clocked:.3f}",
                             f"{entry['free_registers']:.3f}", f"{entry['free_registers'] * (1 - clocked):.3f}"])
        print()
        print(rst_table(["layout", "unit", "power (mW)", "idle share", "free-running registers (mW)",
                         "their idle part (mW)"], idle))

    if args.json:
        with open(args.json, "w") as output:
            json.dump({"cycles": cycles, "workload_ns": workload_ns, "edge_pj": edge_pj, "macros": per_macro,
                       "savings_mw": totals, "clock_pins_mw": clock_pins}, output, indent=1, sort_keys=True)
    print()
    if checks.failures:
        sys.exit(f"{NAME}: {checks.failures} checks failed")
    print(f"{NAME}: every count agrees with the activity within {TOLERANCE_CYCLES:g} cycle")


if __name__ == "__main__":
    main()
