"""Reads the flow settings, LEF, DEF and netlists for the layout checks and reports."""

import re
import subprocess
import sys

# Cells that only fill rows or tie wells; synthesis never makes them.
PHYSICAL_CLASSES = {"WELLTAP": "taps", "SPACER": "fill and decap cells", "ENDCAP": "end caps"}
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failures += 1


def read_settings(path, names):
    words = " ".join(names)
    script = (f"source {{{path}}}\n"
              f"foreach name {{{words}}} {{ puts \"$name\\t[set $name]\" }}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_masters(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "subclass": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
                    pin = None
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["inputs" if words[1] == "INPUT" else "outputs"].append(pin)
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    for kind in ("inputs", "outputs"):
                        if pin in masters[name][kind]:
                            masters[name][kind].remove(pin)
                    pin = None
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
                    if len(words) > 2 and words[2] != ";":
                        masters[name]["subclass"] = words[2]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, sites


def physical_kind(master):
    """Returns the kind of a fill, tap or end cap master, or None for a cell with logic."""
    if master["class"] == "ENDCAP":
        return PHYSICAL_CLASSES["ENDCAP"]
    if master["class"] == "CORE":
        return PHYSICAL_CLASSES.get(master["subclass"])
    return None


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y),
                     float(step_x) / units, float(step_y) / units))
    design["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components[name.replace("\\", "")] = (master, location)
    design["components"] = components

    pins = {}
    for block in re.split(r"\n\s*-\s+", section(text, "PINS"))[1:]:
        name = block.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", block)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
        }
    design["pins"] = pins

    nets = {}
    layers_used = set()
    for block in re.split(r"\n\s*-\s+", section(text, "NETS"))[1:]:
        name = block.split()[0].replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
                       if not re.match(r"-?\d+$", inst)]
        nets[name] = connections
        layers_used.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", block))
    design["nets"] = nets
    design["routed_layers"] = layers_used
    return design


def read_netlist_instances(path):
    """Returns (master, instance) for every instance of a flat structural netlist."""
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        sys.exit(f"{path}: expected one flat module, found {len(modules)}")
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    return [(master, name) for master, name in pattern.findall(text) if master not in VERILOG_WORDS]


def rectangle_union_area(rectangles):
    xs = sorted({x for r in rectangles for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rectangle, bounds):
    left, bottom, right, top = rectangle
    result = (max(left, bounds[0]), max(bottom, bounds[1]), min(right, bounds[2]), min(top, bounds[3]))
    return result if result[0] < result[2] and result[1] < result[3] else None


def netlist_cell_area(path, masters):
    area = 0.0
    for master, _ in read_netlist_instances(path):
        if master in masters and masters[master]["class"] == "CORE":
            width, height = masters[master]["size"]
            area += width * height
    return area


def core_box(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sites[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def placed_instances(design, masters):
    """Sorts the components into macros, cells with logic and physical cells.

    Returns the macros {name: (master, box, orientation)}, the cells [(name, box)], the
    physical cells {kind: count} and the faults [text] of unknown or unplaced components.
    """
    macros = {}
    cells = []
    physical = {}
    faults = []
    for name, (master, location) in design["components"].items():
        if master not in masters:
            faults.append(f"{name} has unknown master {master}")
            continue
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        width, height = masters[master]["size"]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (location[0], location[1], location[0] + width, location[1] + height)
        kind = physical_kind(masters[master])
        if masters[master]["class"] == "BLOCK":
            macros[name] = (master, box, location[2])
        elif kind:
            physical[kind] = physical.get(kind, 0) + 1
        else:
            cells.append((name, box))
    return macros, cells, physical, faults


def macros_by_key(macros):
    """Keys the macros as u_<zs|color>_b<bank>_h<half>, whatever wrapper path they sit in."""
    named = {}
    for name, macro in macros.items():
        match = re.search(r"u_(zs|color)_b([01])_h([01])", name)
        if match:
            named[f"u_{match.group(1)}_b{match.group(2)}_h{match.group(3)}"] = (name, *macro)
    return named


def keepouts(macros, halo):
    return {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, (_, box, _) in macros.items()}


def free_area(bounds, blocked):
    """Area of a rectangle less the keep-outs that fall in it."""
    area = (bounds[2] - bounds[0]) * (bounds[3] - bounds[1])
    return area - rectangle_union_area([b for b in (clip(box, bounds) for box in blocked) if b])


def region_bounds(core, named):
    """Region edges west to east: the core edges and the seam of every pair."""
    seams = sorted(box[2] for key, (_, _, box, _) in named.items() if key.endswith("_h0"))
    return [core[0]] + seams + [core[2]]


def start_target(settings):
    """Starting utilization in percent of the free area, for the revision in the settings."""
    if settings["revision"] == "revb":
        return float(settings["revb_target_utilization"])
    if settings["revision"] == "compact":
        return float(settings["compact_target_utilization"])
    return float(settings["target_utilization"])


def region_names(pair_order):
    labels = [("ZS" if pair.startswith("zs") else "C") + pair[-1] for pair in pair_order]
    return ["west band"] + [f"{west} | {east}" for west, east in zip(labels, labels[1:])] + ["east band"]


def cell_area_between(cells, left, right):
    return sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cells if left <= (box[0] + box[2]) / 2 < right)
