#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Power by macro, unit and group from sign-off's table
# ==============================================================================

import argparse
import glob
import gzip
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict, deque

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FLAVOURS = ("LVT", "RVT", "SLVT")
GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
TOLERANCE_MW = 0.1
GATE_CELL = "ICGx8DC_ASAP7_75t_L"
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
LIBERTY_ITEM = re.compile(
    r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)"
    r"|^\s*(direction|clock|clock_gating_integrated_cell)\s*:\s*\"?(\w+)", re.M)
ACCESS = re.compile(
    r"^access (\S+) cycles (\d+) reads (\d+) writes (\d+) macro_edges (\d+) enable_toggles (\d+)\s*$")


class BreakdownError(Exception):
    pass


def fail(message):
    print(f"power-breakdown: FAIL, {message}")
    sys.exit(1)


def bare(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_text(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"no file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ------------------------------------------------------------------------------
# Sign-off table and report
# ------------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path} lacks the column(s) {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[i]) for i in index[2:]]
            except ValueError:
                raise BreakdownError(f"{path} line {number} holds a value that is not a number")
            if not name or not cell or not all(math.isfinite(v) for v in values):
                raise BreakdownError(f"{path} line {number} cannot be parsed")
            if name in rows:
                raise BreakdownError(f"{path} line {number} repeats instance {name}")
            rows[name] = (cell, *values)
    if not rows:
        raise BreakdownError(f"{path} holds no instance")
    return rows


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    try:
        figures = report["checks"]["power"]["figures"]
        return {name: float(figures[name]["value"]) for name in (
            "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
            "macro_power_mw", "workload_ns")}
    except (KeyError, TypeError, ValueError) as error:
        raise BreakdownError(f"{path} has no power figure {error}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.directions = defaultdict(dict)
        self.clock_pins = defaultdict(set)
        self.sequential = set()
        self.clock_gates = set()
        self.macros = set()

    def scan(self, path, macro=False):
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(read_text(path)):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell, pin = name.strip(), None
                if macro:
                    self.macros.add(cell)
            elif group in ("pin", "bus"):
                pin = name.strip()
            elif group in ("ff", "latch", "statetable") and cell:
                self.sequential.add(cell)
            elif attribute == "direction" and cell and pin:
                self.directions[cell][pin] = value.strip()
            elif attribute == "clock" and value.strip() == "true" and cell and pin:
                self.clock_pins[cell].add(pin)
            elif attribute == "clock_gating_integrated_cell" and cell:
                self.clock_gates.add(cell)

    def is_output(self, cell, pin):
        return self.directions[cell].get(pin) in ("output", "inout")


def corner_libraries(platform, corner):
    """Same views as corner_libs in flow/settings.tcl"""
    libraries = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*"))
            if not found:
                raise BreakdownError(f"no {group} {flavour} Liberty at {corner} in {platform}")
            libraries.append(found[0])
    return libraries


def liberty_groups(text):
    """Group tree of Liberty text, as (name, arguments, attributes, children)"""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r"\"[^\"]*\"|[{}();:,]|[^\s{}();:,\"]+", text)
    position = 0

    def body():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = body()
                    position += 1
                    children.append((name, arguments, inner_attributes, inner_children))
                else:
                    attributes[name] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                position += 1
        return attributes, children

    return body()


def macro_clock_energy(path, cell):
    """Energy per clock cycle of the macro's clock pin in pJ, and the pin's capacitance in fF"""
    text = read_text(path)
    _, libraries = liberty_groups(text)
    unit = libraries[0][2].get("capacitive_load_unit", ["1", "pf"])
    to_pf = float(unit[0]) * {"pf": 1.0, "ff": 1e-3}[unit[1].lower()]
    for group in libraries[0][3]:
        if group[0] != "cell" or group[1][0] != cell:
            continue
        for pin in group[3]:
            if pin[0] != "pin" or pin[2].get("clock") != "true":
                continue
            energy = 0.0
            for power in (g for g in pin[3] if g[0] == "internal_power"):
                if "when" in power[2]:
                    raise BreakdownError(f"{cell} clock pin power depends on state, which is not handled")
                for edge in (g for g in power[3] if g[0] in ("rise_power", "fall_power")):
                    values = [float(v) for argument in edge[2]["values"] for v in argument.split(",")]
                    energy += sum(values) / len(values)
            return energy * to_pf, float(pin[2]["capacitance"]) * to_pf * 1e3, pin[1][0]
    raise BreakdownError(f"no clock pin of {cell} in {path}")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, library):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = set()
        text = read_text(path)
        for _, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
            for name in names.split(","):
                self.ports.add(name.strip())
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), bare(match.group(2))
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            if cell not in library.directions:
                raise BreakdownError(f"{name} is a {cell}, which no Liberty read here describes")
            self.cells[name] = cell
            pins = {}
            for pin, nets in CONNECTION.findall(match.group(3)):
                nets = [bare(net) for net in nets.strip("{}").split(",") if net.strip()]
                if not nets:
                    continue
                if pin not in library.directions[cell]:
                    raise BreakdownError(f"{name} connects pin {pin}, which {cell} lacks")
                pins[pin] = nets
                for net in nets:
                    if library.is_output(cell, pin):
                        self.drivers[net] = name
                    else:
                        self.loads[net].append((name, pin))
            self.pins[name] = pins
        if not self.cells:
            raise BreakdownError(f"no cell instance read from {path}")

    def output_nets(self, name, library):
        cell = self.cells[name]
        return [net for pin, nets in self.pins[name].items() if library.is_output(cell, pin) for net in nets]

    def input_nets(self, name, library):
        cell = self.cells[name]
        return [(pin, net) for pin, nets in self.pins[name].items()
                if not library.is_output(cell, pin) for net in nets]


