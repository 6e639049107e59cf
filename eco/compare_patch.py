#!/usr/bin/env python3
# ==============================================================================
# compare_patch.py
# Spare-cell patch of the release 3.1 compare bit
# ==============================================================================

import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import metal_patch as base  # noqa: E402
from eco_patch import FLOP, Netlist, read_directions  # noqa: E402

MASK = base.MASK
ENTRIES = 4
QUEUE = "u_queue.g_entry[%d].%s$_DFFE_PP_"
OUTPUT = "u_stream_out.m_axis_tdata[%d]$_SDFFE_PP0P_"
TRIGGER, COMPARE = 32, 34
PREFIX = "eco31_"

# The hold term's cell lies on a path from m_axis_tready, so its wires count
# this many times over in the choice of spares.
CRITICAL_WEIGHT = 5.0

# A group serves only if its held tracks are free and its box keeps this many
# free tracks across it on the fix's layers. The spares of a group with fewer
# had their pins walled in by the start wires in trial routes.
FIX_LAYERS = ("M2", "M3", "M4")
LEAST_FREE_TRACKS = 8

# Groups nearest the bit 34 input cell that take the gates of more than one
# input
GROUPS_TRIED = 2

# Start nets whose one-input cells are chosen first: their start wires lie
# in the most crowded spot of the trial routes.
SINGLE_FIRST = set()

# Distance (um) that a one-input cell is worth against a stand-in
STAND_IN_PENALTY = 5.0

# Pins of a readout net within this reach (um) of a freed readout pin
RELINK_REACH = float(os.environ.get("RELINK_REACH", "3.0"))

# Spare kinds that can stand in for each gate of the patch, with the pins of
# the stand-in. An AND of two takes an AO21 with its B pin left on the group's
# low tie.
STAND_INS = {
    "AND2":  [("AND2", {"A": "a", "B": "b"}), ("AO21", {"A1": "a", "A2": "b"}),
              ("AO32", {"A1": "a", "A2": "b", "A3": "a"})],
    "OR2":   [("OR2", {"A": "a", "B": "b"}), ("AO21", {"A1": "a", "A2": "a", "B": "b"}),
              ("AO32", {"A1": "a", "A2": "a", "A3": "a", "B1": "b", "B2": "b"})],
    "AO32":  [("AO32", {"A1": "a1", "A2": "a2", "A3": "a3", "B1": "b1", "B2": "b2"})],
    "NOR2":  [("NOR2", {"A": "a", "B": "b"})],
    "NAND2": [("NAND2", {"A": "a", "B": "b"})],
    "COPY":  [("BUF", {"A": "a"}), ("OR2", {"A": "a", "B": "a"}), ("AND2", {"A": "a", "B": "a"}),
              ("AO21", {"A1": "a", "A2": "a", "B": "a"})],
    "NOT":   [("INV", {"A": "a"}), ("NAND2", {"A": "a", "B": "a"}), ("NOR2", {"A": "a", "B": "a"})],
    "AO21":  [("AO21", {"A1": "a1", "A2": "a2", "B": "b"})],
    "BUFX4": [("BUF", {"A": "a"})],
    "AND3":  [("AO32", {"A1": "a", "A2": "b", "A3": "c"})],
}


def fail(message):
    raise SystemExit("compare patch: " + message)


# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, values, places, ports):
        self.ports = ports
        self.netlist = netlist
        self.values = values
        self.places = places
        self.by_value = {}
        for net in list(netlist.drivers) + sorted(netlist.inputs):
            try:
                value = values.value(net)
            except SystemExit:
                continue
            self.by_value.setdefault(value, []).append(net)

    def state(self, register):
        if register not in self.netlist.cells:
            fail("no register %s in the start netlist" % register)
        return self.values.leaf(("register", register))

    def nets(self, value, what):
        """Every net that carries a function, or fails. Port nets are left
        out, so that the fix loads no output and no input beyond its buffer."""
        nets = [net for net in self.by_value.get(value, []) if net not in self.ports]
        if not nets:
            fail("no net of the start carries %s" % what)
        return nets

    def place_of_net(self, net):
        if net in self.netlist.drivers:
            name = self.netlist.drivers[net][0]
            if name in self.places:
                return self.places[name]
        loads = [self.places[name] for name, _ in self.values.loads.get(net, []) if name in self.places]
        return loads[0] if loads else None

    def pin_places(self, net):
        """Places of the cells on a net"""
        points = [self.place_of_net(net)] + [self.places.get(name) for name, _ in self.values.loads.get(net, [])]
        return [point for point in points if point]

    def reach(self, net, point):
        """Distance from a point to the nearest cell on a net"""
        return min((manhattan(place, point) for place in self.pin_places(net)), default=math.inf)

    def nearest(self, nets, point):
        """The copy of a buffered function nearest to a point"""
        return min((self.reach(net, point) if point else math.inf, net) for net in nets)[1]

    def d_driver(self, register):
        net = self.netlist.cells[register][1]["D"]
        return net, self.netlist.drivers[net][0]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = [point for point in points if point]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def fanout_nets(netlist, loads, net):
    """Nets in the combinational fan-out of a net"""
    seen, stack = set(), [net]
    while stack:
        top = stack.pop()
        for name, _ in loads.get(top, []):
            master, pins = netlist.cells[name]
            if FLOP.match(master) or master.startswith("fakeram"):
                continue
            for pin, output in pins.items():
                if netlist.drivers.get(output) == (name, pin) and output not in seen:
                    seen.add(output)
                    stack.append(output)
    return seen


