#!/usr/bin/env python3
# ==============================================================================
# metal_patch.py
# Spare-cell patch for a metal-only ECO
# ==============================================================================

import argparse
import gzip
import math
import random
import re
import sys
from itertools import combinations_with_replacement, product

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_patch import CLOCK_GATE, FLOP, TIE, Netlist, read_directions  # noqa: E402

WIDTH = 1024
MASK = (1 << WIDTH) - 1

# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------


def liberty_functions(paths):
    """Output pin functions of every combinational cell, as Python expressions"""
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = python_expression(match.group(1))
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", text)
    text = re.sub(r"(?<![\w'])0(?![\w'])", "0", text)
    return compile("(" + text + ") & MASK", function, "eval")


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------


class Signatures:
    """Bit-parallel values of every net under random leaf values. A leaf is an
    input port, a register, a macro output or a clock gate output, named so
    that both netlists share the names."""

    def __init__(self, netlist, functions, leaf_values):
        self.netlist = netlist
        self.functions = functions
        self.leaf_values = leaf_values
        self.values = {}
        self.loads = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if (name, pin) != netlist.drivers.get(net):
                    self.loads.setdefault(net, []).append((name, pin))

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = random.getrandbits(WIDTH)
        return self.leaf_values[key]

    def driver_value(self, net, overrides):
        """Value of a net whose inputs are known, or the inputs still needed"""
        if net in overrides:
            return overrides[net], []
        if net in self.netlist.inputs:
            return self.leaf(("port", net)), []
        if net in ("1'b0", "1'h0"):
            return 0, []
        if net in ("1'b1", "1'h1"):
            return MASK, []
        if net not in self.netlist.drivers:
            raise SystemExit("metal patch: net %s has no driver" % net)
        name, pin = self.netlist.drivers[net]
        master, pins = self.netlist.cells[name]
        if FLOP.match(master):
            state = self.leaf(("register", name))
            return (MASK ^ state if pin == "QN" else state), []
        if TIE.match(master):
            return (MASK if "HI" in master else 0), []
        if CLOCK_GATE.match(master) or master not in self.functions or pin not in self.functions[master]:
            return self.leaf(("pin", name, pin)), []
        values, missing = {}, []
        for input_pin, input_net in pins.items():
            if input_pin == pin:
                continue
            known = overrides.get(input_net, self.values.get(input_net)) if overrides is not None else None
            if known is None:
                missing.append(input_net)
            else:
                values[input_pin] = known
        if missing:
            return None, missing
        return eval(self.functions[master][pin], {"MASK": MASK}, {"v": values}), []

    def value(self, net, overrides=None):
        """Signature of a net, with some nets forced to given values"""
        cache = self.values if not overrides else {}
        if overrides:
            saved, self.values = self.values, _Layered(self.values, cache, overrides)
        try:
            stack = [net]
            while stack:
                top = stack[-1]
                if top in self.values:
                    stack.pop()
                    continue
                result, missing = self.driver_value(top, overrides or {})
                if missing:
                    stack.extend(missing)
                    continue
                self.values[top] = result
                stack.pop()
            return self.values[net]
        finally:
            if overrides:
                self.values = saved


