#!/usr/bin/env python3
"""Find the nets that release 1.4's metal-only change joins, by their function.

Synthesis merged the alpha-to-coverage mask into each lane's raster and shader logic, so the mask terms
have no name in the netlist. The fan-in of each pixel group's S1 coverage registers is simulated from the
RTL registers that feed it, and every net is compared with the terms of the model's alpha rule under the
same register values. The result is a Tcl file of net and pin names for the metal-only stage."""

import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
from rop_model import DITHER_THRESHOLDS, alpha_samples  # noqa: E402

# A group's mask terms depend on 13 registers: bits 3 to 7 of its two pixels' alpha, in_beat, dither and
# alpha_to_coverage. Every combination of them is simulated four times, with the other registers at random.
KEY_COMBINATIONS = 1 << 13
VECTORS = 4 * KEY_COMBINATIONS


class CutError(Exception):
    pass


# NETLIST
def read_netlist(path):
    text = open(path).read()
    start = text.find(");")
    if not re.search(r"^module\s", text, re.M) or start < 0:
        raise CutError(f"{path}: no module header")
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(text, start + 2):
        kind, name, body = match.groups()
        if kind in ("input", "output", "wire", "module", "assign", "endmodule"):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        cells[name.strip()] = (kind, pins)
    if not cells:
        raise CutError(f"{path}: no cells read")
    return cells


def verilog_name(name):
    return name[1:] if name.startswith("\\") else name


def rtl_name(instance):
    return re.sub(r"\$[^$]*$", "", verilog_name(instance))


# LIBERTY
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    if not functions:
        raise CutError("no cell function read from the Liberty files")
    return functions


def python_expression(function):
    if re.search(r"[^\w\s()!*+^]", function):
        raise CutError(f"unread Liberty function {function!r}")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# SIMULATION
