#!/usr/bin/env python3
"""Spare clusters of a final DEF against their plan: count and mix, reach, ties, scan, area, levels and leakage.

With --taken, the spares that a metal-only change took into use (its change list) are checked apart: each
must have left its ties and drive a load, and the items that describe free spares leave them out."""

import argparse
import collections
import gzip
import re
import subprocess
import sys

# Bytecode caching is off, so that importing the shared module leaves nothing in scripts/.
sys.dont_write_bytecode = True
from layout_common import Report, read_lef_masters, read_settings

REGISTER_MASTER = re.compile(r"(SDFH|DFF|ICG)")
FILL_MASTER = re.compile(r"(FILLER|FILLERxp5|DECAP|TAPCELL)")
REACH = 15.0                          # um, Manhattan, register centre to every cell of a cluster
AREA_SHARE = (1.0, 3.0)               # percent of the standard-cell area
CORNERS = ("TT", "SS")
POWER_UNITS = {"W": 1e6, "mW": 1e3, "uW": 1.0, "nW": 1e-3, "pW": 1e-6, "fW": 1e-9}   # to uW


class CheckError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as source:
            return source.read()
    except FileNotFoundError:
        raise CheckError(f"{what} {path} is missing")
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {what} {path}: {error}")


# PLAN
PLAN_DUMP = """source {%s}
puts "PREFIX $spare_prefix"
puts "TIES $spare_tie_low $spare_tie_high"
puts "CHANNELS [join $spare_channel_clusters]"
puts "BAND [join $spare_band_grid]"
foreach entry $spare_mix {
  lassign $entry kind cell count levels
  puts "MIX $kind $cell $count [join $levels]"
}
"""


