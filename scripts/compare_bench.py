#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def run_names(design):
    plusargs = json.loads(pathlib.Path(design).read_text())["bench"]["plusargs"]
    return [("run." + args.replace("+", "").replace(" ", ",") + ".log", args) for args in plusargs]


def summary(path):
    if not path.is_file():
        return None, f"{path} is missing"
    text = path.read_text(errors="replace").splitlines()
    lines = [line for line in text if line.startswith("rop_tb: ") and " cycles, " in line]
    if len(lines) != 1:
        return None, f"{path} has {len(lines)} summary lines"
    if "BENCH PASS" not in text:
        return None, f"{path} has no BENCH PASS"
    return lines[0], None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["runs", "compare"])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--reference")
    parser.add_argument("--other")
    args = parser.parse_args()

    if args.command == "runs":
        for name, plusargs in run_names(args.design):
            print(name, plusargs)
        return 0

    failures = 0
    runs = run_names(args.design)
    for name, _ in runs:
        reference, problem = summary(pathlib.Path(args.reference) / name)
        other, other_problem = summary(pathlib.Path(args.other) / name)
        problem = problem or other_problem
        if problem is None and reference != other:
            problem = f"'{reference}' against '{other}'"
        print(f"{'PASS' if problem is None else 'FAIL'} {name}: {problem or reference}")
        failures += problem is not None
    print(f"bench-simulators: {failures} of {len(runs)} runs differ or failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
