#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

FILES = ["report.json", "power/instances.tsv", "power/macro0.lib", "activity/activity.tcl"]


# Unchanged files are links to the sign-off folder's own.
def folder(source, target, changed):
    for name in FILES:
        path = os.path.join(target, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        if name in changed:
            if changed[name] is not None:
                with open(path, "w") as output:
                    output.write(changed[name])
        else:
            os.symlink(os.path.abspath(os.path.join(source, name)), path)


def read(source, name):
    with open(os.path.join(source, name)) as text:
        return text.read()


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of a sign-off folder and of a monitor log.")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the base layout")
    parser.add_argument("--log", required=True, help="simulator log of the workload with the monitors")
    parser.add_argument("--out", required=True, help="empty folder for the faulty copies")
    args = parser.parse_args()
    if os.path.exists(args.out) and os.listdir(args.out):
        sys.exit(f"power faults: {args.out} is not empty")
    for name in FILES:
        if not os.path.isfile(os.path.join(args.signoff, name)):
            sys.exit(f"power faults: {os.path.join(args.signoff, name)} is missing")

    # BREAKDOWN INPUTS
    instances = read(args.signoff, "power/instances.tsv").splitlines(keepends=True)
    cut = instances[:]
    cut[1] = "\t".join(cut[1].split("\t")[:4]) + "\n"
    folder(args.signoff, os.path.join(args.out, "cut_line"), {"power/instances.tsv": "".join(cut)})

    renamed = instances[:]
    for number, line in enumerate(renamed):
        if line.startswith("rebuffer"):
            renamed[number] = re.sub(r"^rebuffer\d+", "mystery_cell", line)
            break
    folder(args.signoff, os.path.join(args.out, "unknown_name"), {"power/instances.tsv": "".join(renamed)})

    report = json.loads(read(args.signoff, "report.json"))
    report["figures"]["power_mw"] += 0.05
    folder(args.signoff, os.path.join(args.out, "sum_off"), {"report.json": json.dumps(report)})

    activity = read(args.signoff, "activity/activity.tcl").splitlines(keepends=True)
    activity.insert(1, 'set "::so::activity(clk)" 2.1e9\n')
    folder(args.signoff, os.path.join(args.out, "activity_line"), {"activity/activity.tcl": "".join(activity)})

    folder(args.signoff, os.path.join(args.out, "no_activity"), {"activity/activity.tcl": None})

    # MONITOR LOGS
    log = read(".", args.log).splitlines(keepends=True)
    raised = [re.sub(r"(u_zs_b0_h0\.u_access_monitor cycles \d+ read )(\d+)",
                     lambda match: match[1] + str(int(match[2]) + 10), line) for line in log]
    dropped = [line for line in log if "u_color_b1_h1.u_access_monitor" not in line]
    for name, lines in (("log_count.log", raised), ("log_missing.log", dropped)):
        if lines == log:
            sys.exit(f"power faults: {args.log} has no line to change for {name}")
        with open(os.path.join(args.out, name), "w") as output:
            output.write("".join(lines))


if __name__ == "__main__":
    main()
