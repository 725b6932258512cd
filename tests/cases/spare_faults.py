#!/usr/bin/env python3
"""Writes faulty copies of a layout with spare clusters, on which the spare check must fail."""

import argparse
import os
import re
import sys

REMOVED_CLUSTER = "spare_07"
FLOATING_PIN = ("spare_03_inv_0", "A")
CROSSING_PIN = ("spare_06_inv_0", "A")
CROSSING_NET = "spare_05_low"
CHAINED_FLOP = "spare_02_flop_0"


def fail(text):
    sys.exit(f"spare faults: {text}")


def split_section(text, name):
    """Returns the text before the statements of a section, the statements and the text after them."""
    match = re.search(rf"^({name}\s+)(\d+)(\s*;[ \t]*\n)(.*?)(^END {name}.*)", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    pieces = re.findall(r"^\s*-\s.*?;[ \t]*\n", match.group(4), re.M | re.S)
    if "".join(pieces) != match.group(4):
        fail(f"the {name} section holds lines outside its statements")
    return text[:match.start()] + match.group(1), pieces, match.group(3), match.group(5)


def join_section(head, statements, separator, tail):
    return f"{head}{len(statements)}{separator}{''.join(statements)}{tail}"


def statement_name(statement):
    return statement.split()[1]


def edit_section(text, name, change):
    head, statements, separator, tail = split_section(text, name)
    return join_section(head, change(statements), separator, tail)


def drop_cluster(text):
    removed = {"cells": 0, "nets": 0}

    def cells(statements):
        kept = [statement for statement in statements
                if not statement_name(statement).startswith(REMOVED_CLUSTER + "_")]
        removed["cells"] = len(statements) - len(kept)
        return kept

    def nets(statements):
        kept = []
        for statement in statements:
            if statement_name(statement).startswith(REMOVED_CLUSTER + "_"):
                continue
            pins = re.findall(rf"\(\s*{REMOVED_CLUSTER}_\w+\s+\w+\s*\)", statement)
            if pins:
                fail(f"{statement_name(statement)} joins {REMOVED_CLUSTER} to cells outside it")
            kept.append(statement)
        removed["nets"] = len(statements) - len(kept)
        return kept

    text = edit_section(text, "COMPONENTS", cells)
    text = edit_section(text, "NETS", nets)
    if not removed["cells"] or not removed["nets"]:
        fail(f"{REMOVED_CLUSTER} has {removed['cells']} cells and {removed['nets']} nets")
    print(f"spare faults: {REMOVED_CLUSTER} taken out, {removed['cells']} cells and {removed['nets']} nets")
    return text


def move_pin(text, instance, pin, to_net=None):
    connection = re.compile(rf"[ \t]*\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)")
    found = []

    def nets(statements):
        result = []
        for statement in statements:
            if connection.search(statement):
                found.append(statement_name(statement))
                statement = connection.sub("", statement, count=1)
            result.append(statement)
        if to_net is not None:
            for index, statement in enumerate(result):
                if statement_name(statement) == to_net:
                    result[index] = statement.replace(f"- {to_net} ", f"- {to_net} ( {instance} {pin} ) ", 1)
                    break
            else:
                fail(f"no net {to_net}")
        return result

    text = edit_section(text, "NETS", nets)
    if len(found) != 1:
        fail(f"{instance}/{pin} is on {len(found)} nets, not one")
    if to_net is None:
        print(f"spare faults: {instance}/{pin} taken off {found[0]}")
    else:
        print(f"spare faults: {instance}/{pin} moved from {found[0]} to {to_net}")
    return text


def chain_with_spare(chains):
    lines = chains.splitlines()
    if not lines or not lines[0].split():
        fail("the chain file is empty")
    print(f"spare faults: {CHAINED_FLOP} added to chain {lines[0].split()[0]}")
    return "\n".join(lines + [f"{lines[0].split()[0]} {CHAINED_FLOP}"]) + "\n"


NO_NETS = """VERSION 5.8 ;
DESIGN rop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF with the spare clusters")
    parser.add_argument("--chains", required=True, help="scan chain file of the layout")
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    args = parser.parse_args()

    try:
        with open(args.def_file) as layout:
            text = layout.read()
        with open(args.chains) as chain_file:
            chains = chain_file.read()
    except OSError as error:
        fail(str(error))
    os.makedirs(args.out, exist_ok=True)
    files = {
        "cluster_removed.def": drop_cluster(text),
        "floating_input.def": move_pin(text, *FLOATING_PIN),
        "tie_net_crossing.def": move_pin(text, *CROSSING_PIN, to_net=CROSSING_NET),
        "chained_spare.txt": chain_with_spare(chains),
        "no_nets.def": NO_NETS,
    }
    for name, content in files.items():
        with open(os.path.join(args.out, name), "w") as output:
            output.write(content)


if __name__ == "__main__":
    main()