# ------------------------------------------------------------------------------
# Patched netlist
# ------------------------------------------------------------------------------

FUNCTIONS = {
    "AND2":  lambda v: v["a"] & v["b"],
    "OR2":   lambda v: v["a"] | v["b"],
    "AO32":  lambda v: (v["a1"] & v["a2"] & v["a3"]) | (v["b1"] & v["b2"]),
    "NOR2":  lambda v: MASK ^ (v["a"] | v["b"]),
    "NAND2": lambda v: MASK ^ (v["a"] & v["b"]),
    "COPY":  lambda v: v["a"],
    "NOT":   lambda v: MASK ^ v["a"],
    "AO21":  lambda v: (v["a1"] & v["a2"]) | v["b"],
    "BUFX4": lambda v: v["a"],
    "AND3":  lambda v: v["a"] & v["b"] & v["c"],
}


def patched_value(design, gates, moves, register):
    """D signature of a register with the gates added and the pins moved"""
    netlist, values = design.netlist, design.values
    by_output = {gate["out"]: gate for gate in gates}
    moved = {(cell, pin): net for cell, pin, net in moves}
    memo = {}

    def evaluate(net):
        if net in memo:
            return memo[net]
        if net in by_output:
            gate = by_output[net]
            result = FUNCTIONS[gate["kind"]]({pin: evaluate(source) for pin, source in gate["in"].items()})
        elif net not in netlist.drivers:
            result = values.value(net)
        else:
            name, pin = netlist.drivers[net]
            master, pins = netlist.cells[name]
            if FLOP.match(master) or master.startswith("fakeram") or master not in values.functions \
                    or pin not in values.functions[master]:
                result = values.value(net)
            else:
                inputs = {input_pin: evaluate(moved.get((name, input_pin), input_net))
                          for input_pin, input_net in pins.items() if input_pin != pin}
                result = eval(values.functions[master][pin], {"MASK": MASK}, {"v": inputs})
        memo[net] = result
        return result

    return evaluate(moved.get((register, "D"), netlist.cells[register][1]["D"]))


