#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Every mutant is compiled into one scratch copy of the RTL, behind a select that the plusarg +eco_mutant sets,
# so that one build of the bench serves the whole list. Mutant 0 is the patched RTL as it stands.
SELECT_DECLARATION = ("  int unsigned eco_mutant;\n"
                      "  initial if (!$value$plusargs(\"eco_mutant=%d\", eco_mutant)) eco_mutant = 0;\n")

# LINE FORMS
# A mutated line must keep the form and the left-hand side of the line it replaces.
FORMS = (
    ("assign", re.compile(r"^(\s*assign\s+.+?\s=\s)(.+);\s*$")),
    ("nonblocking", re.compile(r"^(\s*[A-Za-z_][\w\[\]:+\- ]*?\s<=\s)(.+);\s*$")),
    ("port", re.compile(r"^(\s*\.\w+\s*\()(.+)\)(,?)\s*$")),
)

BUILD_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique"]
BENCH_MODELS = ["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/models/fakeregfile_128x64.sv"]


class MutantError(Exception):
    pass


def split_line(text):
    for name, pattern in FORMS:
        match = pattern.match(text)
        if match:
            if name == "port":
                return name, match.group(1), match.group(2), ")" + match.group(3)
            return name, match.group(1), match.group(2), ";"
    raise MutantError(f"line has no form that a mutant can change: {text.strip()}")


def read_mutants(path):
    # blocks of "mutant NAME", "run PLUSARGS" (one or more, tried in order), "file", "line", "into" and, for a
    # line that several instances share, "within INSTANCE"
    mutants = []
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            key, _, value = line.partition(" ")
            value = value.strip()
            if key == "mutant":
                mutants.append({"name": value, "runs": [], "where": f"{path}:{number}"})
            elif not mutants:
                raise MutantError(f"{path}:{number}: '{key}' ahead of the first 'mutant' line")
            elif key == "run":
                mutants[-1]["runs"].append(value)
            elif key in ("file", "line", "into", "within") and key not in mutants[-1]:
                mutants[-1][key] = value
            else:
                raise MutantError(f"{path}:{number}: unexpected '{key}'")
    if not mutants:
        raise MutantError(f"{path} lists no mutant")
    for mutant in mutants:
        missing = [key for key in ("file", "line", "into") if key not in mutant]
        if missing:
            raise MutantError(f"{mutant['where']}: mutant {mutant['name']} has no {', '.join(missing)}")
        mutant["original"] = mutant.pop("line")
        mutant["mutated"] = mutant.pop("into")
    return mutants


def locate(lines, mutant, path):
    # The line's index in the file, or in the port list of the instance that "within" names.
    first, last = 0, len(lines)
    instance = mutant.get("within")
    if instance:
        heads = [index for index, text in enumerate(lines) if re.match(rf"^\s*\w+\s+{re.escape(instance)}\s*\($", text)]
        if len(heads) != 1:
            raise MutantError(f"{mutant['where']}: instance {instance} occurs {len(heads)} times in {path}, not once")
        first = heads[0]
        last = next((index for index in range(first, len(lines)) if lines[index].strip() == ");"), None)
        if last is None:
            raise MutantError(f"{mutant['where']}: no line ');' closes instance {instance} in {path}")
    found = [index for index in range(first, last) if lines[index].strip() == mutant["original"]]
    if len(found) != 1:
        place = f"instance {instance} of {path}" if instance else path
        raise MutantError(f"{mutant['where']}: the line occurs {len(found)} times in {place}, not once")
    return found[0]


def check_mutants(mutants, design, source):
    names = set()
    for mutant in mutants:
        where = mutant["where"]
        if mutant["name"] in names:
            raise MutantError(f"{where}: mutant {mutant['name']} listed twice")
        names.add(mutant["name"])
        path = os.path.join(source, mutant["file"])
        if path not in design["files"]:
            raise MutantError(f"{where}: {path} is not an RTL file of the design")
        if mutant["original"] == mutant["mutated"]:
            raise MutantError(f"{where}: the mutated line equals the patched one")
        if not mutant["runs"]:
            raise MutantError(f"{where}: no run named")
        for run in mutant["runs"]:
            if run not in design["bench"]["plusargs"]:
                raise MutantError(f"{where}: run '{run}' is not in the design's plusargs")
        with open(path) as stream:
            lines = stream.read().split("\n")
        form, head, _, tail = split_line(lines[locate(lines, mutant, path)])
        mutated_form, mutated_head, _, mutated_tail = split_line(mutant["mutated"])
        if (form, head.strip(), tail) != (mutated_form, mutated_head.strip(), mutated_tail):
            raise MutantError(f"{where}: the mutated line changes the form or the left-hand side")


