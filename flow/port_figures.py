#!/usr/bin/env python3
# ==============================================================================
# port_figures.py
# Port table from the hand-off LEF, Liberty and netlist
# ==============================================================================

import argparse
import collections
import os
import re
import sys

# Output pins of the ASAP7 standard cells
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class ParseError(Exception):
    pass


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
               "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "OBS", "PORT", "END"}


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.rstrip(";").split()
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                layer = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1].lower()
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5:
                if in_obs:
                    continue
                if pin is None or layer is None:
                    raise ParseError(f"{path}, line {number}: RECT outside a pin port")
                pin["shapes"].append((layer, *map(float, words[1:])))
            elif keyword == "OBS":
                in_obs = True
                pin = None
            elif keyword == "END" and len(words) == 2 and words[1] in pins:
                pin = None
                layer = None
            elif keyword == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif keyword in LEF_SKIPPED or (keyword == "END" and len(words) <= 2):
                continue
            else:
                raise ParseError(f"{path}, line {number}: unparsed line: {line.rstrip()}")
    if macro is None or size is None:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    if not pins:
        raise ParseError(f"{path}: no PIN")
    for name, pin in pins.items():
        if not pin["shapes"] or pin["direction"] is None:
            raise ParseError(f"{path}: pin {name} has no shape or no direction")
    return macro, size, pins


def pin_edge(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    return None


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

GROUP_OPEN = re.compile(r"^(\w+)\s*\(([^()]*)\)\s*\{$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")


def new_group(kind, name):
    return {"kind": kind, "name": name, "attributes": {}, "complex": {}, "groups": []}


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()

    # Comments give way to blank lines, so that line numbers hold.
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)

    root = new_group("root", "")
    stack = [root]
    logical = ""
    start = 0
    for number, line in enumerate(text.split("\n"), start=1):
        if not logical:
            start = number
        stripped = line.strip()
        if stripped.endswith("\\"):
            logical += stripped[:-1]
            continue
        logical += stripped
        statement, logical = logical, ""
        if not statement:
            continue

        match = GROUP_OPEN.match(statement)
        if match:
            group = new_group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        if statement == "}":
            if len(stack) == 1:
                raise ParseError(f"{path}, line {start}: unbalanced closing brace")
            stack.pop()
            continue
        match = SIMPLE.match(statement)
        if match and "(" not in match.group(1):
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
            continue
        match = COMPLEX.match(statement)
        if match:
            stack[-1]["complex"].setdefault(match.group(1), []).append(match.group(2))
            continue
        raise ParseError(f"{path}, line {start}: unparsed line: {statement[:100]}")
    if len(stack) != 1 or logical:
        raise ParseError(f"{path}: file ends inside a group")

    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_scales(library, path):
    time_unit = library["attributes"].get("time_unit", "")
    time_scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit)
    load = [value.replace(" ", "").lower() for value in library["complex"].get("capacitive_load_unit", [])]
    cap_scale = {"1,ff": 1.0, "1,pf": 1000.0}.get(load[0] if load else "")
    if time_scale is None or cap_scale is None:
        raise ParseError(f"{path}: units not handled: time {time_unit!r}, load {load}")
    return time_scale, cap_scale


def liberty_pins(path, macro):
    library = read_liberty(path)
    time_scale, cap_scale = liberty_scales(library, path)
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == macro]
    if len(cells) != 1:
        raise ParseError(f"{path}: no cell {macro}")

    pins = {}

    def take(group, inherited):
        attributes = dict(inherited)
        attributes.update(group["attributes"])
        arcs = collections.Counter(timing["attributes"].get("timing_type", "combinational")
                                   for timing in group["groups"] if timing["kind"] == "timing")
        tree = {}
        for timing in group["groups"]:
            kind = timing["attributes"].get("timing_type", "")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in timing["groups"]:
                    if table["kind"] == "cell_rise":
                        values = table["complex"].get("values", [""])[0].replace('"', "").split(",")
                        tree[kind] = float(values[0]) * time_scale
        figures = {"direction": attributes.get("direction")}
        for key, scale in (("capacitance", cap_scale), ("max_transition", time_scale), ("max_capacitance", cap_scale)):
            if key in group["attributes"]:
                figures[key] = float(group["attributes"][key]) * scale
        figures["arcs"] = arcs
        figures["tree"] = tree
        pins[group["name"]] = figures

    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            take(group, {})
        elif group["kind"] == "bus":
            inherited = {"direction": group["attributes"].get("direction")}
            for member in group["groups"]:
                if member["kind"] == "pin":
                    take(member, inherited)

    corner = library["name"].rsplit("_", 1)[-1].upper()
    voltage = library["attributes"].get("nom_voltage", "?")
    temperature = library["attributes"].get("nom_temperature", "?")
    return corner, f"{voltage} V, {temperature} C", pins


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

