#!/usr/bin/env python3
# ==============================================================================
# gate_picture.py
# Picture of the SRAM macro clock gates and drivers
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

# ------------------------------------------------------------------------------
# Names and colours
# ------------------------------------------------------------------------------

DRIVER_PREFIX   = "macro_clock_driver_"
TREE_PREFIX     = "clkbuf_"
CLOCK_PORT      = "clk"
MACRO_CLOCK_PIN = "clk"
REGISTER_MASTER = re.compile(r"^(SDF|DFF)")
GATE_MASTER     = re.compile(r"^ICG")

MACRO_FILL      = "#cdcdcd"
MACRO_EDGE      = "#505050"
REGISTER_FILL   = (234, 234, 234)
TREE_COLOUR     = "#7cc4ee"
TREE_GATE       = "#b9a2dc"
DRIVER_COLOUR   = "#f28c18"
GATE_COLOUR     = "#d62020"
PIN_COLOUR      = "#101010"
LEADER_COLOUR   = "#9a9a9a"

# ------------------------------------------------------------------------------
# Picture geometry
# ------------------------------------------------------------------------------

SCALE       = 3.5
OVERSAMPLE  = 3
MARGIN      = 25
TITLE_H     = 30
BAND_H      = 50
LABEL_W     = 64
LEGEND_ROW  = 17
MARK        = 8
FONT        = "DejaVu-Sans"
FONT_BOLD   = "DejaVu-Sans-Bold"


def fail(message):
    sys.exit(f"gate_picture: {message}")


def unescape(name):
    return name.replace("\\", "")


def mvg_text(text):
    return text.replace("\\", "\\\\").replace("'", "\\'")


# ------------------------------------------------------------------------------
# LEF sizes and pins
# ------------------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    blocks = set()
    directions = {}
    pin_boxes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        macro = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro, pin = words[1], None
                elif macro is None:
                    continue
                elif keyword == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif keyword == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(macro)
                elif keyword == "PIN":
                    pin = words[1]
                elif keyword == "DIRECTION" and pin:
                    directions[(macro, pin)] = words[1]
                elif keyword == "RECT" and pin:
                    try:
                        x0, y0, x1, y1 = (float(value) for value in words[-4:])
                    except ValueError:
                        fail(f"{path}:{number}: unparsed RECT line: {line.strip()}")
                    box = pin_boxes.get((macro, pin))
                    if box:
                        x0, y0 = min(x0, box[0]), min(y0, box[1])
                        x1, y1 = max(x1, box[2]), max(y1, box[3])
                    pin_boxes[(macro, pin)] = (x0, y0, x1, y1)
                elif keyword == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro, pin = None, None
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes, blocks, directions, pin_boxes


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

COMPONENT  = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
NET_START  = re.compile(r"^\s*-\s+(\S+)(.*)$")
PIN_START  = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PLACEMENT  = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ONLY_CONNECTIONS = re.compile(r"^(\s*\(\s*\S+\s+\S+\s*\))*\s*$")


def split_connections(text, number, line):
    head = re.split(r"[+;]", text, maxsplit=1)[0]
    if not ONLY_CONNECTIONS.match(head):
        fail(f"DEF line {number}: unparsed net connections: {line.strip()}")
    closed = len(head) < len(text)
    return [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)], closed