def write_selected_copy(mutants, design, source, folder):
    files = []
    for path in design["files"]:
        relative = os.path.relpath(path, source)
        target = os.path.join(folder, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(path) as stream:
            lines = stream.read().split("\n")
        chosen = [(number, mutant) for number, mutant in enumerate(mutants, 1) if mutant["file"] == relative]
        if chosen:
            places = [locate(lines, mutant, path) for _, mutant in chosen]
            for index, text in enumerate(lines):
                variants = [(number, mutant) for (number, mutant), place in zip(chosen, places) if place == index]
                if not variants:
                    continue
                _, head, expression, tail = split_line(text)
                selection = f"({expression})"
                for number, mutant in reversed(variants):
                    _, _, mutated, _ = split_line(mutant["mutated"])
                    selection = f"(eco_mutant == {number}) ? ({mutated}) : {selection}"
                lines[index] = f"{head}{selection}{tail}"
            close = next((index for index, text in enumerate(lines) if text.strip() == ");"), None)
            if close is None:
                raise MutantError(f"{path}: no line ');' closes the port list")
            lines.insert(close + 1, SELECT_DECLARATION.rstrip("\n"))
        with open(target, "w") as stream:
            stream.write("\n".join(lines))
        files.append(target)
    return files


def modules_in(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names |= set(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    return names


def build(design, rtl_files, folder, jobs):
    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    bench = design["bench"]
    # A model that the bench brings in its own files stands in for the frozen one.
    brought = modules_in(bench["files"])
    models = [path for path in BENCH_MODELS if not modules_in([path]) & brought]
    command = (["verilator"] + BUILD_FLAGS + ["--Mdir", objects, "--top-module", bench["top"], "-o", "bench",
                                              "-j", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
               + [f"+define+{item}" for item in design.get("defines", [])]
               + models + rtl_files + bench["files"])
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(objects, "bench")
    if result.returncode != 0 or not os.path.exists(binary):
        raise MutantError(f"the bench did not build, see {folder}/build.log")
    return binary


def run(binary, plusargs, period, mutant, log_path, seconds):
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+eco_mutant={mutant}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=seconds)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\neco mutants: run stopped after {seconds} s\n"
        code = None
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    lines = [text.strip() for text in output.splitlines() if text.strip() and not text.startswith("- ")]
    passed = (code == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
              and "%Error" not in output and "Assertion failed" not in output)
    return passed, ("hang" if code is None else ("pass" if passed else "fail"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=60, help="a run that takes longer counts as a hang")
    arguments = parser.parse_args()

    start = time.time()
    with open(arguments.design) as stream:
        design = json.load(stream)
    period = design["clocks"][0]["period_ns"]
    try:
        mutants = read_mutants(arguments.list)
        check_mutants(mutants, design, arguments.source)
        os.makedirs(arguments.out, exist_ok=True)
        rtl_files = write_selected_copy(mutants, design, arguments.source, os.path.join(arguments.out, "rtl"))
        binary = build(design, rtl_files, arguments.out, arguments.jobs)
    except (MutantError, OSError) as error:
        print(f"eco mutants: FAIL, {error}", file=sys.stderr)
        return 1
    logs = os.path.join(arguments.out, "runs")
    os.makedirs(logs, exist_ok=True)
    print(f"eco mutants: {len(mutants)} mutants, built in {time.time() - start:.0f} s")

    # with no mutant selected, every run that a mutant names must pass
    failures = 0
    needed = [plusargs for plusargs in design["bench"]["plusargs"]
              if any(plusargs in mutant["runs"] for mutant in mutants)]
    for index, plusargs in enumerate(needed):
        passed, verdict = run(binary, plusargs, period, 0, os.path.join(logs, f"none_{index}.log"),
                              arguments.seconds)
        print(f"eco mutants: no mutant, {plusargs}: {verdict}")
        failures += not passed

    # each mutant must make one of its runs fail or hang
    rows = []
    for number, mutant in enumerate(mutants, 1):
        caught_by = None
        for index, plusargs in enumerate(mutant["runs"]):
            passed, verdict = run(binary, plusargs, period, number,
                                  os.path.join(logs, f"{mutant['name']}_{index}.log"), arguments.seconds)
            if not passed:
                caught_by = f"{plusargs} ({verdict})"
                break
        rows.append((mutant["name"], caught_by))
        failures += caught_by is None
        print(f"eco mutants: {mutant['name']}: " + (f"caught by {caught_by}" if caught_by else "SURVIVED"))

    survivors = [name for name, caught_by in rows if caught_by is None]
    with open(os.path.join(arguments.out, "report.txt"), "w") as report:
        for name, caught_by in rows:
            report.write(f"{name}\t{caught_by or 'survived'}\n")
    summary = f"{len(rows) - len(survivors)} of {len(rows)} mutants caught in {time.time() - start:.0f} s"
    if failures:
        print(f"eco mutants: FAIL, {summary}" + (f", survivors: {' '.join(survivors)}" if survivors else "")
              + (", a run fails with no mutant" if failures > len(survivors) else ""))
        return 1
    print(f"eco mutants: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
