#!/usr/bin/env python3
"""Writes a copy of a netlist in which the flops named by a case keep their power-on value."""

import argparse
import pathlib
import re
import sys


def find_instance(text, name):
    # Synthesis appends the register kind to each flop name ($_SDFFE_PP0P_ and the like).
    pattern = re.compile(r"^\s*(\w+)\s+\\?(" + re.escape(name) + r"(\$\S*)?)\s*\(", re.MULTILINE)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"reset_fault: {len(found)} instances named {name}, not one")
    match = found[0]
    return match, text.index(";", match.end())


def pin_net(statement, pin):
    nets = re.findall(r"\." + pin + r"\s*\(([^()]*)\)", statement)
    if len(nets) != 1 or not nets[0].strip():
        sys.exit(f"reset_fault: pin {pin} has no net in {statement[:100]!r}")
    return nets[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    declarations = []
    inverters = []
    for number, line in enumerate(pathlib.Path(args.case).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] != "hold" or len(words) != 2:
            sys.exit(f"{args.case}:{number}: not a fault line: {line!r}")
        match, close = find_instance(text, words[1])
        statement = text[match.start():close]
        if not match.group(1).startswith(("DFF", "SDF")):
            sys.exit(f"reset_fault: {match.group(2)} is a {match.group(1)}, not a flop")

        # D takes the flop's own value through an added inverter, since the cell has only QN. The
        # flop then keeps whatever it powered up with, as a state flop left out of the reset does.
        hold_net = f"reset_fault_hold_{len(inverters)}"
        output = pin_net(statement, "QN")
        pin_net(statement, "D")
        edited = re.sub(r"\.D\s*\([^()]*\)", f".D({hold_net})", statement, count=1)
        text = text[:match.start()] + edited + text[close:]
        declarations.append(f" wire {hold_net};\n")
        inverters.append(f" INVx1_ASAP7_75t_R reset_fault_inverter_{len(inverters)} (.A({output}), .Y({hold_net}));\n")
        print(f"reset_fault: {match.group(2)} ({match.group(1)}) holds its value, D from {output.strip()}")

    if not inverters:
        sys.exit(f"reset_fault: {args.case} names no flop")
    header_end = text.index(");", text.index("module ")) + 2
    end = text.rindex("endmodule")
    text = text[:header_end] + "\n" + "".join(declarations) + text[header_end:end] + "".join(inverters) + text[end:]
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