def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    units = None
    die = None
    components = {}
    ports = {}
    nets = {}
    seen = set()
    section = None
    net = None
    port = None
    open_connections = False
    with open(path) as design:
        for number, line in enumerate(design, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    words = line.split()
                    if len(words) < 4 or not words[3].isdigit():
                        fail(f"DEF line {number}: unparsed units: {line.strip()}")
                    units = int(words[3])
                    seen.add("UNITS")
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) < 4:
                        fail(f"DEF line {number}: unparsed die area: {line.strip()}")
                    die = numbers[:4]
                    seen.add("DIEAREA")
                elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = line.split()[0]
                    seen.add(section)
                continue

            if line.startswith("END " + section):
                section = None
                continue
            stripped = line.strip()
            if not stripped:
                continue

            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    fail(f"DEF line {number}: unparsed component: {stripped}")
                name, master, x, y, orient = match.groups()
                components[unescape(name)] = (master, int(x), int(y), orient)
                continue

            if section == "PINS":
                if stripped.startswith("-"):
                    match = PIN_START.match(line)
                    if not match:
                        fail(f"DEF line {number}: unparsed pin: {stripped}")
                    port = unescape(match.group(1))
                    ports[port] = None
                elif not stripped.startswith("+") or port is None:
                    fail(f"DEF line {number}: unparsed pin line: {stripped}")
                placed = PLACEMENT.search(line)
                if placed:
                    ports[port] = (int(placed.group(1)), int(placed.group(2)))
                continue

            # Net header, connection lines, routing
            if stripped.startswith("-"):
                match = NET_START.match(line)
                net = unescape(match.group(1))
                if net in nets:
                    fail(f"DEF line {number}: net {net} appears twice")
                connections, closed = split_connections(match.group(2), number, line)
                nets[net] = connections
                open_connections = not closed
            elif open_connections:
                connections, closed = split_connections(line, number, line)
                nets[net].extend(connections)
                open_connections = not closed
            elif net is None or not stripped.startswith(("+", "NEW")):
                fail(f"DEF line {number}: unparsed net line: {stripped}")

    if section is not None:
        fail(f"{path} ends inside its {section} section")
    for required in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "NETS"):
        if required not in seen:
            fail(f"{path} lacks its {required} section")
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return units, die, components, ports, nets


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def place_point(component, sizes, units, point):
    """Point of a master (um) in die coordinates (um)."""
    master, x, y, orient = component
    if orient not in ORIENTATIONS:
        fail(f"unknown orientation {orient}")
    width, height = sizes[master]
    turn = ORIENTATIONS[orient]
    corners = [turn(cx, cy) for cx, cy in ((0, 0), (width, 0), (0, height), (width, height))]
    low_x = min(cx for cx, _ in corners)
    low_y = min(cy for _, cy in corners)
    px, py = turn(*point)
    return x / units + px - low_x, y / units + py - low_y


def outline(component, sizes, units):
    master = component[0]
    width, height = sizes[master]
    x0, y0 = place_point(component, sizes, units, (0, 0))
    x1, y1 = place_point(component, sizes, units, (width, height))
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def centre(component, sizes, units):
    x0, y0, x1, y1 = outline(component, sizes, units)
    return (x0 + x1) / 2, (y0 + y1) / 2


def short_name(name):
    match = re.match(r"(?:u_core\.)?g_\w+\[(\d+)\]\.u_(\w+)\.u_macro$", name)
    if not match:
        return name.rsplit(".", 1)[0]
    number, part = match.groups()
    return f"{part} {number}"


# ------------------------------------------------------------------------------
# Macro clock paths
# ------------------------------------------------------------------------------

