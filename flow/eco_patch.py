#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py
# Register fan-in cones for a functional ECO
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
FLOP = re.compile(r"^(DFFHQNx\d|SDFHx\d)_ASAP7_75t_(L|R|SL)$")
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")


def bare(name):
    """Instance or net name without Verilog escapes"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_directions(lef_paths):
    """Output pins of every LEF macro"""
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as handle:
            text = handle.read()
        self.inputs = set()
        for match in PORT.finditer(text):
            if match.group(1) != "input":
                continue
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.inputs.add("%s[%d]" % (match.group(5), bit))
            else:
                self.inputs.add(match.group(5))
        self.cells = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), bare(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in outputs:
                raise SystemExit("eco patch: no LEF view of %s (%s)" % (master, name))
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [bare(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
                elif net:
                    pins[pin] = bare(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.drivers:
                        raise SystemExit("eco patch: net %s has two drivers" % net)
                    self.drivers[net] = (name, pin)

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if FLOP.match(master)}


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

def cone(netlist, start_net, kept):
    """Gates of the fan-in cone of a net, and the leaves where it stops.
    Leaves are register outputs, macro outputs, input ports and ties."""
    gates, leaves = [], set()
    stack, seen = [start_net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.inputs:
            leaves.add(("port", net))
            continue
        if net not in netlist.drivers:
            raise SystemExit("eco patch: net %s has no driver" % net)
        name, pin = netlist.drivers[net]
        master, pins = netlist.cells[name]
        if FLOP.match(master) or CLOCK_GATE.match(master) or name in kept:
            leaves.add(("pin", name, pin, net))
            continue
        if TIE.match(master):
            leaves.add(("tie", "1" if "HI" in master else "0", net))
            continue
        gates.append(name)
        for input_pin, input_net in pins.items():
            if input_net != net and (name, input_pin) != netlist.drivers.get(input_net):
                stack.append(input_net)
    return gates, leaves


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--old", required=True, help="netlist of the start layout's synthesis")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[], help="further changed register")
    parser.add_argument("--out", required=True, help="Tcl patch file")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    new = Netlist(args.new, outputs)
    old = Netlist(args.old, outputs)
    old_registers = old.registers()
    new_registers = new.registers()
    lost = old_registers - new_registers
    if lost:
        raise SystemExit("eco patch: %d registers of the start are gone, e.g. %s" % (len(lost), sorted(lost)[0]))
    added = sorted(new_registers - old_registers)
    macros = {name for name, (master, _) in new.cells.items() if master.startswith("fakeram")}

    # A start register changes when its cone reaches a new register.
    targets = {name: "new" for name in added}
    cones = {}
    for name in sorted(new_registers):
        pins = new.cells[name][1]
        gates, leaves = cone(new, pins["D"], macros)
        cones[name] = (gates, leaves)
        reaches_new = any(leaf[0] == "pin" and leaf[1] in targets and targets[leaf[1]] == "new" for leaf in leaves)
        if name not in targets and (reaches_new or name in args.changed):
            targets[name] = "changed"
    for name in args.changed:
        if name not in targets:
            raise SystemExit("eco patch: no register %s" % name)

    # Gates of every target cone, each copied once
    gates, leaves = [], set()
    for name in sorted(targets):
        cone_gates, cone_leaves = cones[name]
        gates.extend(gate for gate in cone_gates if gate not in gates)
        leaves |= cone_leaves
    for leaf in leaves:
        if leaf[0] == "pin" and leaf[1] not in new_registers and leaf[1] not in macros:
            raise SystemExit("eco patch: cone leaf %s is neither a register nor a macro" % leaf[1])

    with open(args.out, "w") as out:
        out.write("# generated by flow/eco_patch.py from %s and %s\n" % (args.new, args.old))
        out.write("set eco_registers {\n")
        for name in sorted(targets):
            master, pins = new.cells[name]
            out.write("    {%s %s %s %s %s}\n" % (tcl_word(name), master, targets[name],
                                                 tcl_word(pins["D"]), tcl_word(pins.get("QN", ""))))
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in gates:
            master, pins = new.cells[name]
            connections = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(pins.items()))
            out.write("    {%s %s {%s}}\n" % (tcl_word(name), master, connections))
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for leaf in sorted(leaves):
            if leaf[0] == "port":
                out.write("    {%s port %s}\n" % (tcl_word(leaf[1]), tcl_word(leaf[1])))
            elif leaf[0] == "tie":
                out.write("    {%s tie %s}\n" % (tcl_word(leaf[2]), leaf[1]))
            elif leaf[1] in targets and targets[leaf[1]] == "new":
                continue
            else:
                out.write("    {%s pin %s %s}\n" % (tcl_word(leaf[3]), tcl_word(leaf[1]), leaf[2]))
        out.write("}\n")

    changed = [name for name in targets if targets[name] == "changed"]
    print("eco patch: %d new registers, %d changed registers, %d gates, %d leaves"
          % (len(added), len(changed), len(gates), len(leaves)))
    for name in sorted(changed):
        print("eco patch: changed %s" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
