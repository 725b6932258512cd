#!/usr/bin/env python3
"""Clock insertion delay, skew, clock pin slew and port register arrivals of a layout, one timing session a corner."""

import argparse
import os
import statistics
import subprocess
import sys

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
CORNERS = ["SS", "TT", "FF"]
SPARE_PREFIX = "spare_"


class RecordError(Exception):
    pass


def run_session(args, corner):
    record = os.path.join(args.out, f"clock_{corner}.record")
    log = os.path.join(args.out, f"clock_{corner}.log")
    if os.path.exists(record):
        os.remove(record)
    environment = dict(os.environ, ROP_SETTINGS=args.settings, ROP_CORNER=corner, ROP_CLOCK_RECORD=record,
                       ROP_CLOCK_DEF=args.def_file, ROP_CLOCK_SDC=args.sdc, ROP_IDEAL_CLOCK=str(int(args.ideal)),
                       ROP_CLOCK_SPEF=os.path.join(args.out, "clock.spef"))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", SESSION]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, check=False)
        except subprocess.TimeoutExpired:
            raise RecordError(f"session timed out after {args.timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as text:
            tail = "".join(text.readlines()[-5:])
        raise RecordError(f"session ended with {result.returncode}, see {log}:\n{tail}")
    if not os.path.exists(record):
        raise RecordError(f"session wrote no record, see {log}")
    return read_record(record, corner)


def read_record(path, corner):
    data = {"registers": {}, "register_slew": [], "macros": {}, "macro_slew": [], "unclocked": [],
            "tied_low": set(), "inputs": set(), "outputs": set(), "other": 0}
    ended = False
    with open(path) as record:
        for number, line in enumerate(record, 1):
            words = line.split()
            if not words or ended:
                raise RecordError(f"{path}:{number}: unexpected line '{line.rstrip()}'")
            key = words[0]
            try:
                if key == "CORNER" and words[1] != corner:
                    raise RecordError(f"{path}: corner {words[1]}, expected {corner}")
                elif key in ("CORNER", "PARASITICS", "CLOCK") and len(words) == 2:
                    data[key.lower()] = words[1]
                elif key in ("DIRECT", "FALLING") and len(words) == 2:
                    data[key.lower()] = int(words[1])
                elif key == "MACROS" and len(words) == 2:
                    data["macro_count"] = int(words[1])
                elif key == "PORTS" and len(words) == 3:
                    data["input_ports"], data["output_ports"] = int(words[1]), int(words[2])
                elif key in ("REGISTER", "MACRO") and len(words) == 5:
                    pin = words[4]
                    if words[1] == "none":
                        data["unclocked"].append(pin)
                        continue
                    early, late, slew = float(words[1]), float(words[2]), float(words[3])
                    kind = "registers" if key == "REGISTER" else "macros"
                    data[kind][pin] = (early + late) / 2
                    data["register_slew" if key == "REGISTER" else "macro_slew"].append((slew, pin))
                elif key == "TIELO" and len(words) == 2:
                    data["tied_low"].add(words[1])
                elif key in ("INPUT", "OUTPUT") and len(words) == 2:
                    data[key.lower() + "s"].add(words[1])
                elif key == "OTHER" and len(words) == 2:
                    data["other"] += 1
                elif key == "END" and len(words) == 1:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise RecordError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not ended:
        raise RecordError(f"{path}: the record stops before its end")
    for key in ("parasitics", "clock", "direct", "falling", "macro_count", "input_ports"):
        if key not in data:
            raise RecordError(f"{path}: no {key} line")
    return data


def tenths(value):
    """Rounds to 0.1 ps without a negative zero."""
    return round(value, 1) + 0.0


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF after the clock tree; routed DEFs are extracted")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings")
    parser.add_argument("--sdc", default="constraints/rop_func.sdc", help="constraints of the mode")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", required=True, help="folder for the logs and records")
    parser.add_argument("--ideal", action="store_true", help="placed DEF with no tree: the clock stays ideal")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    args = parser.parse_args()

    for path in (args.def_file, args.settings, args.sdc):
        if not os.path.isfile(path):
            sys.exit(f"clock report: {path} is missing")
    os.makedirs(args.out, exist_ok=True)
    spef = os.path.join(args.out, "clock.spef")
    if os.path.exists(spef):
        os.remove(spef)

    failures = []
    results = {}
    held = {}
    # SESSIONS
    for corner in args.corners:
        try:
            results[corner] = run_session(args, corner)
        except RecordError as error:
            failures.append(f"{corner}: {error}")
            continue
        data = results[corner]
        if data["direct"] and not args.ideal:
            failures.append(f"{corner}: the clock port drives {data['direct']} clock pins of registers, gates or "
                            "macros directly, so no tree was built (--ideal reports a placed DEF)")
        if data["falling"]:
            failures.append(f"{corner}: registers on the falling edge, which the report does not measure: "
                            f"{data['falling']}")
        # Only a spare flop may have its clock pin held by a tie low cell.
        tied = [pin for pin in data["unclocked"] if pin in data["tied_low"]]
        loose = [pin for pin in data["unclocked"] if pin not in data["tied_low"]]
        held[corner] = [pin for pin in tied if pin.rsplit("/", 1)[0].startswith(SPARE_PREFIX)]
        functional_tied = [pin for pin in tied if pin not in held[corner]]
        if loose:
            failures.append(f"{corner}: clock pins that no clock reaches: {len(loose)}, such as {loose[0]}")
        if functional_tied:
            failures.append(f"{corner}: clock pins held by a tie low cell outside the spares: "
                            f"{len(functional_tied)}, such as {functional_tied[0]}")
        if not data["registers"]:
            failures.append(f"{corner}: no register clock pin has a clock arrival")
        if not data["macros"]:
            failures.append(f"{corner}: no macro clock pin has a clock arrival ({data['macro_count']} macros)")
        if not data["inputs"] or not data["outputs"]:
            failures.append(f"{corner}: {len(data['inputs'])} registers found behind the inputs and "
                            f"{len(data['outputs'])} in front of the outputs")

    # TABLES
    first = next(iter(results.values()), None)
    print(f"clock report of {args.def_file} with {args.sdc}")
    if first:
        clock = "propagated clock"
        if args.ideal:
            clock = "ideal clock, the arrivals are those of the clock net without a tree"
        parasitics = "extracted from the routing" if first["parasitics"] == "extracted" else "estimated from placement"
        print(f"{clock}, parasitics {parasitics}; arrivals are midway between early and late, in ps")
    print()
    print(f"{'corner':<7} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6} {'slew':>6}"
          f"   {'macros':>6} {'min':>7} {'mean':>7} {'max':>7} {'slew':>6}")
    for corner, data in results.items():
        line = f"{corner:<7} {len(data['registers']):9,}"
        if data["registers"]:
            low, mean, high = spread(list(data["registers"].values()))
            line += f" {low:7.1f} {mean:7.1f} {high:7.1f} {high - low:6.1f} {max(data['register_slew'])[0]:6.1f}"
        else:
            line += f" {'none':>7} {'':>7} {'':>7} {'':>6} {'':>6}"
        line += f"   {len(data['macros']):6}"
        if data["macros"]:
            low, mean, high = spread(list(data["macros"].values()))
            line += f" {low:7.1f} {mean:7.1f} {high:7.1f} {max(data['macro_slew'])[0]:6.1f}"
        else:
            line += f" {'none':>7}"
        print(line)

    print()
    print("port registers against the mean register arrival (ps)")
    print(f"{'corner':<7} {'inputs':>7} {'outputs':>8} {'earliest':>9} {'latest':>8}   furthest register")
    for corner, data in results.items():
        if not data["registers"] or not (data["inputs"] or data["outputs"]):
            print(f"{corner:<7} incomplete")
            continue
        mean = statistics.fmean(data["registers"].values())
        by_cell = {pin.rsplit("/", 1)[0]: arrival for pin, arrival in data["registers"].items()}
        offsets = sorted((by_cell[cell] - mean, cell) for cell in data["inputs"] | data["outputs"] if cell in by_cell)
        furthest = max(offsets, key=lambda item: abs(item[0]))
        print(f"{corner:<7} {len(data['inputs']):7,} {len(data['outputs']):8,} {tenths(offsets[0][0]):9.1f} "
              f"{tenths(offsets[-1][0]):8.1f}   {furthest[1]} ({tenths(furthest[0]):+.1f})")
        with open(os.path.join(args.out, f"clock_{corner}_port_registers.txt"), "w") as listing:
            listing.write(f"# offset from the mean register arrival of {mean:.2f} ps, side, register\n")
            for offset, cell in sorted(offsets, key=lambda item: -abs(item[0])):
                side = "in" if cell in data["inputs"] else ""
                side += "out" if cell in data["outputs"] else ""
                listing.write(f"{offset:+8.2f} {side:<5} {cell}\n")
        if data["other"]:
            print(f"{'':<7} {data['other']} other pins on port paths left out (clock gate enables, ports)")

    print()
    for corner, pins in held.items():
        if pins:
            print(f"{corner}: spare flops with the clock pin held by their tie low cell, left out: {len(pins)}, "
                  f"such as {pins[0]}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock report: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