BLANK = re.compile(r"\s*")
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])+;", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\s*\.(\w+)\s*\(\s*((?:{IDENTIFIER}(?:\s*\[\d+\])?)|[^()]*?)\s*\)\s*(,|$)", re.S)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)

    ports = {}
    instances = {}
    nets = collections.defaultdict(list)
    module = None
    position = 0
    start = 0

    # Line numbers are counted only for a message, because counting them for
    # every statement makes the scan quadratic in the file size.
    def where():
        return f"{path}, line {text.count(chr(10), 0, start) + 1}"

    while True:
        position = BLANK.match(text, position).end()
        if position >= len(text):
            break
        start = position
        if text.startswith("endmodule", position):
            module = None
            position += len("endmodule")
            continue
        match = STATEMENT.match(text, position)
        if not match:
            raise ParseError(f"{where()}: unparsed text: {text[position:position + 80]!r}")
        position = match.end()
        statement = " ".join(match.group(0)[:-1].split())

        if statement.startswith("module "):
            module = statement.split()[1].split("(")[0]
            continue
        if module is None:
            raise ParseError(f"{where()}: statement outside a module: {statement[:80]}")
        if module != top:
            continue

        declared = DECLARATION.match(statement)
        if declared:
            kind, high, low, names = declared.groups()
            if kind == "wire":
                continue
            for name in (plain(name) for name in names.split(",")):
                if high is None:
                    ports[name] = kind
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("assign "):
            raise ParseError(f"{where()}: assign statements are not handled: {statement[:80]}")

        instance = INSTANCE.match(statement)
        if not instance:
            raise ParseError(f"{where()}: unparsed statement: {statement[:80]}")
        cell, name, body = plain(instance.group(1)), plain(instance.group(2)), instance.group(3)
        at = 0
        while at < len(body.strip()):
            connection = CONNECTION.match(body, at)
            if not connection:
                raise ParseError(f"{where()}: unparsed connection in {name}: {body[at:at + 60]!r}")
            pin, net = connection.group(1), plain(connection.group(2)).replace(" ", "")
            if net:
                nets[net].append((name, pin))
            at = connection.end()
        instances[name] = cell

    if not ports:
        raise ParseError(f"{path}: no port of module {top}")
    return ports, instances, nets


def drive_of(cell):
    match = re.match(r"^[A-Z0-9]+?x(\d+p?\d*[a-z]?)_ASAP7_75t_(L|R|SL)$", cell)
    if not match:
        return "-"
    return f"x{match.group(1)} {FLAVOURS[match.group(2)]}"


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def spread(values, digits=2):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if f"{low:.{digits}f}" == f"{high:.{digits}f}" else f"{low:.{digits}f}-{high:.{digits}f}"


def tally(items):
    counts = collections.Counter(items)
    return ", ".join(f"{item} x{count}" for item, count in sorted(counts.items()))