def output_value(design, moves, net):
    """Signature of a start net's driver with some of its pins moved"""
    name, pin = design.netlist.drivers[net]
    master, pins = design.netlist.cells[name]
    moved = {(cell, cell_pin): source for cell, cell_pin, source in moves}
    inputs = {input_pin: design.values.value(moved.get((name, input_pin), input_net))
              for input_pin, input_net in pins.items() if input_pin != pin}
    return eval(design.values.functions[master][pin], {"MASK": MASK}, {"v": inputs})


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="spare-cell patch of the compare bit")
    parser.add_argument("--new", required=True, help="netlist synthesized from the release 3.1 copy")
    parser.add_argument("--old", required=True, help="final netlist of the start layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the start layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--groups", required=True, help="free tracks of the spare groups (free_tracks.py)")
    parser.add_argument("--avoid", help="TSV of spares not to use, each with its reason")
    parser.add_argument("--least-free-tracks", type=int, default=LEAST_FREE_TRACKS,
                        help="free tracks across a group's box on the fix's layers for it to serve")
    parser.add_argument("--seed", type=int, default=31)
    parser.add_argument("--out", required=True, help="Tcl patch for the metal stage")
    parser.add_argument("--table", required=True, help="TSV of the spares and moves")
    args = parser.parse_args()
    random.seed(args.seed)
    sys.setrecursionlimit(100000)

    outputs = read_directions(args.lef)
    functions = base.liberty_functions(args.lib)
    new = Netlist(args.new, outputs)
    old = Netlist(args.old, outputs)
    leaves = {}
    new_values = base.Signatures(new, functions, leaves)
    old_values = base.Signatures(old, functions, leaves)
    places = base.read_places(args.def_path, set(old.cells))
    design = Design(old, old_values, places, read_ports(args.old))

    # Changed registers
    changed = sorted(name for name in new.registers()
                     if new_values.value(new.cells[name][1]["D"]) != old_values.value(old.cells[name][1]["D"]))
    expected = sorted([QUEUE % (entry, "trigger") for entry in range(ENTRIES)] + [OUTPUT % TRIGGER, OUTPUT % COMPARE])
    print("compare patch: %d leaves, %d changed registers" % (len(leaves), len(changed)))
    for name in changed:
        print("compare patch: changed %s" % name)
    if changed != expected:
        fail("the changed registers are not those of the compare bit, which is all that this patch maps")
    for name, (master, pins) in sorted(new.cells.items()):
        if master.startswith("fakeram"):
            for pin, net in pins.items():
                if pin not in outputs[master] and not pin.startswith("clk") \
                        and new_values.value(net) != old_values.value(old.cells[name][1][pin]):
                    fail("macro input %s/%s changed" % (name, pin))

    # No cut point may lie in the fan-out of m_axis_tready.
    tready = fanout_nets(old, old_values.loads, "m_axis_tready") | {"m_axis_tready"}

    gates, moves, notes = [], [], []
    freed = {}

    def target(register):
        return new_values.value(new.cells[register][1]["D"])

    def literal(value, what, point):
        return design.nearest(design.nets(value, what), point)

    # --------------------------------------------------------------------------
    # 1. Each entry's trigger register keeps the compare.
    # --------------------------------------------------------------------------
    # The start forces the trigger at the result, so the register's input is
    # a hold mux whose data net is the forced term. The cut is that net, and
    # its load moves to the output head's compare, with no spare.
    compare_head = "u_core.u_output_head.trigger_q$_SDFFE_PP0P_"
    for entry in range(ENTRIES):
        register = QUEUE % (entry, "trigger")
        d_net = old.cells[register][1]["D"]
        want = target(register)
        found = None
        for net in base.cone_nets(old, d_net):
            if net == d_net or net in tready or not base.exclusive(old_values, net, register, {}):
                continue
            zero = old_values.value(d_net, {net: 0})
            one = old_values.value(d_net, {net: MASK})
            good_zero, good_one = MASK ^ (want ^ zero), MASK ^ (want ^ one)
            if (good_zero | good_one) != MASK:
                continue
            need_one = good_one & ~good_zero & MASK
            need_zero = good_zero & ~good_one & MASK
            for value in (design.state(compare_head), MASK ^ design.state(compare_head)):
                if (value & need_one) == need_one and (value & need_zero) == 0:
                    source = literal(value, "the output head's compare", places.get(register))
                    found = (net, source)
                    break
            if found:
                break
        if not found:
            fail("no net of the trigger register %d's input takes the compare without a spare" % entry)
        net, source = found
        loads = list(old_values.loads[net])
        for name, pin in loads:
            moves.append((name, pin, source))
        notes.append(("move", "input of " + register, net, source, loads))
        freed[entry] = net

    # --------------------------------------------------------------------------
    # 2. Bit 32 of beat 1 takes the trigger after the table.
    # --------------------------------------------------------------------------
    # The readout pins that take an entry's trigger register in the cone of the
    # bit 32 output register move to the inverted forced trigger of the entry,
    # not (compare or sampled or (overflow and not unconfigured)), built as
    # a AND (overflow inverted OR unconfigured), with a = not compare AND not
    # sampled. Those pins are data pins of the readout, off m_axis_tready.
    trigger_out = OUTPUT % TRIGGER
    cone = set(base.cone_nets(old, old.cells[trigger_out][1]["D"]))
    for entry in range(ENTRIES):
        trigger_register = QUEUE % (entry, "trigger")
        point = places.get(trigger_register)
        compare_n = literal(MASK ^ design.state(trigger_register), "trigger %d inverted" % entry, point)
        sampled_n = literal(MASK ^ design.state(QUEUE % (entry, "sampled")), "sampled %d inverted" % entry, point)
        overflow_n = literal(MASK ^ design.state(QUEUE % (entry, "flags[0]")), "overflow %d inverted" % entry, point)
        unconfigured = literal(design.state(QUEUE % (entry, "flags[2]")), "unconfigured %d" % entry, point)
        pins = []
        for name, pin in old_values.loads[compare_n]:
            master, cell_pins = old.cells[name]
            outputs_of = [net for output_pin, net in cell_pins.items() if old.drivers.get(net) == (name, output_pin)]
            if any(net in cone for net in outputs_of):
                pins.append((name, pin))
        if not pins:
            fail("trigger %d reaches no readout pin of bit 32" % entry)
        if compare_n in tready:
            fail("trigger %d lies on the m_axis_tready path" % entry)
        # The cell whose output no longer reaches the trigger register computed
        # the forced trigger from the output head's compare. With that input
        # moved to the entry's own register it gives the forced trigger of the
        # stored compare, and no spare is needed.
        state = design.state(trigger_register)
        forced_n = MASK ^ (state | design.state(QUEUE % (entry, "sampled"))
                           | (design.state(QUEUE % (entry, "flags[0]")) & (MASK ^ design.state(QUEUE % (entry, "flags[2]")))))
        reuse = None
        cut = freed.get(entry)
        if cut:
            name, pin = old.drivers[cut]
            for input_pin, input_net in old.cells[name][1].items():
                if input_pin == pin or old_values.value(input_net) not in (design.state(compare_head),
                                                                            MASK ^ design.state(compare_head)):
                    continue
                trial = moves + [(name, input_pin, compare_n)]
                if output_value(design, trial, cut) == forced_n:
                    reuse = (name, input_pin)
        if reuse:
            name, input_pin = reuse
            old_source = old.cells[name][1][input_pin]
            moves.append((name, input_pin, compare_n))
            notes.append(("move", "bit 32, entry %d: freed %s" % (entry, old.cells[name][0]), old_source, compare_n,
                          [(name, input_pin)]))
            for load in pins:
                moves.append((load[0], load[1], cut))
            notes.append(("move", "bit 32, entry %d: readout" % entry, compare_n, cut, pins))
            # The trigger's start wire may run on over the freed readout pins
            # to a pin close by, which then walls them in. That pin is joined
            # again, so that the branch is cut back and routed anew.
            moved_places = [places[name] for name, _ in pins if name in places]
            near = [(name, pin) for name, pin in old_values.loads[compare_n]
                    if (name, pin) not in pins and name in places and not FLOP.match(old.cells[name][0])
                    and min(manhattan(places[name], point) for point in moved_places) <= RELINK_REACH]
            if near:
                notes.append(("move", "bit 32, entry %d: joined again" % entry, compare_n, compare_n, near))
            continue
        both = "%sforce%d_a" % (PREFIX, entry)
        forced = "%sforce%d_n" % (PREFIX, entry)
        gates.append({"kind": "AND2", "in": {"a": compare_n, "b": sampled_n}, "out": both, "role": "bit 32, entry %d" % entry})
        gates.append({"kind": "AO32", "in": {"a1": both, "a2": overflow_n, "a3": both, "b1": both, "b2": unconfigured},
                      "out": forced, "role": "bit 32, entry %d" % entry, "loads": pins})
        for name, pin in pins:
            moves.append((name, pin, forced))

    # --------------------------------------------------------------------------
    # 3. Bit 34 of beat 1 takes the compare of the head entry.
    # --------------------------------------------------------------------------
    # Every select of the output register's readout carries m_axis_tready, and
    # its data pins are the tag bits of beat 0. The patch joins the register's
    # hold term instead. Its two pins move to (hold OR taken) and (q OR taken),
    # whose product is hold AND q OR taken, since hold and taken exclude each
    # other. Taken is m_axis_tready AND beat 1 offered AND the compare of the
    # head entry. Only the hold net's own path gains a gate; the selects of
    # the tag bits and the other input of the cell keep theirs.
    compare_out = OUTPUT % COMPARE
    d_net, driver = design.d_driver(compare_out)
    point = places.get(driver)
    valid = design.state("u_stream_out.m_axis_tvalid$_SDFFE_PP0P_")
    last = design.state("u_stream_out.m_axis_tlast$_SDFFE_PP0P_")
    reset = design.state("u_reset.reset[5]$_DFF_P_")
    ready = old_values.leaf(("port", "m_axis_tready"))
    hold_value = valid & (MASK ^ ready) & (MASK ^ reset)
    state = design.state(compare_out)
    hold_pins = {}
    for pin, net in old.cells[driver][1].items():
        if old.drivers.get(net) == (driver, pin):
            continue
        value = old_values.value(net)
        if value == hold_value:
            hold_pins["hold"] = (pin, net)
        elif value == state:
            hold_pins["state"] = (pin, net)
    if sorted(hold_pins) != ["hold", "state"]:
        fail("the input cell of bit 34 has no hold term of two pins")
    head0 = design.state("u_stream_out.head[0]$_SDFFE_PP0P_")
    head1 = design.state("u_stream_out.head[1]$_SDFFE_PP0P_")
    compare_n = [literal(MASK ^ design.state(QUEUE % (entry, "trigger")), "trigger %d inverted" % entry, point)
                 for entry in range(ENTRIES)]
    h0_n = literal(MASK ^ head0, "head bit 0 inverted", point)
    h1_n = literal(MASK ^ head1, "head bit 1 inverted", point)
    valid_running = literal(valid & (MASK ^ reset), "m_axis_tvalid out of reset", point)
    last_n = literal(MASK ^ last, "m_axis_tlast inverted", point)
    ready_n = literal(MASK ^ ready, "m_axis_tready inverted", point)
    for net in (valid_running, last_n, h0_n, h1_n, *compare_n):
        if net in tready:
            fail("the bit 34 input %s lies on the m_axis_tready path" % net)

    # The head mux sits in the group by the queue, on the trigger and head
    # registers' own nets, and one strong buffer carries its result to the
    # group by the output register: a chain of small spares over the distance
    # missed the cycle in trial routes. The valid, last and m_axis_tready
    # nets join through a cell of their own by their driver, so that no net
    # of the start takes a long wire.
    def net(name):
        return PREFIX + name
    h0 = literal(head0, "head bit 0", places.get("u_stream_out.head[0]$_SDFFE_PP0P_"))
    gates += [
        {"kind": "AO32", "in": {"a1": h0, "a2": compare_n[1], "a3": h0, "b1": h0_n, "b2": compare_n[0]},
         "out": net("head01_n"), "role": "bit 34, entries 0 and 1", "near": "source"},
        {"kind": "AO32", "in": {"a1": h0, "a2": compare_n[3], "a3": h0, "b1": h0_n, "b2": compare_n[2]},
         "out": net("head23_n"), "role": "bit 34, entries 2 and 3", "near": "source"},
        {"kind": "COPY", "in": {"a": h1_n}, "out": net("head1_n"), "role": "bit 34, head", "near": "source"},
        {"kind": "NOT", "in": {"a": valid_running}, "out": net("valid_n"), "role": "bit 34, beat 1 offered",
         "near": "source"},
        {"kind": "NOT", "in": {"a": last_n}, "out": net("last"), "role": "bit 34, beat 1 offered",
         "near": "source"},
        {"kind": "BUFX4", "in": {"a": ready_n}, "out": net("ready_n"), "role": "bit 34, m_axis_tready",
         "critical": True, "near": "source"},
        {"kind": "NOT", "in": {"a": net("head1_n")}, "out": net("head1"), "role": "bit 34, head"},
        {"kind": "AO32", "in": {"a1": net("head1"), "a2": net("head23_n"), "a3": net("head1"),
                                "b1": net("head1_n"), "b2": net("head01_n")},
         "out": net("head_n"), "role": "bit 34, head entry", "near": "target"},
        {"kind": "OR2", "in": {"a": net("valid_n"), "b": net("last")}, "out": net("beat1_n"),
         "role": "bit 34, beat 1 offered"},
        {"kind": "OR2", "in": {"a": net("beat1_n"), "b": net("head_n")}, "out": net("beat1_head_n"),
         "role": "bit 34, beat 1 offered", "near": "target"},
        {"kind": "NOR2", "in": {"a": net("beat1_head_n"), "b": net("ready_n")}, "out": net("taken"),
         "role": "bit 34, beat 1 taken", "critical": True},
        {"kind": "OR2", "in": {"a": hold_pins["hold"][1], "b": net("taken")}, "out": net("hold_or_taken"),
         "role": "bit 34, hold term", "critical": True, "near": "target", "loads": [(driver, hold_pins["hold"][0])]},
        {"kind": "OR2", "in": {"a": hold_pins["state"][1], "b": net("taken")}, "out": net("q_or_taken"),
         "role": "bit 34, hold term", "critical": True, "near": "target", "loads": [(driver, hold_pins["state"][0])]},
    ]
    moves += [(driver, hold_pins["hold"][0], net("hold_or_taken")),
              (driver, hold_pins["state"][0], net("q_or_taken"))]

    # --------------------------------------------------------------------------
    # Check
    # --------------------------------------------------------------------------
    # Every register and macro input of the patched start must equal the new
    # netlist, under the same random values.
    moved_cells = {name for name, _, _ in moves}
    affected = set()
    for name in moved_cells:
        for pin, net in old.cells[name][1].items():
            if old.drivers.get(net) == (name, pin):
                affected |= fanout_nets(old, old_values.loads, net) | {net}
    registers = sorted(name for name in old.registers() if old.cells[name][1]["D"] in affected)
    for register in registers:
        if register not in new.cells:
            fail("register %s of the start is not in the new netlist" % register)
        if patched_value(design, gates, moves, register) != target(register):
            fail("the patched start differs from the new netlist at %s" % register)
    for name, (master, pins) in old.cells.items():
        if master.startswith("fakeram"):
            for pin, net in pins.items():
                if net in affected and pin not in outputs[master]:
                    fail("the patch reaches macro input %s/%s" % (name, pin))
    print("compare patch: %d registers reached by the patch, each equal to the new netlist" % len(registers))

    # --------------------------------------------------------------------------
    # Spares
    # --------------------------------------------------------------------------
    spares, ties = base.read_spares(args.def_path)
    free_groups, across, held = read_free_groups(args.groups, FIX_LAYERS, args.least_free_tracks)
    if args.avoid:
        with open(args.avoid) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if line.startswith("#") or words[0] == "spare":
                    continue
                if words[0] not in spares or len(words) < 2 or not words[1].strip():
                    fail("%s: %s is no spare, or has no reason" % (args.avoid, words[0]))
                print("compare patch: %s not used (%s)" % (words[0], words[1]))
                del spares[words[0]]
    SINGLE_FIRST.update([valid_running, last_n])
    choose_spares(gates, spares, free_groups, held, design, places[design.d_driver(OUTPUT % COMPARE)[1]])
    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------
    with open(args.out, "w") as out, open(args.table, "w") as table:
        out.write("# generated by eco/compare_patch.py from %s and %s\n" % (args.new, args.old))
        out.write("set metal_patch {\n")
        for kind, role, cut, source, loads in notes:
            out.write("    {- - {%s} {} %s {%s}}\n" % (cut, source, " ".join("{%s %s}" % load for load in loads)))
        for gate in gates:
            spare = gate["spare"]
            group, master, place = spares[spare]
            wiring = " ".join("%s {%s}" % (pin, gate["in"][role]) for pin, role in sorted(gate["pin_map"].items()))
            loads = gate.get("loads", [])
            cuts = sorted({old.cells[name][1][pin] for name, pin in loads})
            out.write("    {%s %s {%s} {%s} %s {%s}}\n" % (
                spare, master, " ".join(cuts), wiring, gate["out"],
                " ".join("{%s %s}" % load for load in loads)))
        out.write("}\n")

        table.write("# generated by eco/compare_patch.py\n")
        table.write("role\tspare\tgroup\tmaster\toutput_net\tinputs\tfarthest_um\tgroup_free_tracks_m2_m4\n")
        for gate in gates:
            spare = gate["spare"]
            group, master, place = spares[spare]
            reaches = [manhattan(place, places[name]) for name, _ in gate.get("loads", []) if name in places]
            reaches += [design.reach(net, place) for net in gate["in"].values() if not net.startswith(PREFIX)]
            reaches += [manhattan(place, spares[other["spare"]][2]) for other in gates
                        if other is not gate and (gate["out"] in other["in"].values() or other["out"] in gate["in"].values())]
            farthest = max(reaches)
            inputs = ",".join("%s=%s" % (pin, gate["in"][role]) for pin, role in sorted(gate["pin_map"].items()))
            table.write("%s\t%s\t%s\t%s\t%s\t%s\t%.2f\t%s\n" % (gate["role"], spare, group, master, gate["out"],
                                                              inputs, farthest, across[group]))
        for kind, role, cut, source, loads in notes:
            table.write("%s\t-\t-\t-\t%s\t%s moved from %s\t-\t-\n" % (
                role, source, " ".join("%s/%s" % load for load in loads), cut))
    for gate in gates:
        group, master, place = spares[gate["spare"]]
        print("compare patch: %-18s %-16s %-20s %s" % (gate["out"], gate["spare"], master, gate["role"]))
    print("compare patch: %d spare cells, %d pins moved" % (len(gates), len(moves)))
    return 0