class _Layered(dict):
    """Values of a forced evaluation: forced nets, then nets outside the
    forced nets' fan-out, which keep their values"""

    def __init__(self, base, cache, overrides):
        super().__init__()
        self.base, self.cache, self.overrides = base, cache, overrides

    def __contains__(self, net):
        return net in self.overrides or net in self.cache

    def __getitem__(self, net):
        if net in self.overrides:
            return self.overrides[net]
        return self.cache[net]

    def __setitem__(self, net, value):
        self.cache[net] = value

    def get(self, net, default=None):
        if net in self:
            return self[net]
        return default


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Input pins in groups whose order does not matter
SPARE_FUNCTIONS = {
    "INV":   ((("A",),), lambda v: MASK ^ v["A"]),
    "BUF":   ((("A",),), lambda v: v["A"]),
    "AND2":  ((("A", "B"),), lambda v: v["A"] & v["B"]),
    "OR2":   ((("A", "B"),), lambda v: v["A"] | v["B"]),
    "NAND2": ((("A", "B"),), lambda v: MASK ^ (v["A"] & v["B"])),
    "NOR2":  ((("A", "B"),), lambda v: MASK ^ (v["A"] | v["B"])),
    "AO21":  ((("A1", "A2"), ("B",)), lambda v: (v["A1"] & v["A2"]) | v["B"]),
    "AO32":  ((("A1", "A2", "A3"), ("B1", "B2")), lambda v: (v["A1"] & v["A2"] & v["A3"]) | (v["B1"] & v["B2"])),
}


def spare_kind(master):
    match = re.match(r"^(INV|BUF|AND2|OR2|NAND2|NOR2|AO21|AO32)x", master)
    return match.group(1) if match else None