def unit_of(name, split):
    """Top-level unit of a hierarchical instance name, with the units in split taken one level deeper"""
    parts = name.split(".")[:-1]
    for position, part in enumerate(parts):
        if part.startswith("u_"):
            unit = ".".join(parts[:position + 1])
            if part in split:
                for inner, deeper in enumerate(parts[position + 1:], start=position + 1):
                    if deeper.startswith("u_"):
                        return ".".join(parts[:inner + 1])
            return unit
    return None


# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------

def classify(netlist, library, clock_port, split):
    """Kind and unit of every netlist cell; kind is macro, register, clock tree or combinational"""
    kinds, units = {}, {}
    for name, cell in netlist.cells.items():
        if cell in library.macros:
            kinds[name] = "macro"
        elif cell in library.sequential and cell not in library.clock_gates:
            kinds[name] = "register"
        else:
            kinds[name] = "combinational"
        units[name] = unit_of(name, split)

    # Clock network, from the clock port through buffers, inverters and clock gates
    if clock_port not in netlist.ports:
        raise BreakdownError(f"the netlist has no port {clock_port}")
    tree_order, in_tree, sinks = [], set(), defaultdict(set)
    queue, seen = deque([clock_port]), {clock_port}
    while queue:
        net = queue.popleft()
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if pin in library.clock_pins[cell] and cell not in library.clock_gates:
                continue
            outputs = netlist.output_nets(name, library)
            inputs = netlist.input_nets(name, library)
            passes = cell in library.clock_gates or (cell not in library.sequential and len(inputs) == 1)
            if not passes or kinds[name] not in ("combinational", "clock tree"):
                raise BreakdownError(f"clock net {net} reaches pin {pin} of {name} ({cell}), not a clock pin")
            if name not in in_tree:
                kinds[name] = "clock tree"
                in_tree.add(name)
                tree_order.append(name)
            for out in outputs:
                if out not in seen:
                    seen.add(out)
                    queue.append(out)

    # Sink units of every tree cell, leaves first
    spare = re.compile(r"^spare")
    for name in reversed(tree_order):
        for out in netlist.output_nets(name, library):
            for load, pin in netlist.loads.get(out, []):
                if kinds[load] == "clock tree":
                    sinks[name] |= sinks[load]
                elif units[load] and not spare.match(load):
                    sinks[name].add(units[load])
    for name in tree_order:
        named = units[name]
        if len(sinks[name]) == 1:
            units[name] = next(iter(sinks[name]))
        elif named and (not sinks[name] or sinks[name] == {named}):
            units[name] = named
        else:
            units[name] = "clock tree, shared" if sinks[name] else None

    # Logic takes the unit of the nearest register, macro or clock gate that it feeds
    queue = deque()
    for name in sorted(netlist.cells):
        if kinds[name] in ("register", "macro") or netlist.cells[name] in library.clock_gates:
            if units[name] and not spare.match(name):
                for pin, net in netlist.input_nets(name, library):
                    if pin not in library.clock_pins[netlist.cells[name]]:
                        queue.append((net, units[name]))
    reached = set()
    while queue:
        net, unit = queue.popleft()
        if net in reached:
            continue
        reached.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or kinds[driver] != "combinational" or units[driver]:
            continue
        units[driver] = unit
        for _, inner in netlist.input_nets(driver, library):
            queue.append((inner, unit))

    # Logic that feeds only ports takes the unit of its drivers
    changed = True
    while changed:
        changed = False
        for name in sorted(netlist.cells):
            if units[name] or kinds[name] != "combinational":
                continue
            found = sorted({units[netlist.drivers[net]] for _, net in netlist.input_nets(name, library)
                            if net in netlist.drivers and units[netlist.drivers[net]]})
            if found:
                units[name] = found[0]
                changed = True

    # Spare cells, and cells of the start layout that drive nothing and are tied as spares
    for name in netlist.cells:
        if units[name]:
            continue
        outputs = netlist.output_nets(name, library)
        if spare.match(name) or not any(netlist.loads.get(net) or net in netlist.ports for net in outputs):
            units[name] = "spare cells"
    unknown = sorted(name for name in netlist.cells if not units[name])
    if unknown:
        raise BreakdownError(f"{len(unknown)} instance(s) cannot be classified, first {unknown[0]}")
    return kinds, units, tree_order