def choose_spares(gates, spares, free_groups, held_free, design, near, groups_tried=GROUPS_TRIED):
    """Spares chosen together for the least wire: each new net's bounding
    box, plus the distance from each existing net's nearest pin to the spare
    pin that it gains. Gates of one input fed by the start go by their
    source; the others go to the groups nearest the cell that the patch
    feeds, so that each signal crosses the distance once, from a strong
    enough cell."""
    existing = {}
    for gate in gates:
        for source in gate["in"].values():
            if not source.startswith(PREFIX) and source not in existing:
                existing[source] = design.pin_places(source)
    load_points = {gate["out"]: [design.places.get(name) for name, _ in gate.get("loads", [])] for gate in gates}
    centre_point = centre([point for points in existing.values() for point in points]
                          + [point for points in load_points.values() for point in points])
    group_places = {}
    for spare, (group, master, place) in spares.items():
        group_places.setdefault(group, []).append(place)
    ranked = sorted((manhattan(centre(places), near), group) for group, places in group_places.items()
                    if free_groups.get(group, False))
    nearby = {group for _, group in ranked[:groups_tried]}

    # A gate of one input takes the nearest spare of its kind to its input's
    # cells in any group whose held tracks are free, since one pin is always
    # reached. The others are chosen together among the nearest groups that
    # keep enough free tracks across their box.
    # A gate on a path from m_axis_tready takes a cell of its own kind, not
    # a slower stand-in.
    options, taken = [None] * len(gates), set()
    order = sorted(range(len(gates)), key=lambda index: (not gates[index].get("critical"),
                                                         gates[index].get("near") not in ("source", "target"),
                                                         not gates[index].get("loads"),
                                                         gates[index]["in"].get("a") not in SINGLE_FIRST, index))
    queue = centre([design.places[QUEUE % (entry, "trigger")] for entry in range(ENTRIES)])
    source_group = min((manhattan(centre(places), queue), group) for group, places in group_places.items()
                       if held_free.get(group))[1]
    target_group = ranked[0][1]
    for index in order:
        gate = gates[index]
        kinds = [kind for kind, _ in STAND_INS[gate["kind"]]]
        if gate.get("critical"):
            kinds = kinds[:2] if gate["kind"] == "OR2" else kinds[:1]
        if gate.get("near") in ("source", "target"):
            home = source_group if gate["near"] == "source" else target_group
            found = sorted((spare for spare, (group, master, place) in spares.items()
                            if group == home and base.spare_kind(master) in kinds and spare not in taken
                            and (gate["kind"] != "BUFX4" or master.startswith("BUFx4"))),
                           key=lambda spare: (kinds.index(base.spare_kind(spares[spare][1])), spare))
            if not found:
                fail("no free spare for %s in %s" % (gate["out"], home))
            taken.add(found[0])
            options[index] = [found[0]]
            continue
        if gate.get("critical"):
            kinds = kinds[:2] if gate["kind"] == "OR2" else kinds[:1]
        if len(gate["in"]) == 1 and not next(iter(gate["in"].values())).startswith(PREFIX):
            # Any stand-in of a one-input gate serves, its pins all on one net.
            # A cell of one input pin is preferred over a stand-in whose pins
            # all join the net, which crowds the pin access.
            points = existing[next(iter(gate["in"].values()))]
            found = sorted((min(manhattan(place, point) for point in points)
                            + STAND_IN_PENALTY * kinds.index(base.spare_kind(master)), spare)
                           for spare, (group, master, place) in spares.items()
                           if held_free.get(group) and base.spare_kind(master) in kinds and spare not in taken)
            if not found:
                fail("no free spare for %s" % gate["out"])
            taken.add(found[0][1])
            options[index] = [found[0][1]]
            continue
        found = sorted((spare for spare, (group, master, place) in spares.items()
                        if group in nearby and base.spare_kind(master) in kinds and spare not in taken),
                       key=lambda name: (spares[name][0], name))
        if not found:
            fail("no free spare for %s in the groups %s" % (gate["out"], ", ".join(sorted(nearby))))
        options[index] = found

    def cost(assignment):
        place = {gate["out"]: spares[spare][2] for gate, spare in zip(gates, assignment)}
        total = 0.0
        for gate, spare in zip(gates, assignment):
            here = spares[spare][2]
            weight = CRITICAL_WEIGHT if gate.get("critical") else 1.0
            for source in gate["in"].values():
                if source.startswith(PREFIX):
                    continue
                total += weight * min(manhattan(here, point) for point in existing[source])
            points = [here] + [point for point in load_points[gate["out"]] if point]
            points += [place[other["out"]] for other in gates if gate["out"] in other["in"].values()]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            total += weight * (max(xs) - min(xs) + max(ys) - min(ys))
        return total

    # A first choice, outputs first, each gate on the free spare nearest the
    # cells it joins, then single moves and swaps while the wire falls. A
    # gate on a path from m_axis_tready goes next to the cells it drives and
    # keeps its place.
    chosen = [None] * len(gates)
    fixed = set()
    first = [index for index in reversed(range(len(gates))) if gates[index].get("critical")]
    for index in first + [index for index in reversed(range(len(gates))) if index not in first]:
        gate = gates[index]
        if len(options[index]) == 1:
            chosen[index] = options[index][0]
            fixed.add(index)
            continue
        if gate.get("critical"):
            points = [point for point in load_points[gate["out"]] if point]
            points += [spares[chosen[other]][2] for other in range(len(gates))
                       if chosen[other] and gate["out"] in gates[other]["in"].values()]
            free = [spare for spare in options[index] if spare not in chosen]
            if not points or not free:
                fail("no place for %s" % gate["out"])
            target_point = centre(points)
            chosen[index] = min(free, key=lambda spare: (manhattan(spares[spare][2], target_point), spare))
            fixed.add(index)
            continue
        points = [point for point in load_points[gate["out"]] if point]
        points += [spares[chosen[other]][2] for other in range(len(gates))
                   if chosen[other] and gate["out"] in gates[other]["in"].values()]
        points += [point for source in gate["in"].values() if not source.startswith(PREFIX)
                   for point in existing[source]]
        target_point = centre(points) if points else centre_point
        free = [spare for spare in options[index] if spare not in chosen]
        if not free:
            fail("no free spare for %s" % gate["out"])
        chosen[index] = min(free, key=lambda spare: (manhattan(spares[spare][2], target_point), spare))
    for index in range(len(gates)):
        if chosen[index] is None:
            free = [spare for spare in options[index] if spare not in chosen]
            chosen[index] = free[0]
    value = cost(chosen)
    improved = True
    while improved:
        improved = False
        for index in range(len(gates)):
            if index in fixed:
                continue
            for spare in options[index]:
                trial = list(chosen)
                if spare in trial:
                    other = trial.index(spare)
                    if other in fixed or chosen[index] not in options[other]:
                        continue
                    trial[other] = chosen[index]
                trial[index] = spare
                trial_value = cost(trial)
                if trial_value < value - 1e-6:
                    chosen, value, improved = trial, trial_value, True
    best = (value, chosen)
    for gate, spare in zip(gates, best[1]):
        kind = base.spare_kind(spares[spare][1])
        gate["spare"] = spare
        gate["pin_map"] = dict(STAND_INS[gate["kind"]])[kind]
    print("compare patch: spares chosen from %s, %.1f um of estimated new wire" % (", ".join(sorted(nearby)), best[0]))


def read_ports(path):
    """Every bit of the top's ports, named as its nets"""
    ports = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if not match:
                continue
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                ports.update("%s[%d]" % (match.group(5), bit) for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(match.group(5))
    if not ports:
        fail("no port in %s" % path)
    return ports


def read_free_groups(path, layers, least):
    """Groups whose held M2 and M3 tracks are both free, and whose box keeps
    at least a number of free tracks across it on the fix's layers, from the
    free_tracks.py summary"""
    held, across, table = {}, {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("Held spare tracks"):
                table = "held"
                continue
            if words[:3] == ["group", "x_um", "y_um"]:
                table, columns = "across", words
                continue
            if not words or not (words[0].startswith("g") and words[0][1:].isdigit()):
                if words and table == "across" and words[0] == "group":
                    table = None
                continue
            if table == "held":
                held[words[0]] = line[9:].split() == ["free", "free"]
            elif table == "across" and words[0] not in across:
                across[words[0]] = sum(int(words[columns.index(layer)]) for layer in layers)
    if not held or not across:
        fail("no held track or free track table in %s" % path)
    return {group: held[group] and across.get(group, 0) >= least for group in held}, across, held


if __name__ == "__main__":
    sys.exit(main())