def read_spares(def_path):
    """Spare gates and tie cells of the start layout, with their places"""
    spares, ties, units = {}, {}, 1000
    pattern = re.compile(r"^\s*-\s+(spare_(g\d+|r\d+)_?\w*|sparetie_(g\d+|r\d+)_\w+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if not match:
                continue
            name, master = match.group(1), match.group(4)
            group = match.group(2) or match.group(3)
            place = (int(match.group(5)) / units, int(match.group(6)) / units)
            if name.startswith("sparetie_"):
                ties[name] = (group, master, place)
            elif spare_kind(master):
                spares[name] = (group, master, place)
    return spares, ties


def read_places(def_path, names):
    places, units = {}, 1000
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in names:
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


# ------------------------------------------------------------------------------
# Rectification
# ------------------------------------------------------------------------------


def cone_nets(netlist, start_net):
    """Nets driven by gates inside the fan-in cone of a net"""
    nets, stack = [], [start_net]
    while stack:
        net = stack.pop()
        if net in nets or net not in netlist.drivers:
            continue
        name, pin = netlist.drivers[net]
        master, pins = netlist.cells[name]
        if FLOP.match(master) or TIE.match(master) or CLOCK_GATE.match(master) or master.startswith("fakeram"):
            continue
        nets.append(net)
        stack.extend(input_net for input_pin, input_net in pins.items() if input_pin != pin)
    return nets


def exclusive(signatures, net, register, memo):
    """True when every path from the net ends at the register's D pin"""
    if net in memo:
        return memo[net]
    memo[net] = False
    result = True
    for name, pin in signatures.loads.get(net, []):
        master, pins = signatures.netlist.cells[name]
        if name == register and pin == "D":
            continue
        if FLOP.match(master) or CLOCK_GATE.match(master) or master.startswith("fakeram"):
            result = False
            break
        outputs = [output_net for output_pin, output_net in pins.items()
                   if signatures.netlist.drivers.get(output_net) == (name, output_pin)]
        if not outputs or not all(exclusive(signatures, output, register, memo) for output in outputs):
            result = False
            break
    memo[net] = result
    return result


def solutions(required_one, required_zero, inputs):
    """Spare gates and input nets whose output is 1 where required_one and 0
    where required_zero"""
    found = []
    names = sorted(inputs)
    for kind, (groups, function) in SPARE_FUNCTIONS.items():
        for choice in product(*[combinations_with_replacement(names, len(group)) for group in groups]):
            pins = [pin for group in groups for pin in group]
            nets = [net for part in choice for net in part]
            values = {pin: inputs[net] for pin, net in zip(pins, nets)}
            out = function(values)
            if (out & required_one) == required_one and (out & required_zero) == 0:
                found.append((kind, dict(zip(pins, nets))))
    return found


def main():
    parser = argparse.ArgumentParser(description="spare-cell patch for a metal-only ECO")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--old", required=True, help="final netlist of the start layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the start layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--seed", type=int, default=13)
    parser.add_argument("--out", required=True, help="Tcl patch file")
    parser.add_argument("--table", required=True, help="TSV of the spares chosen")
    args = parser.parse_args()
    random.seed(args.seed)

    outputs = read_directions(args.lef)
    functions = liberty_functions(args.lib)
    new = Netlist(args.new, outputs)
    old = Netlist(args.old, outputs)
    leaves = {}
    new_values = Signatures(new, functions, leaves)
    old_values = Signatures(old, functions, leaves)

    # Changed points: register inputs, macro inputs and output ports
    changed = []
    new_registers = new.registers()
    lost = new_registers - old.registers()
    if lost:
        raise SystemExit("metal patch: %d registers of the new netlist are not in the start, e.g. %s"
                         % (len(lost), sorted(lost)[0]))
    for name in sorted(new_registers):
        new_net, old_net = new.cells[name][1]["D"], old.cells[name][1]["D"]
        if new_values.value(new_net) != old_values.value(old_net):
            changed.append(name)
    for name, (master, pins) in sorted(new.cells.items()):
        if not master.startswith("fakeram"):
            continue
        old_pins = old.cells[name][1]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master] or pin.startswith("clk"):
                continue
            if new_values.value(net) != old_values.value(old_pins[pin]):
                raise SystemExit("metal patch: macro input %s/%s changed, which no spare gate patch here covers" % (name, pin))
    print("metal patch: %d leaves, %d changed registers" % (len(leaves), len(changed)))
    for name in changed:
        print("metal patch: changed %s" % name)
    if not changed:
        raise SystemExit("metal patch: the netlists do not differ")

    # Old nets by signature, for the inputs of a patch gate
    by_signature = {}
    for net in list(old.drivers) + sorted(old.inputs):
        try:
            value = old_values.value(net)
        except SystemExit:
            continue
        by_signature.setdefault(value, []).append(net)

    spares, ties = read_spares(args.def_path)
    places = read_places(args.def_path, set(old.cells))
    used = set()
    patches = []
    for register in changed:
        target = new_values.value(new.cells[register][1]["D"])
        d_net = old.cells[register][1]["D"]
        register_leaves = {net for net in cone_leaf_nets(new, new.cells[register][1]["D"])}
        # Only the leaves that the start's cone lacks can feed a patch gate.
        old_leaves = {old_values.value(net) for net in cone_leaf_nets(old, d_net)}
        literals = set()
        for leaf_net in register_leaves:
            value = new_values.value(leaf_net)
            if value in old_leaves or MASK ^ value in old_leaves:
                continue
            literals.add(value)
            literals.add(MASK ^ value)
        if not literals:
            raise SystemExit("metal patch: the cone of %s reaches no new leaf" % register)
        memo = {}
        best = None
        for net in cone_nets(old, d_net):
            if net != d_net and not exclusive(old_values, net, register, memo):
                continue
            zero = old_values.value(d_net, {net: 0})
            one = old_values.value(d_net, {net: MASK})
            good_zero, good_one = MASK ^ (target ^ zero), MASK ^ (target ^ one)
            if (good_zero | good_one) != MASK:
                continue
            required_one = good_one & ~good_zero & MASK
            required_zero = good_zero & ~good_one & MASK
            # Literals missing in one polarity come from a spare inverter.
            inputs = {net: old_values.value(net), "0": 0}
            for cone_net in cone_nets(old, d_net):
                inputs[cone_net] = old_values.value(cone_net)
            for literal in literals:
                for candidate in by_signature.get(literal, [])[:1]:
                    inputs[candidate] = literal
            for literal in literals:
                if not by_signature.get(literal) and by_signature.get(MASK ^ literal):
                    inputs["inv:" + by_signature[MASK ^ literal][0]] = literal
            for kind, connections in solutions(required_one, required_zero, inputs):
                if net not in connections.values():
                    continue
                inverted = sorted(value for value in set(connections.values()) if value.startswith("inv:"))
                joined = [name for name, _ in old_values.loads.get(net, [])]
                for input_net in set(connections.values()) - {"0"}:
                    input_net = input_net[4:] if input_net.startswith("inv:") else input_net
                    joined.append(old.drivers[input_net][0] if input_net in old.drivers else None)
                points = [places[name] for name in joined if name in places]
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                choice = None
                for spare, (group, master, place) in spares.items():
                    if spare in used or spare_kind(master) != kind:
                        continue
                    distance = abs(place[0] - centre[0]) + abs(place[1] - centre[1])
                    if choice is None or distance < choice[0]:
                        choice = (distance, spare)
                if choice is None:
                    continue
                key = (len(inverted), sum(1 for pin, value in connections.items() if value != "0"), choice[0])
                if best is None or key < best[0]:
                    best = (key, net, kind, connections, choice[1], points, inverted)
        if best is None:
            raise SystemExit("metal patch: no spare gate with at most one inverter per input patches %s" % register)
        _, net, kind, connections, spare, points, inverted = best
        used.add(spare)

        # Inverters go to the free inverter nearest the gate's spare.
        gate_place = spares[spare][2]
        for index, source in enumerate(inverted):
            choice = min((abs(place[0] - gate_place[0]) + abs(place[1] - gate_place[1]), name)
                         for name, (group, master, place) in spares.items()
                         if name not in used and spare_kind(master) == "INV")
            used.add(choice[1])
            inverter_net = "eco13_%s_inv" % choice[1]
            for pin, value in list(connections.items()):
                if value == source:
                    connections[pin] = inverter_net
            patches.append((register, None, "INV", {"A": source[4:]}, choice[1],
                            [places[old.drivers[source[4:]][0]], gate_place], inverter_net))
        patches.append((register, net, kind, connections, spare, points, "eco13_%s_out" % spare))

    with open(args.out, "w") as out, open(args.table, "w") as table:
        out.write("# generated by flow/metal_patch.py from %s and %s\n" % (args.new, args.old))
        out.write("set metal_patch {\n")
        table.write("# generated by flow/metal_patch.py\n")
        table.write("register\tspare\tgroup\ttype\tcut_net\tinputs\toutput_net\tfarthest_pin_um\n")
        for register, net, kind, connections, spare, points, output_net in patches:
            group, master, place = spares[spare]
            loads = [(name, pin) for name, pin in old_values.loads[net]] if net else []
            farthest = max(abs(place[0] - p[0]) + abs(place[1] - p[1]) for p in points)
            wiring = " ".join("%s {%s}" % (pin, value) for pin, value in sorted(connections.items()))
            out.write("    {%s %s {%s} {%s} %s {%s}}\n" % (
                spare, master, net or "", wiring, output_net,
                " ".join("{%s %s}" % load for load in loads)))
            table.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.2f\n" % (
                register, spare, group, master, net or "-",
                ",".join("%s=%s" % item for item in sorted(connections.items())), output_net, farthest))
        out.write("}\n")
    for register, net, kind, connections, spare, points, output_net in patches:
        print("metal patch: %s <- %s %s %s -> %s" % (register, spare, kind, connections, output_net))
    return 0


def cone_leaf_nets(netlist, start_net):
    """Leaf nets of a cone: register, macro and clock gate outputs and ports"""
    leaves, seen, stack = set(), set(), [start_net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.inputs:
            leaves.add(net)
            continue
        name, pin = netlist.drivers[net]
        master, pins = netlist.cells[name]
        if FLOP.match(master) or CLOCK_GATE.match(master) or master.startswith("fakeram"):
            leaves.add(net)
            continue
        if TIE.match(master):
            continue
        stack.extend(input_net for input_pin, input_net in pins.items() if input_pin != pin)
    return leaves


if __name__ == "__main__":
    sys.exit(main())