# ------------------------------------------------------------------------------
# Macro access counts and clock gate estimate
# ------------------------------------------------------------------------------

def read_access(path, prefix):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = ACCESS.match(line)
            if not match:
                continue
            scope = match.group(1)
            if not scope.startswith(prefix) or not scope.endswith(".u_access_monitor"):
                raise BreakdownError(f"{path}: monitor scope {scope} lies outside {prefix}")
            wrapper = scope[len(prefix):-len(".u_access_monitor")]
            numbers = [int(v) for v in match.groups()[1:]]
            counts[wrapper] = dict(zip(("cycles", "reads", "writes", "macro_edges", "enable_toggles"), numbers))
    if not counts:
        raise BreakdownError(f"{path} holds no access line")
    return counts


def net_capacitance(spef, nets):
    """Total capacitance in fF of the named nets in a SPEF"""
    names, found = {}, {}
    scale = 1.0
    wanted = set(nets)
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*") and len(line) < 400 and line[1:2].isdigit():
                key, _, name = line.strip().partition(" ")
                if name in wanted:
                    names[key] = name
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                if name in wanted:
                    found[name] = float(total) * scale
    return found


GATE_NETLIST = """// generated by flow/power_breakdown.py
module gate_cost ({ports});
  input clk;
{inputs}
{outputs}
{cells}
endmodule
"""