def read_plan(path):
    read_text(path, "plan")
    result = subprocess.run(["tclsh"], input=PLAN_DUMP % path, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise CheckError(f"cannot read the plan {path}: {result.stderr.strip()}")
    plan = {"mix": []}
    for line in result.stdout.splitlines():
        words = line.split()
        try:
            if words[0] == "PREFIX" and len(words) == 2:
                plan["prefix"] = words[1]
            elif words[0] == "TIES" and len(words) == 3:
                plan["tie_low"], plan["tie_high"] = words[1:]
            elif words[0] == "CHANNELS" and len(words) > 1:
                plan["channels"] = [int(word) for word in words[1:]]
            elif words[0] == "BAND" and len(words) == 3:
                plan["band"] = (int(words[1]), int(words[2]))
            elif words[0] == "MIX" and len(words) >= 4 and len(words) % 2 == 0:
                levels = dict(zip(words[4::2], (int(level) for level in words[5::2])))
                if set(levels.values()) - {0, 1}:
                    raise ValueError
                plan["mix"].append((words[1], words[2], int(words[3]), levels))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise CheckError(f"{path}: cannot read the plan line {line!r}")
    for key in ("prefix", "tie_low", "tie_high", "channels", "band"):
        if key not in plan:
            raise CheckError(f"{path}: the plan gives no {key}")
    if not plan["mix"]:
        raise CheckError(f"{path}: the plan gives no cluster mix")
    plan["clusters"] = sum(plan["channels"]) + plan["band"][0] * plan["band"][1]
    return plan


# CHANGE LIST
def read_taken(path):
    """The spares of a metal-only change list: instance to (role, cell, cluster)."""
    taken = {}
    for number, line in enumerate(read_text(path, "change list").splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in ("stitch", "pin", "net"):
            continue
        if words[0] != "spare" or len(words) != 8:
            raise CheckError(f"{path}:{number}: cannot read the change list line {line.strip()[:60]!r}")
        if words[2] in taken:
            raise CheckError(f"{path}:{number}: {words[2]} is taken twice")
        taken[words[2]] = (words[1], words[3], words[4])
    if not taken:
        raise CheckError(f"{path} names no spare")
    return taken


# DEF
def statements(text, path, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END {name}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    found = []
    unparsed = []
    for chunk in re.split(r";[ \t]*\n", match.group(2) + "\n"):
        chunk = chunk.strip()
        if not chunk:
            continue
        if chunk.startswith("- "):
            found.append(chunk[2:].strip())
        else:
            unparsed.append(chunk.splitlines()[0][:80])
    return int(match.group(1)), found, unparsed


PLACE = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*\)")
CONNECTIONS = re.compile(r"(?:\s*\(\s*[^\s()]+\s+[^\s()]+\s*\))*\s*")


def read_layout(path):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    units = float(units.group(1))
    layout = {"unparsed": [], "counts": {}}

    declared, found, unparsed = statements(text, path, "COMPONENTS")
    components = {}
    for statement in found:
        words = statement.split()
        if len(words) < 2 or words[1].startswith(("+", "(")):
            unparsed.append(statement[:80])
            continue
        place = PLACE.search(statement)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        components[words[0].replace("\\", "")] = (words[1], location)
    layout["components"] = components
    layout["counts"]["COMPONENTS"] = (declared, len(components))
    layout["unparsed"] += [f"COMPONENTS: {line}" for line in unparsed]

    declared, found, unparsed = statements(text, path, "NETS")
    nets = {}
    for statement in found:
        words = re.split(r"\s\+\s", statement + " ", maxsplit=1)[0].split(None, 1)
        pins_text = words[1] if len(words) > 1 else ""
        if not words or not CONNECTIONS.fullmatch(pins_text):
            unparsed.append(statement.splitlines()[0][:80])
            continue
        nets[words[0].replace("\\", "")] = [(instance.replace("\\", ""), pin)
                                            for instance, pin in CONNECTION.findall(pins_text)]
    layout["nets"] = nets
    layout["counts"]["NETS"] = (declared, len(nets))
    layout["unparsed"] += [f"NETS: {line}" for line in unparsed]
    return layout


# LIBERTY
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        unit = None
        cell = None
        group = None
        depth = 0
        try:
            with opener(path, "rt") as library:
                for line in library:
                    text = line.strip()
                    if cell is None:
                        if not text.startswith(("cell", "leakage_power_unit")):
                            continue
                        match = re.match(r'leakage_power_unit\s*:\s*"?\s*([\d.]+)\s*(\w+)\s*"?\s*;', text)
                        if match:
                            if match.group(2) not in POWER_UNITS:
                                raise CheckError(f"{path}: leakage unit {match.group(2)} not known")
                            unit = float(match.group(1)) * POWER_UNITS[match.group(2)]
                        match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
                        if match and match.group(1) in wanted and match.group(1) not in cells:
                            if unit is None:
                                raise CheckError(f"{path}: no leakage_power_unit ahead of {match.group(1)}")
                            cell = {"name": match.group(1), "library": path, "unit": unit, "leakage": [],
                                    "pins": {}, "sequential": False}
                            depth = 1
                        continue
                    if depth == 1:
                        match = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
                        if match and match.group(1) == "leakage_power":
                            group = {"when": None, "pg": None, "value": None}
                            cell["leakage"].append(group)
                        elif match and match.group(1) == "pin":
                            group = {"direction": None, "function": None}
                            cell["pins"][match.group(2)] = group
                        elif match and match.group(1) in ("ff", "latch", "statetable"):
                            cell["sequential"] = True
                            group = None
                        else:
                            group = None
                    elif depth == 2 and group is not None:
                        match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                        if match:
                            key, value = match.group(1), match.group(2).strip()
                            if key == "value" and "value" in group:
                                group["value"] = float(value)
                            elif key == "when" and "when" in group:
                                group["when"] = value
                            elif key == "related_pg_pin" and "pg" in group:
                                group["pg"] = value
                            elif key in ("direction", "function") and key in group:
                                group[key] = value
                    depth += text.count("{") - text.count("}")
                    if depth <= 0:
                        cells[cell["name"]] = cell
                        cell = None
        except OSError as error:
            raise CheckError(f"cannot read the library {path}: {error}")
        except ValueError as error:
            raise CheckError(f"{path}: cannot read a leakage value: {error}")
    return cells


# BOOLEAN FUNCTIONS
# Three-valued: 0, 1 and None for an unknown level.
def evaluate(expression, levels):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either(terms):
        if 1 in terms:
            return 1
        return None if None in terms else 0

    def both(terms):
        if 0 in terms:
            return 0
        return None if None in terms else 1

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return either(terms)

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            other = parse_and()
            value = None if value is None or other is None else value ^ other
        return value

    # Liberty also reads two terms side by side as their AND.
    def starts_term(token):
        return token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_")

    def parse_and():
        terms = [parse_not()]
        while peek() in ("*", "&") or starts_term(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return both(terms)

    def parse_not():
        if peek() == "!":
            take()
            value = parse_not()
            return None if value is None else 1 - value
        value = parse_atom()
        while peek() == "'":
            take()
            value = None if value is None else 1 - value
        return value

    def parse_atom():
        token = take() if peek() is not None else None
        if token == "(":
            value = parse_or()
            if peek() != ")":
                raise CheckError(f"cannot parse the function {expression!r}")
            take()
            return value
        if token in ("0", "1"):
            return int(token)
        if token and (token[0].isalpha() or token[0] == "_"):
            return levels.get(token)
        raise CheckError(f"cannot parse the function {expression!r}")

    value = parse_or()
    if peek() is not None:
        raise CheckError(f"cannot parse the function {expression!r}")
    return value


def state_leakage(cell, state):
    """Leakage in uW of one state, summed over the supply pins, or None with the reason."""
    by_pin = collections.defaultdict(list)
    for group in cell["leakage"]:
        if group["when"] is None or group["value"] is None:
            continue
        match = evaluate(group["when"], state)
        if match is None:
            return None, "a state condition depends on an unknown level"
        if match:
            by_pin[group["pg"]].append(group["value"])
    if not by_pin:
        return None, "no leakage group matches the tied levels"
    if any(len(values) != 1 for values in by_pin.values()):
        return None, "more than one leakage group matches the tied levels"
    return sum(values[0] for values in by_pin.values()) * cell["unit"], ""


# GEOMETRY
def placed_box(masters, master, location):
    width, height = masters[master]["size"]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def farthest(point, corners):
    # Largest Manhattan distance from a point to a set of points, from their rotated extremes.
    u = point[0] + point[1]
    v = point[0] - point[1]
    return max(u - corners[0], corners[1] - u, v - corners[2], corners[3] - v)


def area_of(masters, master):
    width, height = masters[master]["size"]
    return width * height


def check(args, report):
    plan = read_plan(args.plan)
    prefix = plan["prefix"]
    settings_names = ["cell_lefs", "macro_lef"] + [f"corner_libs({corner})" for corner in CORNERS]
    try:
        settings = read_settings(args.settings, settings_names)
    except SystemExit as error:
        raise CheckError(str(error.code))
    lef_paths = settings["cell_lefs"].split() + [settings["macro_lef"]]
    for path in lef_paths:
        read_text(path, "LEF")
    masters, _ = read_lef_masters(lef_paths)
    layout = read_layout(args.def_file)
    components = layout["components"]
    nets = layout["nets"]
    print(f"spare check of {args.def_file} against {args.plan}")
    taken = {}
    if args.taken:
        taken = read_taken(args.taken)
        print(f"spares taken into use as listed in {args.taken}")
    print()

    # DEF AS READ
    faults = list(layout["unparsed"])
    for section, (declared, read) in layout["counts"].items():
        if declared != read:
            faults.append(f"{section}: read {read:,} of the {declared:,} declared")
    unknown = sorted(f"{name} ({master})" for name, (master, _) in components.items() if master not in masters)
    if unknown:
        faults.append(f"{len(unknown)} components of a master that no LEF holds: {', '.join(unknown[:3])}")
    unplaced = sorted(name for name, (_, location) in components.items() if location is None)
    if unplaced:
        faults.append(f"{len(unplaced)} components not placed: {', '.join(unplaced[:3])}")
    report.item(not faults, "layout", "; ".join(faults[:4]) if faults else
                f"{len(components):,} components and {len(nets):,} nets, as declared, every one placed")
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net

    # CLUSTERS
    member = re.compile(rf"^{re.escape(prefix)}(\d+)_(\w+)$")
    clusters = collections.defaultdict(dict)
    strays = []
    for name, (master, _) in components.items():
        if not name.startswith(prefix):
            continue
        match = member.match(name)
        if match:
            clusters[match.group(1)][name] = master
        else:
            strays.append(name)
    expected_ids = [f"{number:02d}" for number in range(plan["clusters"])]
    missing_ids = [f"{prefix}{cluster}" for cluster in expected_ids if cluster not in clusters]
    extra_ids = sorted(f"{prefix}{cluster}" for cluster in clusters if cluster not in expected_ids)
    grid = f"{'+'.join(str(count) for count in plan['channels'])} in the channels, " \
           f"{plan['band'][0]} x {plan['band'][1]} in the band"
    text = f"{len(clusters)} clusters, the plan has {plan['clusters']} ({grid})"
    if missing_ids:
        text += f", missing {', '.join(missing_ids[:5])}"
    if extra_ids:
        text += f", not planned {', '.join(extra_ids[:5])}"
    if strays:
        text += f", {len(strays)} spare-named cells outside the cluster names ({', '.join(sorted(strays)[:3])})"
    report.item(not missing_ids and not extra_ids and not strays, "clusters", text)

    # MIX
    tie_masters = {"tielo": plan["tie_low"], "tiehi": plan["tie_high"]}
    planned = {}
    levels_by_master = {}
    for kind, cell, count, levels in plan["mix"]:
        for index in range(count):
            planned[f"{kind}_{index}"] = cell
        levels_by_master[cell] = levels
    planned.update(tie_masters)
    spares_per_cluster = sum(count for _, _, count, _ in plan["mix"])
    mix_faults = []
    complete = []
    for cluster in sorted(clusters):
        actual = {name[len(prefix) + len(cluster) + 1:]: master for name, master in clusters[cluster].items()}
        lacking = sorted(f"{role} ({master})" for role, master in planned.items() if role not in actual)
        added = sorted(f"{role} ({master})" for role, master in actual.items() if role not in planned)
        changed = sorted(f"{role} ({actual[role]}, planned {master})" for role, master in planned.items()
                         if role in actual and actual[role] != master)
        problems = [f"lacks {', '.join(lacking[:3])}" if lacking else "",
                    f"adds {', '.join(added[:3])}" if added else "",
                    f"differs in {', '.join(changed[:3])}" if changed else ""]
        problems = [problem for problem in problems if problem]
        if problems:
            mix_faults.append(f"{prefix}{cluster} {'; '.join(problems)}")
        elif all(components[f"{prefix}{cluster}_{role}"][1] is not None for role in planned):
            complete.append(cluster)
    report.item(not mix_faults and clusters, "mix",
                f"{len(complete)} of {len(clusters)} clusters hold exactly {spares_per_cluster} spares of "
                f"{len(plan['mix'])} kinds and one tie low and one tie high"
                + (f"; {'; '.join(mix_faults[:3])}" if mix_faults else ""))
    for cell in list(levels_by_master) + list(tie_masters.values()):
        if cell not in masters:
            raise CheckError(f"the plan's cell {cell} is in no LEF")
    for cell, levels in levels_by_master.items():
        if sorted(levels) != sorted(masters[cell]["inputs"]):
            raise CheckError(f"the plan ties {', '.join(sorted(levels))} of {cell}, whose inputs are "
                             f"{', '.join(sorted(masters[cell]['inputs']))}")

    # TIE CELLS
    tie_level = {}
    tie_cluster = {}
    for cluster, members in clusters.items():
        for role, level in (("tielo", 0), ("tiehi", 1)):
            name = f"{prefix}{cluster}_{role}"
            if members.get(name) != tie_masters[role]:
                continue
            output = masters[tie_masters[role]]["outputs"]
            net = pin_net.get((name, output[0])) if len(output) == 1 else None
            if net is not None:
                tie_level.setdefault(net, []).append(level)
                tie_cluster.setdefault(net, set()).add(cluster)

    # TAKEN SPARES
    # A cluster that gave a spare away is no longer complete.
    if args.taken:
        taken_faults = []
        by_cluster = collections.Counter()
        for name, (role, cell, cluster) in sorted(taken.items()):
            match = member.match(name)
            if name not in components:
                taken_faults.append(f"{name} ({role}) is not in the DEF")
                continue
            master = components[name][0]
            if not match or match.group(2) in tie_masters or master not in masters:
                taken_faults.append(f"{name} ({role}) is not a spare")
                continue
            by_cluster[match.group(1)] += 1
            if master != cell or match.group(1) != cluster:
                taken_faults.append(f"{name} is {master} of {prefix}{match.group(1)}, listed as {cell} of "
                                    f"{prefix}{cluster}")
            for pin in masters[master]["inputs"]:
                net = pin_net.get((name, pin))
                if net is None:
                    taken_faults.append(f"{name}/{pin} open")
                elif net in tie_cluster:
                    taken_faults.append(f"{name}/{pin} still on {net}")
            for pin in masters[master]["outputs"]:
                net = pin_net.get((name, pin))
                if net is None or nets[net] == [(name, pin)]:
                    taken_faults.append(f"{name}/{pin} drives nothing")
        complete = [cluster for cluster in complete if cluster not in by_cluster]
        report.item(not taken_faults, "taken",
                    f"{len(taken)} spares in {len(by_cluster)} clusters ("
                    + ", ".join(f"{prefix}{cluster} {count}" for cluster, count in sorted(by_cluster.items()))
                    + f"), {len(complete)} clusters left complete"
                    + (f"; {'; '.join(taken_faults[:4])}" if taken_faults else
                       ", every taken input off its ties and every output driving a load"))

    # REACH
    cluster_corners = {}
    for cluster in complete:
        points = [centre(placed_box(masters, master, components[name][1]))
                  for name, master in clusters[cluster].items()]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        cluster_corners[cluster] = (min(sums), max(sums), min(differences), max(differences))
    registers = [(name, master, location) for name, (master, location) in components.items()
                 if REGISTER_MASTER.match(master) and not name.startswith(prefix)]
    worst = None
    beyond = []
    for name, master, location in registers:
        if location is None or master not in masters or not cluster_corners:
            continue
        point = centre(placed_box(masters, master, location))
        distance, cluster = min((farthest(point, corners), cluster) for cluster, corners in cluster_corners.items())
        if worst is None or distance > worst[0]:
            worst = (distance, name, cluster)
        if distance > REACH:
            beyond.append(name)
    if not registers:
        report.item(False, "reach", "no register or clock gate in the DEF")
    elif worst is None:
        report.item(False, "reach", "no complete cluster to measure from")
    elif args.taken:
        # Once spares are taken the reach is a figure for the next change, with no limit.
        report.item(True, "reach", f"{len(registers):,} registers and clock gates, the farthest {worst[1]} at "
                    f"{worst[0]:.2f} um from a complete cluster ({prefix}{worst[2]}); "
                    f"{len(beyond)} beyond {REACH:g} um, no limit once spares are taken")
    else:
        text = (f"{len(registers):,} registers and clock gates, worst {worst[1]} at {worst[0]:.2f} um from "
                f"{prefix}{worst[2]}, limit {REACH:g} um")
        if beyond:
            text += f"; {len(beyond)} beyond it, such as {', '.join(beyond[:3])}"
        report.item(not beyond, "reach", text)

    # TIES
    spares = []
    for cluster in sorted(clusters):
        for name, master in sorted(clusters[cluster].items()):
            if master in masters and name[len(prefix) + len(cluster) + 1:] not in tie_masters and name not in taken:
                spares.append((name, master, cluster))
    inputs = {}
    tie_faults = []
    for name, master, cluster in spares:
        levels = {}
        for pin in masters[master]["inputs"]:
            net = pin_net.get((name, pin))
            if net is None:
                tie_faults.append(f"{name}/{pin} open")
                levels[pin] = None
                continue
            drivers = tie_level.get(net, [])
            levels[pin] = drivers[0] if len(set(drivers)) == 1 else None
            want = levels_by_master.get(master, {}).get(pin)
            if not drivers:
                tie_faults.append(f"{name}/{pin} on {net}, which no spare tie cell drives")
            elif len(set(drivers)) > 1:
                tie_faults.append(f"{name}/{pin} on {net}, which both tie cells drive")
            elif tie_cluster[net] != {cluster}:
                tie_faults.append(f"{name}/{pin} on {net} of {prefix}{'+'.join(sorted(tie_cluster[net]))}")
            elif want is None:
                tie_faults.append(f"{name}/{pin} at {levels[pin]}, with no level in the plan")
            elif levels[pin] != want:
                tie_faults.append(f"{name}/{pin} at {levels[pin]}, planned {want}")
        inputs[name] = levels
    pin_count = sum(len(levels) for levels in inputs.values())
    report.item(not tie_faults and spares, "ties",
                f"{pin_count:,} inputs of {len(spares)} spares, {len(tie_faults)} not at their planned level "
                f"from their own cluster's tie cell" + (f": {'; '.join(tie_faults[:4])}" if tie_faults else ""))

    # TIE NETS
    spare_names = {name for members in clusters.values() for name in members} | set(strays)
    net_faults = []
    for net, clusters_driving in sorted(tie_cluster.items()):
        for instance, pin in nets[net]:
            if instance == "PIN":
                net_faults.append(f"{net} reaches the port {pin}")
            elif instance not in spare_names:
                net_faults.append(f"{net} reaches {instance}/{pin}, which is not a spare")
            elif not any(instance.startswith(f"{prefix}{cluster}_") for cluster in clusters_driving):
                net_faults.append(f"{net} reaches {instance}/{pin} outside its cluster")
    report.item(not net_faults and tie_cluster, "tie nets",
                f"{len(tie_cluster)} tie nets, {len(net_faults)} pins outside their cluster"
                + (f": {'; '.join(net_faults[:4])}" if net_faults else ""))

    # OUTPUTS
    output_faults = []
    open_outputs = 0
    for name, master, _ in spares:
        for pin in masters[master]["outputs"]:
            net = pin_net.get((name, pin))
            if net is None or nets[net] == [(name, pin)]:
                open_outputs += 1
            else:
                others = [f"{instance}/{other}" for instance, other in nets[net] if (instance, other) != (name, pin)]
                output_faults.append(f"{name}/{pin} drives {net} to {', '.join(others[:2])}")
    report.item(not output_faults and spares, "outputs",
                f"{open_outputs} of {open_outputs + len(output_faults)} spare outputs open"
                + (f"; {'; '.join(output_faults[:4])}" if output_faults else ""))

    # SCAN CHAINS
    chain_names = []
    chain_faults = []
    for number, line in enumerate(read_text(args.chains, "chain file").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            chain_faults.append(f"line {number} not understood: {line.strip()[:60]!r}")
            continue
        chain_names.append(words[1].replace("\\", ""))
    if not chain_names:
        chain_faults.append("no flop listed")
    chained = sorted(name for name in chain_names if name.startswith(prefix) and name not in taken)
    if chained:
        chain_faults.append(f"spares listed: {len(chained)} ({', '.join(chained[:3])})")
    chained_taken = sorted(name for name in chain_names if name in taken)
    report.item(not chain_faults, "chains",
                f"{len(chain_names):,} flops in {args.chains}" + (f", {'; '.join(chain_faults)}" if chain_faults
                                                                 else ", no spare among them" if not chained_taken
                                                                 else f", the taken {', '.join(chained_taken)} "
                                                                      f"and no free spare among them"))

    # A taken spare is functional logic.
    free_names = spare_names - set(taken)
    functional_faults = []
    for net, connections in nets.items():
        touching = [instance for instance, _ in connections if instance in free_names]
        if not touching:
            continue
        outside = [f"{instance}/{pin}" if instance != "PIN" else f"port {pin}"
                   for instance, pin in connections if instance not in free_names]
        if outside:
            functional_faults.append(f"{net} joins {touching[0]} to {', '.join(outside[:2])}")
    report.item(not functional_faults, "functional nets",
                f"{len(functional_faults)} nets join a {'free ' if taken else ''}spare to a functional cell or port"
                + (f": {'; '.join(functional_faults[:4])}" if functional_faults else ""))

    # AREA
    standard_area = 0.0
    spare_area = 0.0
    for name, (master, _) in components.items():
        if master not in masters or masters[master]["class"] == "BLOCK" or FILL_MASTER.match(master):
            continue
        standard_area += area_of(masters, master)
        if name in spare_names:
            spare_area += area_of(masters, master)
    spare_cells = sum(len(members) for members in clusters.values())
    if standard_area:
        share = 100 * spare_area / standard_area
        without = 100 * spare_area / (standard_area - spare_area) if standard_area > spare_area else 0.0
        report.item(AREA_SHARE[0] <= share <= AREA_SHARE[1], "area",
                    f"{spare_cells} spare and tie cells of {spare_area:.1f} um2, {share:.2f}% of the "
                    f"{standard_area:,.1f} um2 of standard cells ({without:.2f}% of the cells without them), "
                    f"limits {AREA_SHARE[0]:g}% to {AREA_SHARE[1]:g}%")
    else:
        report.item(False, "area", "no standard-cell area in the DEF")

    # LIBERTY
    wanted = {master for _, master, _ in spares} | set(tie_masters.values())
    libraries = {}
    for corner in CORNERS:
        paths = settings[f"corner_libs({corner})"].split()
        libraries[corner] = read_liberty(paths, wanted)
        lacking = sorted(wanted - set(libraries[corner]))
        if lacking:
            raise CheckError(f"no {corner} Liberty holds {', '.join(lacking)}")

    # OUTPUT LEVELS
    typical = libraries["TT"]
    states = {}
    level_rows = collections.Counter()
    unknown_levels = []
    known = 0
    for name, master, _ in spares:
        cell = typical[master]
        outputs = {pin: data for pin, data in cell["pins"].items() if data["direction"] == "output"}
        state = dict(inputs[name])
        if cell["sequential"]:
            level_rows[(name.split("_")[-2], master, " ".join(f"{pin}=held" for pin in sorted(outputs)))] += 1
            states[name] = [dict(state, **{pin: value for pin in outputs}) for value in (0, 1)]
            continue
        for pin, data in outputs.items():
            if data["function"] is None:
                raise CheckError(f"{master} pin {pin} has no function in {cell['library']}")
            state[pin] = evaluate(data["function"], state)
            if state[pin] is None:
                unknown_levels.append(f"{name}/{pin}")
            else:
                known += 1
        level_rows[(name.split("_")[-2], master, " ".join(
            f"{pin}={'x' if state[pin] is None else state[pin]}" for pin in sorted(outputs)))] += 1
        states[name] = [state]
    for cluster in sorted(clusters):
        for role, master in tie_masters.items():
            name = f"{prefix}{cluster}_{role}"
            if clusters[cluster].get(name) != master:
                continue
            cell = typical[master]
            state = {pin: evaluate(data["function"] or "", {}) for pin, data in cell["pins"].items()
                     if data["direction"] == "output"}
            states[name] = [state]
            known += sum(1 for value in state.values() if value is not None)
            unknown_levels += [f"{name}/{pin}" for pin, value in sorted(state.items()) if value is None]
            level_rows[(role, master, " ".join(f"{pin}={value}" for pin, value in sorted(state.items())))] += 1
    order = [kind for kind, _, _, _ in plan["mix"]] + list(tie_masters)
    print(f"{'kind':<7} {'cell':<22} {'cells':>6}  output at the tied levels")
    for (kind, master, text), count in sorted(level_rows.items(), key=lambda item: (
            order.index(item[0][0]) if item[0][0] in order else len(order), item[0])):
        print(f"{kind:<7} {master:<22} {count:6}  {text}")
    print()
    held = sum(1 for _, master, _ in spares if typical[master]["sequential"])
    report.item(not unknown_levels and spares, "levels",
                f"{known} gate and tie outputs at a known level from their Liberty functions, "
                f"{len(unknown_levels)} unknown" + (f": {', '.join(unknown_levels[:4])}" if unknown_levels else "")
                + f"; {held} flops hold their power-up value"
                + (f"; the {len(taken)} taken spares left out" if taken else ""))

    # LEAKAGE
    leakage_faults = []
    totals = {}
    for corner in CORNERS:
        sums = collections.Counter()
        for name, cell_states in states.items():
            master = components[name][0]
            values = []
            for state in cell_states:
                value, reason = state_leakage(libraries[corner][master], state)
                if value is None:
                    leakage_faults.append(f"{corner} {name}: {reason}")
                    break
                values.append(value)
            else:
                group = "ties" if master in tie_masters.values() else \
                    "flops" if libraries[corner][master]["sequential"] else "gates"
                sums[group] += max(values)
        totals[corner] = sums
    print("leakage from Liberty at the tied levels, the flop at the worse of its two states (uW)")
    print(f"{'corner':<7} {'gates':>9} {'flops':>9} {'ties':>9} {'total':>9} {'per cluster':>12}")
    for corner, sums in totals.items():
        total = sum(sums.values())
        per_cluster = 1000 * total / len(clusters) if clusters else 0.0
        print(f"{corner:<7} {sums['gates']:9.4f} {sums['flops']:9.4f} {sums['ties']:9.5f} {total:9.3f} "
              f"{per_cluster:9.1f} nW")
    print()
    report.item(not leakage_faults, "leakage",
                f"{len(states)} {'free spare and tie ' if taken else ''}cells at {' and '.join(CORNERS)}: "
                + ", ".join(f"{corner} {sum(sums.values()):.3f} uW" for corner, sums in totals.items())
                + (f"; {len(leakage_faults)} without a known state: {'; '.join(leakage_faults[:3])}"
                   if leakage_faults else ""))
    return len(clusters), spare_cells, spare_area, worst, len(taken)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF with the spare clusters")
    parser.add_argument("--chains", required=True, help="scan chain file of the layout")
    parser.add_argument("--plan", default="flow/spare_plan.tcl", help="spare mix and grid")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings")
    parser.add_argument("--taken", help="change list of a metal-only change, whose spares are in use")
    args = parser.parse_args()

    report = Report()
    try:
        clusters, cells, area, worst, taken = check(args, report)
    except CheckError as error:
        print(f"FAIL spare check: {error}")
        return 1
    if report.failures:
        print(f"FAIL spare check: {report.failures} of the items above failed")
        return 1
    if args.taken:
        print(f"PASS spare check: {clusters} clusters, {cells} cells, {area:.1f} um2, {taken} spares taken, "
              f"farthest register {worst[0]:.2f} um from a complete cluster")
    else:
        print(f"PASS spare check: {clusters} clusters, {cells} cells, {area:.1f} um2, worst register "
              f"{worst[0]:.2f} um from its nearest cluster")
    return 0


if __name__ == "__main__":
    sys.exit(main())