class Cone:
    def __init__(self, cells, functions, seed, key=()):
        self.cells = cells
        self.functions = functions
        self.mask = (1 << VECTORS) - 1
        self.random = random.Random(seed)
        self.key = {rtl: index for index, rtl in enumerate(key)}
        self.driver = {}
        for name, (kind, pins) in cells.items():
            outputs = functions.get(kind, {})
            for pin, net in pins.items():
                if pin in outputs or pin == "QN" and kind.startswith("SDFH"):
                    self.driver[net] = (name, pin)
        self.stored = {}
        self.values = {}
        self.depth = {}

    def is_register(self, name):
        kind = self.cells[name][0]
        return kind.startswith("SDFH")

    def register_value(self, rtl):
        if rtl not in self.stored:
            if rtl in self.key:
                index = self.key[rtl]
                period = sum(((combination >> index) & 1) << combination for combination in range(KEY_COMBINATIONS))
                self.stored[rtl] = sum(period << (KEY_COMBINATIONS * block) for block in range(VECTORS // KEY_COMBINATIONS))
            else:
                self.stored[rtl] = self.random.getrandbits(VECTORS)
        return self.stored[rtl]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net not in self.driver:
            raise CutError(f"net {net} has no driver in the cone")
        name, pin = self.driver[net]
        kind, pins = self.cells[name]
        if self.is_register(name):
            result = ~self.register_value(rtl_name(name)) & self.mask
        else:
            if kind not in self.functions or pin not in self.functions[kind]:
                raise CutError(f"no function for {kind}/{pin} ({name})")
            function = self.functions[kind][pin]
            inputs = {p: self.value(n) for p, n in pins.items() if p != pin and re.search(rf"\b{p}\b", function)}
            result = eval(python_expression(function), {}, inputs) & self.mask
        self.values[net] = result
        return result

    def fan_in(self, net, depth=0, nets=None):
        nets = {} if nets is None else nets
        if net in nets and nets[net] <= depth or net not in self.driver:
            return nets
        nets[net] = depth
        name, pin = self.driver[net]
        if not self.is_register(name):
            for other, source in self.cells[name][1].items():
                if other != pin:
                    self.fan_in(source, depth + 1, nets)
        return nets


# RTL RULE
def rtl_parameters(package):
    text = open(package).read()
    parameters = {}
    for name in ("QUAD_RASTER", "QUAD_SHADER", "QUAD_ALPHA"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise CutError(f"{package}: no {name}")
        parameters[name] = int(match.group(1))
    return parameters


def key_registers(parameters, group):
    alpha = [f"u_input.in_data[{parameters['QUAD_ALPHA'] + 8 * pixel + bit}]"
             for pixel in (2 * group, 2 * group + 1) for bit in range(3, 8)]
    return alpha + ["u_input.in_beat", "u_coverage.dither", "u_coverage.alpha_to_coverage"]


def register_named(cells, rtl):
    found = [name for name in cells if rtl_name(name) == rtl and cells[name][0].startswith("SDFH")]
    if len(found) != 1:
        raise CutError(f"{len(found)} registers named {rtl}")
    return found[0]


def mask_terms(cone, parameters, group):
    """Returns the words m[k] and RS[k] of the group's pixel, vector by vector."""
    bit = lambda index: cone.register_value(f"u_input.in_data[{index}]")
    beat = cone.register_value("u_input.in_beat")
    enabled = cone.register_value("u_coverage.alpha_to_coverage")
    dither = cone.register_value("u_coverage.dither")
    mask = [0] * 4
    raster_shader = [0] * 4
    for vector in range(VECTORS):
        pixel = 2 * group + (beat >> vector & 1)
        alpha = sum((bit(parameters["QUAD_ALPHA"] + 8 * pixel + i) >> vector & 1) << i for i in range(8))
        threshold = DITHER_THRESHOLDS[pixel] if dither >> vector & 1 else 128
        samples = alpha_samples(alpha, threshold)
        for k in range(4):
            if not enabled >> vector & 1 or samples > k:
                mask[k] |= 1 << vector
            raster = bit(parameters["QUAD_RASTER"] + 4 * pixel + k) >> vector & 1
            shader = bit(parameters["QUAD_SHADER"] + 4 * pixel + k) >> vector & 1
            raster_shader[k] |= (raster & shader) << vector
    return mask, raster_shader


# SEARCH
def find_pair(cone, nets, target, care, combine):
    """Every pair of nets P and Q whose OR or AND equals the target where care is set, shallowest first."""
    ordered = sorted(nets, key=lambda net: (nets[net], net))
    matches = []
    for i, first in enumerate(ordered):
        for second in ordered[i + 1:]:
            value = combine(cone.values[first], cone.values[second])
            if value & care == target & care:
                rank = (max(nets[first], nets[second]), nets[first] + nets[second])
                matches.append((rank, first, second))
    return [match[1:] for match in sorted(matches)]


def find_net(cone, nets, target, care):
    return [net for net in sorted(nets, key=lambda net: (nets[net], net)) if cone.values[net] & care == target & care]


def group_cut(cone, cells, parameters, group):
    full = cone.mask
    enabled = cone.register_value("u_coverage.alpha_to_coverage")
    mask, raster_shader = mask_terms(cone, parameters, group)
    cut = {}
    nets = {}
    for k in range(4):
        lane = 4 * group + k
        flop = register_named(cells, f"u_coverage.s1_covered[{lane}]")
        d_net = cells[flop][1]["D"]
        gate, pin = cone.driver.get(d_net, (None, None))
        if gate is None or not cells[gate][0].startswith("AND2"):
            raise CutError(f"s1_covered[{lane}]/D is not driven by release 1.2's AND")
        disable = register_named(cells, f"u_coverage.sample_disable[{k}]")
        disabled_net = cells[disable][1]["QN"]
        inputs = [n for p, n in cells[gate][1].items() if p != pin]
        if disabled_net not in inputs or len(inputs) != 2:
            raise CutError(f"release 1.2's AND at s1_covered[{lane}] does not take sample_disable[{k}]")
        coverage_net = [n for n in inputs if n != disabled_net][0]
        if cone.value(coverage_net) != raster_shader[k] & mask[k]:
            raise CutError(f"the coverage input of s1_covered[{lane}] differs from the RTL's raster, shader and mask")
        cut[f"lane{k}_flop"] = flop
        cut[f"lane{k}_and"] = gate
        cut[f"lane{k}_d"] = d_net
        cut[f"lane{k}_coverage"] = coverage_net
        cone.fan_in(coverage_net, 0, nets)
    for net in nets:
        cone.value(net)

    # Sample 1 takes m[2] and sample 2 takes m[3] when the order bit is set: P | Q = ~m[j] with the mask on.
    matches = {}
    for k, j in ((1, 2), (2, 3)):
        pairs = find_pair(cone, nets, ~mask[j] & full, enabled, lambda a, b: a | b)
        if not pairs:
            raise CutError(f"group {group}: no two nets give ~m[{j}] as an OR")
        cut[f"lane{k}_p"], cut[f"lane{k}_q"] = pairs[0]
        matches[f"~m[{j}] as P | Q"] = pairs
    # Sample 3 takes RS[3] & m[1] from an AOI21: P & Q = ~m[1], R = ~RS[3].
    pairs = find_pair(cone, nets, ~mask[1] & full, enabled, lambda a, b: a & b)
    if not pairs:
        raise CutError(f"group {group}: no two nets give ~m[1] as an AND")
    cut["lane3_p"], cut["lane3_q"] = pairs[0]
    matches["~m[1] as P & Q"] = pairs
    raster_nets = find_net(cone, nets, ~raster_shader[3] & full, enabled)
    if not raster_nets:
        raise CutError(f"group {group}: no net gives ~RS[3]")
    cut["lane3_r"] = raster_nets[0]
    matches["~RS[3]"] = [(net,) for net in raster_nets]
    for term, found in matches.items():
        names = "; ".join(" ".join(verilog_name(net) for net in match) for match in found)
        print(f"metal_cut_points: group {group}: {term}: {len(found)} match{'es' if len(found) > 1 else ''} ({names})")
    return cut, mask, raster_shader


def check_patch(cells, functions, parameters, group, cut, seed):
    """Simulates the planned gates on the found nets, on vectors drawn apart from the search's, and compares
    them with the rule of release 1.4."""
    cone = Cone(cells, functions, seed, key_registers(parameters, group))
    full = cone.mask
    mask, raster_shader = mask_terms(cone, parameters, group)
    order = cone.random.getrandbits(VECTORS)
    enabled = cone.register_value("u_coverage.alpha_to_coverage")
    both = order & enabled
    v = {role: cone.value(net) for role, net in cut.items() if not role.endswith(("_flop", "_and"))}
    permuted = [mask[0], mask[2], mask[3], mask[1]]
    for k in range(4):
        disabled = cone.register_value(f"u_coverage.sample_disable[{k}]")
        rule = raster_shader[k] & ~disabled & (permuted[k] & order | mask[k] & ~order) & full
        old = v[f"lane{k}_coverage"] & ~disabled & full
        if k in (1, 2):
            patched = old & ~((v[f"lane{k}_p"] | v[f"lane{k}_q"]) & both) & full
        elif k == 3:
            term = ~((v["lane3_p"] & v["lane3_q"]) | v["lane3_r"]) & full
            patched = (v["lane3_coverage"] | (both & term)) & ~disabled & full
        else:
            patched = old
        if patched != rule:
            raise CutError(f"group {group} sample {k}: the planned gates differ from the rule")


def tcl_word(name):
    """The database's name: an escaped identifier keeps its brackets escaped."""
    if name.startswith("\\"):
        name = re.sub(r"([\[\]])", r"\\\1", name[1:])
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--package", required=True, help="the RTL package with the packet fields")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=14)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    try:
        cells = read_netlist(arguments.netlist)
        functions = read_functions(arguments.liberty)
        parameters = rtl_parameters(arguments.package)
        lanes = 0
        while any(rtl_name(name) == f"u_coverage.s1_covered[{lanes}]" for name in cells):
            lanes += 1
        if lanes != 8:
            raise CutError(f"found {lanes} coverage lanes, the layout has 8")
        cuts = []
        for group in range(lanes // 4):
            cone = Cone(cells, functions, arguments.seed, key_registers(parameters, group))
            cuts.append(group_cut(cone, cells, parameters, group)[0])
            check_patch(cells, functions, parameters, group, cuts[-1], arguments.seed + 1)
    except (CutError, OSError) as error:
        print(f"metal_cut_points: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as out:
        out.write(f"# Written by scripts/metal_cut_points.py from {arguments.netlist}\n")
        for group, cut in enumerate(cuts):
            for role in sorted(cut):
                out.write(f"dict set cut_points {group} {role} {tcl_word(cut[role])}\n")
    for group, cut in enumerate(cuts):
        print(f"metal_cut_points: group {group}: " + ", ".join(
            f"{role} {verilog_name(cut[role])}" for role in sorted(cut) if role.endswith(("_p", "_q", "_r"))))
    print(f"metal_cut_points: the planned gates give the rule in all {VECTORS} vectors of each group, every"
          f" combination of the mask's {KEY_COMBINATIONS.bit_length() - 1} registers four times, drawn apart from the search")
    return 0


if __name__ == "__main__":
    sys.exit(main())