def trace(components, nets, sizes, blocks, directions, pin_boxes, units):
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def drivers(net):
        found = []
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            master = components[inst][0] if inst in components else None
            if master is None:
                fail(f"net {net} connects {inst}, which is no component")
            if directions.get((master, pin)) == "OUTPUT":
                found.append(inst)
        return found

    macros = sorted(name for name, component in components.items() if component[0] in blocks)
    if not macros:
        fail("the DEF has no SRAM macros")

    paths = []
    for macro in macros:
        component = components[macro]
        master = component[0]
        if (master, MACRO_CLOCK_PIN) not in pin_boxes:
            fail(f"the LEF gives no {MACRO_CLOCK_PIN} pin for {master}")

        # Gate
        net = pin_net.get((macro, MACRO_CLOCK_PIN))
        if net is None:
            fail(f"macro {macro} has no clock net, so no clock gate")
        sources = drivers(net)
        if len(sources) != 1 or not GATE_MASTER.match(components[sources[0]][0]):
            fail(f"macro {macro} has no clock gate (its clock net {net} is driven by "
                 f"{', '.join(sources) or 'nothing'})")
        gate = sources[0]

        # Driver
        gate_net = pin_net.get((gate, "CLK"))
        if gate_net is None:
            fail(f"clock gate {gate} has no clock net, so no driver")
        sources = drivers(gate_net)
        if len(sources) != 1 or not sources[0].startswith(DRIVER_PREFIX):
            fail(f"clock gate {gate} has no macro clock driver (its clock net {gate_net} is driven by "
                 f"{', '.join(sources) or 'nothing'})")
        driver = sources[0]

        # The tree buffer that the driver copies is taken to be the nearest
        # other load on its input net, because the DEF keeps no record of it.
        feed = pin_net.get((driver, "A"))
        if feed is None:
            fail(f"macro clock driver {driver} has no input net")
        driver_at = centre(components[driver], sizes, units)
        feed_drivers = drivers(feed)
        twins = [inst for inst, _ in nets[feed]
                 if inst != "PIN" and not inst.startswith(DRIVER_PREFIX) and inst not in feed_drivers]
        twin = min(twins, key=lambda inst: sum(abs(a - b) for a, b in
                                               zip(centre(components[inst], sizes, units), driver_at)),
                   default=None)

        box = pin_boxes[(master, MACRO_CLOCK_PIN)]
        pin_point = place_point(component, sizes, units, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        for inst in (gate, driver) + ((twin,) if twin else ()):
            if components[inst][0] not in sizes:
                fail(f"no LEF size for {components[inst][0]}")
        paths.append({
            "macro": macro,
            "label": short_name(macro),
            "outline": outline(component, sizes, units),
            "pin": pin_point,
            "gate": gate,
            "gate_at": centre(components[gate], sizes, units),
            "driver": driver,
            "driver_at": driver_at,
            "driver_number": int(driver[len(DRIVER_PREFIX):]) if driver[len(DRIVER_PREFIX):].isdigit() else 0,
            "feed": feed,
            "twin": twin,
            "twin_at": centre(components[twin], sizes, units) if twin else None,
        })
    return paths


# ------------------------------------------------------------------------------
# Clock tables
# ------------------------------------------------------------------------------

GATE_COLUMNS = ["macro", "gate", "gate_late", "macro_late", "macro_early", "macro_slew",
                "enable_setup", "enable_hold"]


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"missing table {path}")
    rows = []
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields[:len(columns)] != columns:
                    fail(f"{path}:{number}: header is not {' '.join(columns)}")
                header = fields
                continue
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            rows.append((number, dict(zip(header, fields))))
    if header is None:
        fail(f"{path} has no header")
    return rows


def number_field(path, number, row, column):
    try:
        return float(row[column])
    except ValueError:
        fail(f"{path}:{number}: {column} is not a number: {row[column]}")


def read_gates(path, paths):
    found = {}
    for number, row in read_table(path, GATE_COLUMNS):
        macro, _, pin = row["macro"].rpartition("/")
        if pin != MACRO_CLOCK_PIN:
            fail(f"{path}:{number}: {row['macro']} is no macro clock pin")
        found[macro] = (number, row)
    for path_info in paths:
        if path_info["macro"] not in found:
            fail(f"{path} has no row for {path_info['macro']}")
        number, row = found[path_info["macro"]]
        if row["gate"] != path_info["gate"]:
            fail(f"{path}:{number}: gate {row['gate']} differs from {path_info['gate']} in the DEF")
        path_info["arrival"] = number_field(path, number, row, "macro_late")
        path_info["slew"] = number_field(path, number, row, "macro_slew")
        path_info["gate_arrival"] = number_field(path, number, row, "gate_late")


def read_registers(path):
    late = []
    for number, row in read_table(path, ["pin", "kind", "late", "early", "slew"]):
        if row["kind"] == "register":
            late.append(number_field(path, number, row, "late"))
    if not late:
        fail(f"{path} has no register rows")
    return len(late), sum(late) / len(late), min(late), max(late)