def gate_cost(macros, library_path, period_ns, window_ns, slew_ps, sta, work):
    """Internal and leakage power in mW of one clock gate per macro, by OpenSTA on a netlist of gates only"""
    names = sorted(macros)
    ports = ["clk"] + [f"enable_{i}" for i in range(len(names))] + [f"gated_{i}" for i in range(len(names))]
    netlist = GATE_NETLIST.format(
        ports=", ".join(ports),
        inputs="\n".join(f"  input enable_{i};" for i in range(len(names))),
        outputs="\n".join(f"  output gated_{i};" for i in range(len(names))),
        cells="\n".join(f"  {GATE_CELL} gate_{i} (.CLK(clk), .ENA(enable_{i}), .SE(1'b0), .GCLK(gated_{i}));"
                        for i in range(len(names))))
    lines = ["# generated by flow/power_breakdown.py",
             f"read_liberty {library_path}",
             f"read_verilog {work}/gate_cost.v",
             "link_design gate_cost",
             f"create_clock -name clk -period {period_ns * 1000:.3f} [get_ports clk]",
             f"set_input_transition {slew_ps} [all_inputs]"]
    for i, name in enumerate(names):
        macro = macros[name]
        lines.append(f"set_load {macro['gate_load_ff']:.3f} [get_ports gated_{i}]")
        activity = macro["enable_toggles"] / window_ns * period_ns
        duty = macro["access_cycles"] / macro["cycles"]
        lines.append(f"set_power_activity -input_ports enable_{i} -activity {activity:.6g} -duty {duty:.6g}")
    for i in range(len(names)):
        lines.append(f"report_power -instances [get_cells gate_{i}] -digits 6")
    with open(f"{work}/gate_cost.v", "w") as handle:
        handle.write(netlist)
    with open(f"{work}/gate_cost.tcl", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(sta.split() + [f"{work}/gate_cost.tcl"], capture_output=True, text=True)
    with open(f"{work}/gate_cost.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    rows = re.findall(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+gate_(\d+)\s*$", result.stdout, re.M)
    if result.returncode != 0 or len(rows) != len(names):
        raise BreakdownError(f"the gate estimate in OpenSTA failed, see {work}/gate_cost.log")
    costs = {}
    for internal, _, leakage, _, index in rows:
        costs[names[int(index)]] = (float(internal) * 1e3, float(leakage) * 1e3)
    return costs


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def aligned(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(v).ljust(w) if i == 0 else str(v).rjust(w) for i, (v, w) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def mw(value, digits=3):
    return f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off per-instance power table")
    parser.add_argument("--report", required=True, help="sign-off report.json of the same run")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--access", required=True, help="access monitor log of the workload run")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", default="signoff/ibiza_gnn.limits.toml")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--spef", help="TT parasitics, for the wire load of each macro clock net")
    parser.add_argument("--clock-slew-ps", type=float, default=20.0)
    parser.add_argument("--split", default="u_core", help="units shown by their own sub-units")
    parser.add_argument("--scope", default="ibiza_gnn_tb.dut.", help="testbench path of the design")
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--out", required=True, help="output path without suffix")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except (BreakdownError, OSError, ValueError, KeyError) as error:
        fail(str(error))


def run(arguments):
    work = os.path.dirname(os.path.abspath(arguments.out))
    os.makedirs(work, exist_ok=True)
    with open(arguments.design) as handle:
        design = json.load(handle)
    period_ns = float(design["clocks"][0]["period_ns"])
    clock_port = design["clocks"][0]["port"]
    with open(arguments.limits, "rb") as handle:
        allowances = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    # Table against the report
    rows = read_instances(arguments.instances)
    report = read_report(arguments.report)
    window_ns = report["workload_ns"]
    sums = [sum(row[i] for row in rows.values()) * 1e3 for i in (1, 2, 3, 4)]
    for value, name in zip(sums[:3], ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(value - report[name]) > TOLERANCE_MW:
            raise BreakdownError(f"the table's {name[:-9]} sums to {value:.3f} mW, the report gives "
                                 f"{report[name]:.3f} mW")
    macro_cells = {row[0] for row in rows.values() if row[0] in allowances}
    allowance_total = sum(allowances[row[0]] for row in rows.values() if row[0] in allowances)
    if abs(sums[3] + allowance_total - report["power_mw"]) > TOLERANCE_MW:
        raise BreakdownError(f"the table sums to {sums[3]:.3f} mW and the macro allowance to "
                             f"{allowance_total:.3f} mW, but the report gives {report['power_mw']:.3f} mW")

    # Views and connectivity
    library = Library()
    standard = corner_libraries(arguments.platform, "TT")
    for path in standard:
        library.scan(path)
    macro_libraries = {cell: f"{arguments.platform}/lib/NLDM/{cell}.lib" for cell in design["macros"]}
    for path in macro_libraries.values():
        library.scan(path, macro=True)
    netlist = Netlist(arguments.netlist, library)
    kinds, units, tree = classify(netlist, library, clock_port, set(arguments.split.split(",")))

    # Every netlist cell in the table and every table row in the netlist or physical
    for name in netlist.cells:
        if name not in rows:
            raise BreakdownError(f"netlist cell {name} is not in the table")
        if rows[name][0] != netlist.cells[name]:
            raise BreakdownError(f"{name} is a {netlist.cells[name]} in the netlist, a {rows[name][0]} in the table")
    for name, row in rows.items():
        if name in netlist.cells:
            continue
        if not PHYSICAL.match(row[0]):
            raise BreakdownError(f"table instance {name} ({row[0]}) is neither in the netlist nor a physical cell")
        kinds[name], units[name] = "physical", "physical cells"

    # Macro split
    access = read_access(arguments.access, arguments.scope)
    macros = {}
    for name in sorted(n for n in netlist.cells if kinds[n] == "macro"):
        cell = netlist.cells[name]
        wrapper = name.rsplit(".", 1)[0]
        if wrapper not in access:
            raise BreakdownError(f"the access log has no line for {wrapper}")
        counts = access[wrapper]
        if abs(counts["cycles"] - window_ns / period_ns) > 2:
            raise BreakdownError(f"the access run counted {counts['cycles']} cycles, the power window holds "
                                 f"{window_ns / period_ns:.1f}")
        energy_pj, pin_ff, clock_pin = macro_clock_energy(macro_libraries[cell], cell)
        internal, switching, leakage, total = (v * 1e3 for v in rows[name][1:])
        clock_part = energy_pj * counts["macro_edges"] / window_ns
        ungated = energy_pj * counts["cycles"] / window_ns
        macros[name] = dict(
            cell=cell, energy_pj=energy_pj, pin_ff=pin_ff, clock_net=netlist.pins[name][clock_pin][0],
            clock=clock_part, ungated=ungated, access=internal - clock_part, switching=switching,
            leakage=leakage, allowance=allowances.get(cell, 0.0), total=total + allowances.get(cell, 0.0),
            cycles=counts["cycles"], access_cycles=counts["reads"] + counts["writes"],
            reads=counts["reads"], writes=counts["writes"], macro_edges=counts["macro_edges"],
            enable_toggles=counts["enable_toggles"])
    if len(access) != len(macros):
        raise BreakdownError(f"the access log names {len(access)} macros, the netlist holds {len(macros)}")

    # Clock gate estimate
    wires = net_capacitance(arguments.spef, [m["clock_net"] for m in macros.values()]) if arguments.spef else {}
    for macro in macros.values():
        macro["gate_load_ff"] = macro["pin_ff"] + wires.get(macro["clock_net"], 0.0)
    gate_library = [p for p in standard if "_SEQ_LVT_" in p][0]
    costs = gate_cost(macros, gate_library, period_ns, window_ns, arguments.clock_slew_ps, arguments.sta, work)

    # Unit and group sums
    table = defaultdict(lambda: defaultdict(float))
    for name, row in rows.items():
        kind = kinds[name]
        table[units[name]][kind] += row[4] * 1e3
        if kind == "macro":
            table[units[name]]["allowance"] += allowances.get(row[0], 0.0)
    groups = defaultdict(float)
    for unit in table.values():
        for kind, value in unit.items():
            groups[kind] += value
    breakdown_total = sum(groups.values())
    if abs(breakdown_total - report["power_mw"]) > TOLERANCE_MW:
        raise BreakdownError(f"the breakdown adds up to {breakdown_total:.3f} mW, the report gives "
                             f"{report['power_mw']:.3f} mW")

    shared = sum(1 for name in tree if units[name] == "clock tree, shared")
    write_outputs(arguments, report, macros, costs, table, groups, (len(tree), shared),
                  window_ns, period_ns, breakdown_total)


def write_outputs(arguments, report, macros, costs, table, groups, tree, window_ns, period_ns, breakdown_total):
    source = (f"generated by flow/power_breakdown.py from {arguments.instances}, {arguments.report}, "
              f"{arguments.netlist} and {arguments.access}")
    method = [
        "macro clock pin: Liberty energy per cycle of the clock pin times the rising edges at the",
        f"  macro pin in the access run, over sign-off's power window of {window_ns:.3f} ns",
        "macro access: the table's internal power of the macro less its clock pin part",
        "macro output: the table's switching power of the macro's output nets",
        "shares: cycles with ce_in high at the clock edge, and clock edges at the macro pin,",
        "  over the whole workload run of the access monitor",
        "units: registers, macros and clock gates by name, logic by the nearest of them it feeds,",
        "  else by its driver; clock tree cells by their sinks' unit, shared where sinks differ",
        "spare cells: spares and cells that drive nothing",
        f"clock gate: one {GATE_CELL} per macro in OpenSTA at TT, slew {arguments.clock_slew_ps:g} ps,",
        "  enable duty and toggles of the access run, load of the macro clock pin and its wire",
    ]
    tsv = [f"# {source}"] + [f"# {line}" for line in method] + ["section\tname\tquantity\tvalue"]
    text = ["Power breakdown of ibiza_gnn at TT, workload run", source, "",
            f"Sign-off power {report['power_mw']:.3f} mW over {window_ns:.3f} ns "
            f"({window_ns / period_ns:.0f} cycles of {period_ns} ns)", "", "Method"]
    text += [f"  {line}" for line in method]

    # Macros
    macro_rows = []
    for name, m in macros.items():
        share_access = m["access_cycles"] / m["cycles"]
        share_edges = m["macro_edges"] / m["cycles"]
        values = dict(clock_pin_mw=m["clock"], access_mw=m["access"], output_mw=m["switching"],
                      leakage_mw=m["leakage"], allowance_mw=m["allowance"], total_mw=m["total"],
                      access_share=share_access, read_share=m["reads"] / m["cycles"],
                      write_share=m["writes"] / m["cycles"], edge_share=share_edges)
        for quantity, value in values.items():
            tsv.append(f"macro\t{name}\t{quantity}\t{value:.6f}")
        macro_rows.append([name, m["cell"], mw(m["clock"]), mw(m["access"], 4), mw(m["switching"], 4),
                           mw(m["leakage"]), mw(m["allowance"], 1), mw(m["total"]),
                           f"{100 * m['reads'] / m['cycles']:.2f}", f"{100 * m['writes'] / m['cycles']:.2f}",
                           f"{100 * share_access:.2f}", f"{100 * share_edges:.2f}"])
    sums = [sum(m[k] for m in macros.values()) for k in ("clock", "access", "switching", "leakage",
                                                         "allowance", "total")]
    macro_rows.append(["all macros", "", mw(sums[0]), mw(sums[1], 4), mw(sums[2], 4), mw(sums[3]),
                       mw(sums[4], 1), mw(sums[5]), "", "", "", ""])
    text += ["", "Macros (mW; shares in % of the workload cycles)"]
    text += ["  " + line for line in aligned(macro_rows, ["instance", "cell", "clock pin", "access", "output",
                                                          "leakage", "allowance", "total", "read",
                                                          "written", "accessed", "edges"])]

    # Units
    kinds_shown = ("register", "clock tree", "combinational", "macro", "allowance")
    order = sorted(table, key=lambda u: (u in ("clock tree, shared", "spare cells", "physical cells"), u))
    unit_rows = []
    for unit in order:
        values = table[unit]
        for kind in kinds_shown:
            if kind in values:
                tsv.append(f"unit\t{unit}\t{kind.replace(' ', '_')}_mw\t{values[kind]:.6f}")
        tsv.append(f"unit\t{unit}\ttotal_mw\t{sum(values.values()):.6f}")
        unit_rows.append([unit] + [mw(values.get(k, 0.0)) for k in kinds_shown] + [mw(sum(values.values()))])
    unit_rows.append(["total"] + [mw(groups.get(k, 0.0)) for k in kinds_shown] + [mw(breakdown_total)])
    text += ["", "Units (mW; macro is the Liberty part, allowance is sign-off's fixed part;",
             f"  {tree[0] - tree[1]} of {tree[0]} clock tree cells drive one unit, {tree[1]} are shared)"]
    text += ["  " + line for line in aligned(unit_rows, ["unit", "registers", "clock tree", "combinational",
                                                        "macro", "allowance", "total"])]

    # Groups against sign-off
    compare = [("registers", groups["register"], report["sequential_power_mw"]),
               ("clock tree", groups["clock tree"], report["clock_power_mw"]),
               ("combinational", groups["combinational"] + groups["physical"], report["combinational_power_mw"]),
               ("macros with allowance", groups["macro"] + groups["allowance"], report["macro_power_mw"]),
               ("total", breakdown_total, report["power_mw"])]
    group_rows = []
    for name, value, signoff in compare:
        tsv.append(f"group\t{name}\tbreakdown_mw\t{value:.6f}")
        tsv.append(f"group\t{name}\tsignoff_mw\t{signoff:.6f}")
        group_rows.append([name, mw(value), mw(signoff), mw(value - signoff)])
    text += ["", "Groups against sign-off's figures (mW)"]
    text += ["  " + line for line in aligned(group_rows, ["group", "breakdown", "sign-off", "difference"])]

    # Prediction of the macro clock gates
    gated = any(m["macro_edges"] < m["cycles"] for m in macros.values())
    predict_rows, saving_total = [], 0.0
    for name, m in macros.items():
        internal, leakage = costs[name]
        passed = m["access_cycles"] / m["cycles"]
        saving = m["ungated"] * (1 - passed) - internal - leakage
        saving_total += saving
        for quantity, value in (("ungated_clock_pin_mw", m["ungated"]), ("pass_share", passed),
                                ("gate_internal_mw", internal), ("gate_leakage_mw", leakage),
                                ("saving_mw", saving)):
            tsv.append(f"prediction\t{name}\t{quantity}\t{value:.6f}")
        predict_rows.append([name, mw(m["ungated"]), f"{100 * passed:.2f}", mw(internal, 4), mw(leakage, 5),
                             mw(saving)])
    predict_rows.append(["all macros", "", "", mw(sum(c[0] for c in costs.values()), 4),
                         mw(sum(c[1] for c in costs.values()), 5), mw(saving_total)])
    tsv.append(f"prediction\tall macros\tsaving_mw\t{saving_total:.6f}")
    text += ["", "Predicted saving of the macro clock gates (mW; pass share in %)"]
    text += ["  " + line for line in aligned(predict_rows, ["instance", "clock pin", "passes", "gate internal",
                                                           "gate leakage", "saving"])]
    if gated:
        measured = sum(m["ungated"] - m["clock"] for m in macros.values())
        text += [f"  The macro clocks of this run are already gated; the clock pin part fell by {measured:.3f} mW",
                 "  against ungated clocks, and the sign-off figure above already holds the saving."]
        tsv.append(f"prediction\tall macros\tmeasured_clock_pin_fall_mw\t{measured:.6f}")
    else:
        predicted = report["power_mw"] - saving_total
        text += [f"  Predicted total with gated macro clocks: {predicted:.3f} mW "
                 f"(sign-off {report['power_mw']:.3f} mW less {saving_total:.3f} mW)"]
        tsv.append(f"prediction\ttotal\tpower_mw\t{predicted:.6f}")

    with open(arguments.out + ".tsv", "w") as handle:
        handle.write("\n".join(tsv) + "\n")
    with open(arguments.out + ".txt", "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