def build_rows(size, lef_pins, corners, ports, instances, nets):
    groups = collections.OrderedDict()
    for name in sorted(lef_pins, key=lambda port: (bus_name(port), bit_index(port))):
        groups.setdefault(bus_name(name), []).append(name)

    rows = []
    for group, members in groups.items():
        shapes = [shape for member in members for shape in lef_pins[member]["shapes"]]
        direction = lef_pins[members[0]]["direction"]
        use = lef_pins[members[0]]["use"]
        row = {"group": group, "direction": direction, "ports": len(members), "shapes": len(shapes),
               "layer": ",".join(sorted({shape[0] for shape in shapes}))}

        if use in ("power", "ground"):
            lows = sorted(shape[1] for shape in shapes)
            row.update(edge="area", span_um=f"{lows[0]:.2f}-{max(shape[3] for shape in shapes):.2f}",
                       min_spacing_um=spread([b - a for a, b in zip(lows, lows[1:])]),
                       pin_size_um=f"{spread([s[3] - s[1] for s in shapes], 3)} x {spread([s[4] - s[2] for s in shapes], 3)}")
            for corner, _, _ in corners:
                row.update({f"cap_fF_{corner}": "-", f"max_tran_ps_{corner}": "-", f"max_cap_fF_{corner}": "-"})
            row.update(arcs="-", netlist_cells="-", drive="-")
            rows.append(row)
            continue

        edges = {pin_edge(shape, size) for shape in shapes}
        if None in edges or len(edges) != 1:
            raise ParseError(f"pins of {group} are not on one edge: {sorted(map(str, edges))}")
        edge = edges.pop()
        along = sorted((shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
                       for shape in shapes)
        row.update(edge=edge, span_um=f"{along[0]:.3f}-{along[-1]:.3f}",
                   min_spacing_um=spread([min(b - a for a, b in zip(along, along[1:]))], 3) if len(along) > 1 else "-",
                   pin_size_um=f"{spread([s[3] - s[1] for s in shapes], 3)} x {spread([s[4] - s[2] for s in shapes], 3)}")

        for corner, _, pins in corners:
            missing = [member for member in members if member not in pins]
            if missing:
                raise ParseError(f"Liberty view {corner} has no pin {missing[0]}")
            row[f"cap_fF_{corner}"] = spread([pins[member].get("capacitance") for member in members], 3)
            row[f"max_tran_ps_{corner}"] = spread([pins[member].get("max_transition") for member in members], 1)
            row[f"max_cap_fF_{corner}"] = spread([pins[member].get("max_capacitance") for member in members], 2)
        first = corners[0][2]
        arcs = collections.Counter()
        for member in members:
            arcs.update(first[member]["arcs"])
        row["arcs"] = ", ".join(f"{kind} {count}" for kind, count in sorted(arcs.items())) or "none"

        cells = []
        drives = []
        for member in members:
            if member not in ports:
                raise ParseError(f"netlist has no port {member}")
            if direction == "output":
                drivers = [(name, pin) for name, pin in nets.get(member, []) if pin in OUTPUT_PINS]
                if len(drivers) != 1:
                    raise ParseError(f"output {member} has {len(drivers)} drivers in the netlist")
                cell = instances[drivers[0][0]]
                cells.append(f"{cell}/{drivers[0][1]}")
                drives.append(drive_of(cell))
            else:
                loads = [(name, pin) for name, pin in nets.get(member, []) if pin not in OUTPUT_PINS]
                if not loads:
                    raise ParseError(f"input {member} has no load in the netlist")
                cells.extend(f"{instances[name]}/{pin}" for name, pin in loads)
        row["netlist_cells"] = tally(cells)
        row["drive"] = ", ".join(sorted(set(drives))) if drives else "-"
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="one Liberty view a corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        macro, size, lef_pins = read_lef(arguments.lef)
        corners = [liberty_pins(path, macro) for path in arguments.lib]
        names = [corner for corner, _, _ in corners]
        if len(set(names)) != len(names):
            raise ParseError(f"Liberty views of one corner given twice: {', '.join(names)}")
        ports, instances, nets = read_netlist(arguments.netlist, macro)

        # Port sets of the three views
        signal = {name for name, pin in lef_pins.items() if pin["use"] not in ("power", "ground")}
        if signal != set(ports):
            raise ParseError(f"LEF and netlist ports differ: {sorted(signal ^ set(ports))[:5]}")
        for corner, _, pins in corners:
            if set(pins) != signal:
                raise ParseError(f"LEF and Liberty {corner} pins differ: {sorted(set(pins) ^ signal)[:5]}")
        for name in signal:
            if lef_pins[name]["direction"] != ports[name]:
                raise ParseError(f"{name} is {lef_pins[name]['direction']} in the LEF and {ports[name]} in the netlist")

        rows = build_rows(size, lef_pins, corners, ports, instances, nets)
    except (ParseError, OSError, ValueError) as error:
        print(f"port figures: FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    # Table
    columns = ["group", "direction", "ports", "edge", "layer", "shapes", "span_um", "min_spacing_um", "pin_size_um"]
    for corner, _, _ in corners:
        columns += [f"cap_fF_{corner}", f"max_tran_ps_{corner}", f"max_cap_fF_{corner}"]
    columns += ["arcs", "netlist_cells", "drive"]
    sources = ", ".join(os.path.basename(path) for path in [arguments.lef, *arguments.lib, arguments.netlist])
    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by flow/port_figures.py from {sources}\n")
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in columns) + "\n")

    # Summary
    signal_rows = [row for row in rows if row["edge"] != "area"]
    print(f"{macro}: die {size[0]:.2f} x {size[1]:.2f} um, {len(ports)} signal ports")
    by_edge = collections.defaultdict(list)
    for name, pin in lef_pins.items():
        if name in ports:
            edge = pin_edge(pin["shapes"][0], size)
            _, x0, y0, x1, y1 = pin["shapes"][0]
            by_edge[(edge, pin["shapes"][0][0])].append((y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2)
    for (edge, layer), along in sorted(by_edge.items()):
        along.sort()
        spacing = min((b - a for a, b in zip(along, along[1:])), default=0.0)
        print(f"{edge:<6} {layer}: {len(along):3d} pins from {along[0]:.3f} to {along[-1]:.3f} um, "
              f"spacing at least {spacing:.3f} um")
    for row in rows:
        if row["edge"] == "area":
            print(f"{row['group']}: {row['shapes']} stripes on {row['layer']}, {row['pin_size_um']} um, pitch {row['min_spacing_um']} um")
    for corner, conditions, pins in corners:
        tree = pins.get("clk", {}).get("tree", {})
        if tree:
            print(f"clock tree path {corner} ({conditions}), rise at zero slew: "
                  f"{tree.get('min_clock_tree_path', 0):.1f} to {tree.get('max_clock_tree_path', 0):.1f} ps")
    header = f"{'group':<15} {'dir':<6} {'n':>3} {'edge':<6} "
    header += " ".join(f"{'cap fF ' + corner:<13}" for corner, _, _ in corners)
    print(header + " cells")
    for row in signal_rows:
        line = f"{row['group']:<15} {row['direction']:<6} {row['ports']:>3} {row['edge']:<6} "
        line += " ".join(f"{row['cap_fF_' + corner]:<13}" for corner, _, _ in corners)
        print(line + " " + (row["netlist_cells"] if row["direction"] == "input" else row["netlist_cells"] + " (" + row["drive"] + ")"))
    print(f"port figures: {len(rows)} rows written to {arguments.out}")


if __name__ == "__main__":
    main()