# ------------------------------------------------------------------------------
# Label bands
# ------------------------------------------------------------------------------

def spread(wanted, low, high, spacing):
    """Label centres near the wanted ones, at least one spacing apart."""
    order = sorted(range(len(wanted)), key=lambda index: wanted[index])
    places = [wanted[index] for index in order]
    for index in range(len(places)):
        floor = low if index == 0 else places[index - 1] + spacing
        places[index] = max(places[index], floor)
    for index in reversed(range(len(places))):
        ceiling = high if index == len(places) - 1 else places[index + 1] - spacing
        places[index] = min(places[index], ceiling)
    result = [0.0] * len(wanted)
    for index, place in zip(order, places):
        result[index] = place
    return result


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def draw(args, units, die, components, ports, sizes, paths, registers):
    die_w = (die[2] - die[0]) / units
    die_h = (die[3] - die[1]) / units
    width = int(np.ceil(die_w * SCALE))
    height = int(np.ceil(die_h * SCALE))
    origin_x, origin_y = die[0] / units, die[1] / units
    top = TITLE_H + BAND_H

    def to_pixel(point):
        return (MARGIN + (point[0] - origin_x) * SCALE,
                top + height - (point[1] - origin_y) * SCALE)

    # Registers, faint in the raster
    fine = SCALE * OVERSAMPLE
    raster = np.full((height * OVERSAMPLE, width * OVERSAMPLE, 3), 255.0)
    register_count = 0
    tree = []
    tree_gates = []
    gates = {path["gate"] for path in paths}
    for name, component in components.items():
        master = component[0]
        if REGISTER_MASTER.match(master):
            if master not in sizes:
                fail(f"no LEF size for {master}")
            x0, y0, x1, y1 = outline(component, sizes, units)
            column0 = int(round((x0 - origin_x) * fine))
            column1 = max(column0 + 1, int(round((x1 - origin_x) * fine)))
            row1 = height * OVERSAMPLE - int(round((y0 - origin_y) * fine))
            row0 = min(row1 - 1, height * OVERSAMPLE - int(round((y1 - origin_y) * fine)))
            raster[max(row0, 0):row1, column0:column1] = REGISTER_FILL
            register_count += 1
        elif name.startswith(TREE_PREFIX):
            if master not in sizes:
                fail(f"no LEF size for {master}")
            tree.append(centre(component, sizes, units))
        elif GATE_MASTER.match(master) and name not in gates:
            if master not in sizes:
                fail(f"no LEF size for {master}")
            tree_gates.append(centre(component, sizes, units))
    picture = raster.reshape(height, OVERSAMPLE, width, OVERSAMPLE, 3).mean(axis=(1, 3))
    picture = np.clip(np.round(picture), 0, 255).astype(np.uint8)

    legend_rows = 5
    canvas_w = width + 2 * MARGIN
    canvas_h = top + height + BAND_H + legend_rows * LEGEND_ROW + 12
    canvas = np.full((canvas_h, canvas_w, 3), 255, dtype=np.uint8)
    canvas[top:top + height, MARGIN:MARGIN + width] = picture

    lines = [f"font '{FONT}'", "stroke-antialias 1", "text-antialias 1"]

    # Macros
    narrowest = min((path["outline"][2] - path["outline"][0]) * SCALE / len(path["label"]) for path in paths)
    name_size = 9 if narrowest > 9 * 0.6 else 8
    for path in paths:
        x0, y0, x1, y1 = path["outline"]
        left_px, top_px = to_pixel((x0, y1))
        right_px, bottom_px = to_pixel((x1, y0))
        lines.append(f"fill '{MACRO_FILL}' stroke '{MACRO_EDGE}' stroke-width 1")
        lines.append(f"rectangle {left_px:.1f},{top_px:.1f} {right_px:.1f},{bottom_px:.1f}")

        # Name at the end away from the clock pin, clear of the clock lines
        name_y = bottom_px - 8 if path["pin"][1] > (y0 + y1) / 2 else top_px + 16
        lines.append(f"stroke none fill black font-size {name_size} text-anchor middle")
        lines.append(f"text {(left_px + right_px) / 2:.1f},{name_y:.1f} '{mvg_text(path['label'])}'")

    # Register clock tree
    lines.append(f"stroke none fill '{TREE_GATE}'")
    for point in tree_gates:
        x, y = to_pixel(point)
        lines.append(f"rectangle {x - 2:.1f},{y - 2:.1f} {x + 2:.1f},{y + 2:.1f}")
    lines.append(f"stroke none fill '{TREE_COLOUR}'")
    for point in tree:
        x, y = to_pixel(point)
        lines.append(f"circle {x:.1f},{y:.1f} {x + 1.8:.1f},{y:.1f}")

    # Clock port
    if CLOCK_PORT not in ports or ports[CLOCK_PORT] is None:
        fail(f"the DEF places no {CLOCK_PORT} port")
    port_x, port_y = to_pixel((ports[CLOCK_PORT][0] / units, ports[CLOCK_PORT][1] / units))
    port_y = min(port_y, top + height)
    lines.append("fill black stroke none")
    lines.append(f"polygon {port_x - 6:.1f},{port_y:.1f} {port_x + 6:.1f},{port_y:.1f} {port_x:.1f},{port_y - 10:.1f}")
    lines.append("font-size 10 text-anchor start")
    lines.append(f"text {port_x + 8:.1f},{port_y - 4:.1f} '{CLOCK_PORT} port'")

    # Driver to gate to macro clock pin
    for path in paths:
        driver_x, driver_y = to_pixel(path["driver_at"])
        gate_x, gate_y = to_pixel(path["gate_at"])
        pin_x, pin_y = to_pixel(path["pin"])
        lines.append(f"fill none stroke '{DRIVER_COLOUR}' stroke-width 1.5")
        lines.append(f"line {driver_x:.1f},{driver_y:.1f} {gate_x:.1f},{gate_y:.1f}")
        lines.append(f"fill none stroke '{GATE_COLOUR}' stroke-width 1.5")
        lines.append(f"line {gate_x:.1f},{gate_y:.1f} {pin_x:.1f},{pin_y:.1f}")

    half = MARK / 2
    drawn_drivers = {}
    for path in paths:
        drawn_drivers.setdefault(path["driver"], path)
    for path in drawn_drivers.values():
        x, y = to_pixel(path["driver_at"])
        lines.append(f"fill '{DRIVER_COLOUR}' stroke black stroke-width 0.8")
        lines.append(f"rectangle {x - half:.1f},{y - half:.1f} {x + half:.1f},{y + half:.1f}")
    for path in paths:
        x, y = to_pixel(path["gate_at"])
        lines.append(f"fill '{GATE_COLOUR}' stroke black stroke-width 0.8")
        lines.append(f"rectangle {x - half:.1f},{y - half:.1f} {x + half:.1f},{y + half:.1f}")
        x, y = to_pixel(path["pin"])
        lines.append(f"fill '{PIN_COLOUR}' stroke none")
        lines.append(f"circle {x:.1f},{y:.1f} {x + 2.2:.1f},{y:.1f}")

    # Driver numbers, one label for drivers that lie on top of each other
    clusters = []
    for path in sorted(drawn_drivers.values(), key=lambda item: item["driver_number"]):
        x, y = to_pixel(path["driver_at"])
        for cluster in clusters:
            if abs(cluster["x"] - x) < MARK * 1.5 and abs(cluster["y"] - y) < MARK * 1.5:
                cluster["numbers"].append(path["driver_number"])
                break
        else:
            clusters.append({"x": x, "y": y, "numbers": [path["driver_number"]]})
    lines.append("stroke none fill '#7a3e00' font-size 10 text-anchor start text-undercolor '#ffffffc0'")
    for cluster in clusters:
        text = "D" + ",".join(str(number) for number in sorted(cluster["numbers"]))
        lines.append(f"text {cluster['x'] + half + 3:.1f},{cluster['y'] + 4:.1f} '{text}'")
    lines.append("text-undercolor none")

    # Gate labels in the bands above and below the die
    middle = origin_y + die_h / 2
    for upper in (True, False):
        members = [path for path in paths if (path["gate_at"][1] >= middle) == upper]
        if not members:
            continue
        wanted = [to_pixel(path["gate_at"])[0] for path in members]
        places = spread(wanted, LABEL_W / 2 + 2, canvas_w - LABEL_W / 2 - 2, LABEL_W + 4)
        for path, place in zip(members, places):
            gate_x, gate_y = to_pixel(path["gate_at"])
            texts = [path["label"]]
            if "arrival" in path:
                texts += [f"{path['arrival']:.1f} ps", f"slew {path['slew']:.1f}"]
            if upper:
                anchor_y = top - 4 - 12 * len(texts) - 2
                text_y = [anchor_y + 12 * (index + 1) for index in range(len(texts))]
                edge_y, near_y = top - 4, gate_y - half
            else:
                anchor_y = top + height + 6
                text_y = [anchor_y + 12 * (index + 1) for index in range(len(texts))]
                edge_y, near_y = anchor_y, gate_y + half
            lines.append(f"fill none stroke '{LEADER_COLOUR}' stroke-width 0.8")
            lines.append(f"line {gate_x:.1f},{near_y:.1f} {place:.1f},{edge_y:.1f}")
            lines.append("stroke none fill black text-anchor middle")
            for index, (text, y) in enumerate(zip(texts, text_y)):
                weight = FONT_BOLD if index == 1 else FONT
                size = 9 if index == 0 else 10
                lines.append(f"font '{weight}' font-size {size}")
                lines.append(f"text {place:.1f},{y - 2:.1f} '{mvg_text(text)}'")
            lines.append(f"font '{FONT}'")

    # Die outline and title
    lines.append("fill none stroke black stroke-width 1")
    lines.append(f"rectangle {MARGIN - 1},{top - 1} {MARGIN + width},{top + height}")
    lines.append("stroke none fill black text-anchor start font-size 14")
    lines.append(f"text {MARGIN},{TITLE_H - 10} '{mvg_text(args.title)}'")

    # Legend
    legend_top = top + height + BAND_H + 4
    column_w = width // 2
    entries = [
        ("square", DRIVER_COLOUR, f"Macro clock driver (BUFx12_ASAP7_75t_SL), D<number> = macro_clock_driver_<number>, {len(drawn_drivers)}"),
        ("square", GATE_COLOUR, f"Macro clock gate (ICGx8DC_ASAP7_75t_L) with lines to its driver and to the macro clock pin, {len(paths)}"),
        ("circle", PIN_COLOUR, "Macro clock pin"),
        ("box", MACRO_FILL, f"SRAM macro, {len(paths)}"),
        ("circle", TREE_COLOUR, f"Register clock tree buffer ({TREE_PREFIX}*), {len(tree)}"),
        ("small", TREE_GATE, f"Register clock gate, {len(tree_gates)}"),
        ("box", "rgb(%d,%d,%d)" % REGISTER_FILL, f"Register, {register_count:,}"),
    ]
    if registers:
        count, mean, low, high = registers
        entries.append(("none", None, f"Register clock arrival at SS: mean {mean:.1f} ps, "
                                      f"{low:.1f} to {high:.1f} ps over {count:,} registers"))
    else:
        entries.append(("none", None, "Register clock arrival not given"))
    note = ("Labels: macro, its clock arrival (late) and slew at the clock pin in ps at SS"
            if any("arrival" in path for path in paths) else "Labels: macro of each gate")
    entries.append(("none", None, note))
    for number, (shape, colour, text) in enumerate(entries):
        column, row = number // legend_rows, number % legend_rows
        x = MARGIN + column * column_w
        y = legend_top + row * LEGEND_ROW
        if shape == "square":
            lines.append(f"fill '{colour}' stroke black stroke-width 0.8")
            lines.append(f"rectangle {x + 3},{y + 1} {x + 3 + MARK},{y + 1 + MARK}")
        elif shape == "circle":
            lines.append(f"fill '{colour}' stroke none")
            lines.append(f"circle {x + 7},{y + 5} {x + 9.5},{y + 5}")
        elif shape == "small":
            lines.append(f"fill '{colour}' stroke none")
            lines.append(f"rectangle {x + 5},{y + 3} {x + 9},{y + 7}")
        elif shape == "box":
            lines.append(f"fill '{colour}' stroke '{MACRO_EDGE}' stroke-width 0.8")
            lines.append(f"rectangle {x},{y} {x + 14},{y + 10}")
        lines.append("stroke none fill black font-size 11 text-anchor start")
        lines.append(f"text {x + 20},{y + 10} '{mvg_text(text)}'")

    # The overlay goes on the command line, because the usual security policy
    # of ImageMagick refuses to read a drawing from a file.
    with tempfile.TemporaryDirectory() as work:
        base = os.path.join(work, "base.ppm")
        with open(base, "wb") as image:
            image.write(f"P6\n{canvas_w} {canvas_h}\n255\n".encode())
            image.write(canvas.tobytes())
        subprocess.run(["convert", base, "-draw", "\n".join(lines),
                        "-set", "comment", args.comment,
                        "-define", "png:exclude-chunks=date,time", args.out], check=True)
    return canvas_w, canvas_h


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="picture of the SRAM macro clock gates")
    parser.add_argument("--def", dest="design", required=True, help="placed or final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeatable")
    parser.add_argument("--gates", help="macro clock gate table of the clock report")
    parser.add_argument("--sinks", help="sink table of the clock report, for the register arrival")
    parser.add_argument("--run", required=True, help="run that made the layout")
    parser.add_argument("--comment", required=True, help="PNG comment")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, blocks, directions, pin_boxes = read_lef(args.lef)
    units, die, components, ports, nets = read_def(args.design)
    paths = trace(components, nets, sizes, blocks, directions, pin_boxes, units)
    corner = ""
    if args.gates:
        read_gates(args.gates, paths)
        corner = ", clock at SS"
    registers = read_registers(args.sinks) if args.sinks else None
    args.title = (f"ibiza_gnn SRAM macro clock gates, run {args.run} "
                  f"({os.path.basename(args.design)}){corner}")
    canvas_w, canvas_h = draw(args, units, die, components, ports, sizes, paths, registers)

    # Table of the paths, distances in um (dx + dy)
    print(f"{'macro':12s} {'gate x':>8s} {'gate y':>8s} {'to pin':>7s} {'driver':>7s} {'to gate':>8s} "
          f"{'to twin':>8s} {'arrival':>8s} {'slew':>6s} twin")
    for path in sorted(paths, key=lambda item: item["driver_number"]):
        gate_x, gate_y = path["gate_at"]
        to_pin = abs(gate_x - path["pin"][0]) + abs(gate_y - path["pin"][1])
        driver_x, driver_y = path["driver_at"]
        to_gate = abs(driver_x - gate_x) + abs(driver_y - gate_y)
        if path["twin_at"]:
            to_twin = f"{abs(driver_x - path['twin_at'][0]) + abs(driver_y - path['twin_at'][1]):8.2f}"
        else:
            to_twin = f"{'-':>8s}"
        arrival = f"{path['arrival']:8.1f} {path['slew']:6.1f}" if "arrival" in path else f"{'-':>8s} {'-':>6s}"
        print(f"{path['label']:12s} {gate_x:8.2f} {gate_y:8.2f} {to_pin:7.2f} {'D' + str(path['driver_number']):>7s} "
              f"{to_gate:8.2f} {to_twin} {arrival} {path['twin'] or '-'}")
    if registers:
        print(f"register arrival: mean {registers[1]:.1f} ps over {registers[0]} registers")
    print(f"picture: {args.out} ({canvas_w} x {canvas_h})")


if __name__ == "__main__":
    main()
