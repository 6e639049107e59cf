#!/usr/bin/env python3
# ==============================================================================
# free_tracks.py
# Free routing tracks per layer from a routed DEF
# ==============================================================================

import argparse
import re
import sys
import time

import numpy as np

SIGNAL_LAYERS     = ["M2", "M3", "M4", "M5", "M6", "M7"]
PIN_ACCESS_LAYERS = ["M2", "M3"]
DIRECTIONS        = {"HORIZONTAL": "Horizontal", "VERTICAL": "Vertical"}
ORIENTS           = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

MARKER_HEADER = "direction\tx0\ty0\tx1\ty1\tcapacity\tusage\tcongestion"
MARKER_LINE   = re.compile(r"^(Horizontal|Vertical)" + r"\t(-?\d+)" * 7 + r"$")
GROUP_HEADER  = "group\tx_um\ty_um"
HELD_HEADER   = "group\tlayer\thold\ttrack_um\tfrom_um\tto_um\tshift_um\tnote"
HOLDS         = ("single", "wide")
NO_SPAN       = "-\t-\t-"

# Track keys pack a track number and a coordinate along the track into one
# sortable integer, so the offset keeps coordinates just outside the die positive.
KEY_SCALE  = 1 << 24
KEY_OFFSET = 1 << 22

FIXED  = 0
ROUTED = 1


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


# ------------------------------------------------------------------------------
# Placement transforms
# ------------------------------------------------------------------------------

def place_rect(rect, orient, width, height, x, y):
    """Cell rectangle in die coordinates for a DEF placement"""
    x0, y0, x1, y1 = rect
    if orient == "N":
        points = ((x0, y0), (x1, y1))
    elif orient == "S":
        points = ((width - x0, height - y0), (width - x1, height - y1))
    elif orient == "FN":
        points = ((width - x0, y0), (width - x1, y1))
    elif orient == "FS":
        points = ((x0, height - y0), (x1, height - y1))
    elif orient == "E":
        points = ((y0, width - x0), (y1, width - x1))
    elif orient == "W":
        points = ((height - y0, x0), (height - y1, x1))
    elif orient == "FE":
        points = ((height - y0, width - x0), (height - y1, width - x1))
    elif orient == "FW":
        points = ((y0, x0), (y1, x1))
    else:
        fail(f"orientation {orient}")
    (ax, ay), (bx, by) = points
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def turn_rect(rect, orient, x, y):
    """Pin rectangle relative to its placement point"""
    x0, y0, x1, y1 = rect
    turned = {
        "N":  ((x0, y0), (x1, y1)),
        "S":  ((-x0, -y0), (-x1, -y1)),
        "FN": ((-x0, y0), (-x1, y1)),
        "FS": ((x0, -y0), (x1, -y1)),
        "E":  ((y0, -x0), (y1, -x1)),
        "W":  ((-y0, x0), (-y1, x1)),
        "FE": ((-y0, -x0), (-y1, -x1)),
        "FW": ((y0, x0), (y1, x1)),
    }.get(orient)
    if turned is None:
        fail(f"orientation {orient}")
    (ax, ay), (bx, by) = turned
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

LEF_TOKEN = re.compile(r'\n|"[^"]*"|#[^\n]*|[^\s]+')


class Lef:
    """Token reader over one LEF file"""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        self.words = []
        self.lines = []
        line = 1
        for match in LEF_TOKEN.finditer(text):
            word = match.group(0)
            if word == "\n":
                line += 1
                continue
            if word[0] == "#":
                continue
            self.words.append(word)
            self.lines.append(line)
            line += word.count("\n")
        self.index = 0

    def done(self):
        return self.index >= len(self.words)

    def where(self, index=None):
        index = self.index if index is None else index
        index = min(index, len(self.lines) - 1)
        return f"{self.path}:{self.lines[index] if self.lines else 0}"

    def take(self):
        if self.done():
            fail(f"{self.path}: unexpected end of file")
        word = self.words[self.index]
        self.index += 1
        return word

    def peek(self):
        return None if self.done() else self.words[self.index]

    def statement(self):
        start = self.index
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words, start
            words.append(word)

    def header(self):
        """Rest of the header line of a block"""
        line = self.lines[self.index - 1]
        words = []
        while not self.done() and self.lines[self.index] == line:
            words.append(self.take())
        return words

    def skip_block(self, name):
        while True:
            word = self.take()
            if word == "END" and self.peek() == name:
                self.take()
                return

    def number(self, word, index):
        try:
            return float(word)
        except ValueError:
            fail(f"{self.where(index)}: number expected, found {word}")


class Tech:
    """Routing layers and via definitions"""

    def __init__(self):
        self.units = None
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}


def lef_layer(lef, name, tech, units):
    layer = {"name": name, "type": None, "direction": None, "width": None, "spacing": None, "table": None}
    while True:
        words, start = lef.statement() if lef.peek() != "END" else (None, lef.index)
        if words is None:
            lef.take()
            if lef.take() != name:
                fail(f"{lef.where(start)}: END of layer {name} expected")
            break
        key = words[0]
        if key == "TYPE":
            layer["type"] = words[1]
        elif key == "DIRECTION":
            layer["direction"] = words[1]
        elif key == "WIDTH" and len(words) == 2:
            layer["width"] = round(lef.number(words[1], start) * units)
        elif key == "SPACING" and len(words) == 2:
            layer["spacing"] = round(lef.number(words[1], start) * units)
        elif key == "SPACINGTABLE":
            if len(words) < 2 or words[1] != "PARALLELRUNLENGTH":
                layer["table"] = ("unsupported", start)
                continue
            position = words.index("WIDTH") if "WIDTH" in words else len(words)
            lengths = words[2:position]
            rows = []
            cells = words[position:]
            step = 2 + len(lengths)
            if len(cells) % step:
                fail(f"{lef.where(start)}: spacing table of {name} unparsed")
            for offset in range(0, len(cells), step):
                row = cells[offset:offset + step]
                if row[0] != "WIDTH":
                    fail(f"{lef.where(start)}: spacing table of {name} unparsed")
                rows.append([round(lef.number(word, start) * units) for word in row[1:]])
            layer["table"] = (len(lengths), rows, start)
    tech.layers[name] = layer
    tech.order.append(name)


def lef_via(lef, name, tech, units):
    lef.header()
    rects = []
    layers = []
    rule = {}
    current = None
    while True:
        if lef.peek() == "END":
            lef.take()
            if lef.take() != name:
                fail(f"{lef.where()}: END of via {name} expected")
            break
        words, start = lef.statement()
        key = words[0]
        if key == "LAYER":
            current = words[1]
            if current not in tech.layers:
                fail(f"{lef.where(start)}: via {name} on unknown layer {current}")
            layers.append(current)
        elif key == "RECT":
            values = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if len(values) != 4 or current is None:
                fail(f"{lef.where(start)}: via {name} rectangle unparsed")
            x0, y0, x1, y1 = (round(lef.number(word, start) * units) for word in values)
            rects.append((current, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif key == "POLYGON":
            fail(f"{lef.where(start)}: via {name} has a polygon, which is not supported")
        elif key in ("VIARULE", "LAYERS", "PATTERN"):
            rule[key] = words[1:]
        elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            scale = 1 if key == "ROWCOL" else units
            rule[key] = [str(round(lef.number(word, start) * scale)) for word in words[1:]]
    if rule:
        rects, layers = rule_via(rule, lef.where(), tech)
    tech.vias[name] = via_entry(rects, layers, tech)


def rule_via(parameters, where, tech):
    """Metal shapes of a via given by its generation parameters"""
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in parameters:
            fail(f"{where}: generated via without {key}")
    try:
        cut_x, cut_y = (int(word) for word in parameters["CUTSIZE"])
        bottom, _, top = parameters["LAYERS"]
        space_x, space_y = (int(word) for word in parameters["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(word) for word in parameters["ENCLOSURE"])
        rows, columns = (int(word) for word in parameters.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(word) for word in parameters.get("ORIGIN", ["0", "0"]))
        shift = [int(word) for word in parameters.get("OFFSET", ["0", "0", "0", "0"])]
    except ValueError:
        fail(f"{where}: generated via parameters unparsed")
    for layer in (bottom, top):
        if layer not in tech.layers:
            fail(f"{where}: generated via on unknown layer {layer}")
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    rects = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in (
            (bottom, bottom_x, bottom_y, shift[0], shift[1]),
            (top, top_x, top_y, shift[2], shift[3])):
        size_x = array_x + 2 * enclose_x
        size_y = array_y + 2 * enclose_y
        x0 = origin_x + shift_x - size_x // 2
        y0 = origin_y + shift_y - size_y // 2
        rects.append((layer, x0, y0, x0 + size_x, y0 + size_y))
    return rects, [bottom, top]


def via_entry(rects, layers, tech):
    """Metal shapes of a via and its two metal layers"""
    metals = list(dict.fromkeys(layer for layer in layers if tech.layers[layer]["type"] == "ROUTING"))
    return {"rects": [rect for rect in rects if tech.layers[rect[0]]["type"] == "ROUTING"], "metals": metals}


def lef_geometry(lef, macro, shapes, tech, units):
    """PORT or OBS shapes on the signal layers"""
    current = None
    while True:
        if lef.peek() == "END":
            lef.take()
            return
        words, start = lef.statement()
        key = words[0]
        if key == "LAYER":
            current = words[1]
            if current not in tech.layers:
                fail(f"{lef.where(start)}: {macro} uses unknown layer {current}")
        elif key == "RECT":
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4:
                fail(f"{lef.where(start)}: {macro} rectangle unparsed")
            if current in SIGNAL_LAYERS:
                x0, y0, x1, y1 = (round(lef.number(word, start) * units) for word in values)
                shapes.append((current, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif key in ("POLYGON", "PATH"):
            if current in SIGNAL_LAYERS:
                fail(f"{lef.where(start)}: {macro} has a {key.lower()} on {current}, which is not supported")
        elif key == "VIA":
            fail(f"{lef.where(start)}: {macro} places a via, which is not supported")
        elif key in ("WIDTH", "CLASS"):
            continue
        else:
            fail(f"{lef.where(start)}: {macro} geometry statement {key} unparsed")


def lef_macro(lef, name, tech, units):
    lef.header()
    macro = {"name": name, "size": None, "origin": (0, 0), "class": None, "shapes": []}
    while True:
        word = lef.peek()
        if word == "END":
            lef.take()
            if lef.take() != name:
                fail(f"{lef.where()}: END of macro {name} expected")
            break
        if word == "PIN":
            lef.take()
            pin = lef.take()
            while True:
                if lef.peek() == "PORT":
                    lef.take()
                    lef_geometry(lef, name, macro["shapes"], tech, units)
                elif lef.peek() == "END":
                    lef.take()
                    if lef.take() != pin:
                        fail(f"{lef.where()}: END of pin {pin} of {name} expected")
                    break
                else:
                    lef.statement()
            continue
        if word == "OBS":
            lef.take()
            lef_geometry(lef, name, macro["shapes"], tech, units)
            continue
        words, start = lef.statement()
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                fail(f"{lef.where(start)}: size of {name} unparsed")
            macro["size"] = (round(lef.number(words[1], start) * units), round(lef.number(words[3], start) * units))
        elif words[0] == "ORIGIN":
            macro["origin"] = (round(lef.number(words[1], start) * units), round(lef.number(words[2], start) * units))
        elif words[0] == "CLASS":
            macro["class"] = words[1]
    if macro["size"] is None:
        fail(f"{lef.where()}: macro {name} has no size")
    origin_x, origin_y = macro["origin"]
    macro["shapes"] = [(layer, x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y)
                       for layer, x0, y0, x1, y1 in macro["shapes"]]
    tech.macros[name] = macro


def read_lef(path, tech):
    lef = Lef(path)
    units = tech.units or 1000
    while not lef.done():
        word = lef.take()
        start = lef.index - 1
        if word == "END":
            if lef.take() != "LIBRARY":
                fail(f"{lef.where(start)}: END LIBRARY expected")
            return
        if word == "LAYER":
            lef_layer(lef, lef.take(), tech, units)
        elif word == "VIA":
            lef_via(lef, lef.take(), tech, units)
        elif word == "MACRO":
            lef_macro(lef, lef.take(), tech, units)
        elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            name = lef.take()
            lef.header()
            lef.skip_block(name)
        elif word in ("PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP", "ARRAY"):
            lef.skip_block(word)
        elif word == "UNITS":
            while True:
                if lef.peek() == "END":
                    lef.take()
                    if lef.take() != "UNITS":
                        fail(f"{lef.where()}: END UNITS expected")
                    break
                words, at = lef.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    tech.units = int(lef.number(words[2], at))
                    units = tech.units
        else:
            lef.index -= 1
            lef.statement()


def spacing_rule(layer):
    """Required spacing for a blocking shape of a given width"""
    name = layer["name"]
    table = layer["table"]
    if table is None:
        fixed = layer["spacing"]
        return lambda width: fixed
    if table[0] == "unsupported":
        fail(f"spacing table of {name} is not a parallel run length table")
    columns, rows, _ = table
    if columns != 1:
        fail(f"spacing table of {name} has {columns} run lengths, only one is supported")
    widths = [row[0] for row in rows]
    spacings = [row[1] for row in rows]

    def rule(width):
        chosen = spacings[0]
        for threshold, spacing in zip(widths, spacings):
            if width >= threshold:
                chosen = spacing
        return chosen
    return rule


# ------------------------------------------------------------------------------
# Shape store
# ------------------------------------------------------------------------------

class Store:
    """Blocking shapes of the signal layers, each with its required spacing"""

    def __init__(self, tech, layers):
        self.tech = tech
        self.layers = layers
        self.rects = {layer: ([], []) for layer in layers}
        self.vias = {}
        self.rules = {}
        for layer in layers:
            entry = tech.layers[layer]
            if entry["width"] is None or entry["direction"] not in DIRECTIONS:
                fail(f"layer {layer} has no width or direction in the tech LEF")
            if entry["spacing"] is None and entry["table"] is None:
                fail(f"layer {layer} has no minimum spacing in the tech LEF")
            self.rules[layer] = spacing_rule(entry)
        self.cache = {}
        self.via_defs = tech.vias
        self.ndr_rules = [{}]

    def spacing(self, layer, width):
        key = (layer, width)
        value = self.cache.get(key)
        if value is None:
            value = self.rules[layer](max(width, self.tech.layers[layer]["width"]))
            self.cache[key] = value
        return value

    def add(self, layer, x0, y0, x1, y1, kind, clearance=0):
        if layer not in self.rects:
            return
        spacing = max(self.spacing(layer, min(x1 - x0, y1 - y0)), clearance)
        self.rects[layer][kind].extend((x0, y0, x1, y1, spacing))

    def add_via(self, name, x, y, kind, rule=0):
        bucket = self.vias.get(name)
        if bucket is None:
            bucket = self.vias[name] = ([], [])
        bucket[kind].extend((x, y, rule))

    def rule_number(self, rule):
        """Number of a nondefault rule, which routed vias carry"""
        for number, known in enumerate(self.ndr_rules):
            if known is rule:
                return number
        self.ndr_rules.append(rule)
        return len(self.ndr_rules) - 1

    def arrays(self, layer, kinds):
        """Shape table of a layer: x0 y0 x1 y1 spacing"""
        parts = []
        for kind in kinds:
            flat = self.rects[layer][kind]
            if flat:
                parts.append(np.array(flat, dtype=np.int64).reshape(-1, 5))
        rule_spacing = np.array([rule.get(layer, {}).get("SPACING", 0) for rule in self.ndr_rules], dtype=np.int64)
        for name, bucket in self.vias.items():
            via = self.via_defs[name]
            for kind in kinds:
                if not bucket[kind]:
                    continue
                points = np.array(bucket[kind], dtype=np.int64).reshape(-1, 3)
                for rect_layer, x0, y0, x1, y1 in via["rects"]:
                    if rect_layer != layer:
                        continue
                    spacing = np.maximum(self.spacing(layer, min(x1 - x0, y1 - y0)), rule_spacing[points[:, 2]])
                    parts.append(np.column_stack((points[:, 0] + x0, points[:, 1] + y0,
                                                  points[:, 0] + x1, points[:, 1] + y1, spacing)))
        if not parts:
            return np.zeros((0, 5), dtype=np.int64)
        return np.concatenate(parts)


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def def_statements(path):
    """Statements of a DEF file, split at semicolons, with their first line"""
    try:
        design = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with design:
        words = []
        start = 0
        number = 0
        try:
            for number, line in enumerate(design, 1):
                if "#" in line:
                    line = re.sub(r"(^|\s)#.*", "", line)
                parts = line.split()
                if not parts:
                    continue
                if not words:
                    start = number
                    if parts[0] == "END":
                        yield number, parts
                        continue
                if parts[-1] == ";" and parts.count(";") == 1:
                    words.extend(parts)
                    words.pop()
                    yield start, words
                    words = []
                    continue
                for part in parts:
                    if part == ";":
                        yield start, words
                        words = []
                        start = number
                    else:
                        words.append(part)
        except UnicodeDecodeError:
            fail(f"{path}:{number + 1}: not a text line")
        if words:
            fail(f"{path}:{start}: statement without a closing semicolon")


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.tracks = {}
        self.gcell_grid = {}
        self.ndr = {}
        self.macros = []
        self.counts = {"nets": 0, "wired nets": 0, "special nets": 0, "components": 0,
                       "pins": 0, "unplaced pins": 0, "blockages": 0, "fills": 0}


def integer(word, where):
    try:
        return int(word)
    except ValueError:
        fail(f"{where}: integer expected, found {word}")


def point(words, index, where, last=None):
    """One DEF point ( x y [ext] ) from index, with * taken from the last point"""
    if words[index] != "(":
        fail(f"{where}: point expected, found {words[index]}")
    x, y = words[index + 1], words[index + 2]
    x = last[0] if x == "*" and last else integer(x, where)
    y = last[1] if y == "*" and last else integer(y, where)
    if words[index + 3] == ")":
        return x, y, None, index + 4
    if words[index + 4] != ")":
        fail(f"{where}: point unparsed")
    return x, y, integer(words[index + 3], where), index + 5


def def_vias(words, where, tech, store):
    name = words[1]
    rects = []
    layers = []
    rule = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            fail(f"{where}: via {name} unparsed at {words[index]}")
        key = words[index + 1]
        index += 2
        if key == "RECT":
            layer = words[index]
            index += 1
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            x0, y0, _, index = point(words, index, where)
            x1, y1, _, index = point(words, index, where)
            if layer not in tech.layers:
                fail(f"{where}: via {name} on unknown layer {layer}")
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            layers.append(layer)
        elif key == "POLYGON":
            if words[index] in store.layers:
                fail(f"{where}: via {name} has a polygon on {words[index]}, which is not supported")
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            rule[key] = values
    if rule:
        rects, layers = rule_via(rule, where, tech)
    tech.vias[name] = via_entry(rects, layers, tech)


def def_ndr(words, where, design):
    name = words[1]
    rule = {}
    index = 2
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "LAYER":
            layer = words[index + 2]
            entry = {}
            index += 3
            while index < len(words) and words[index] != "+":
                entry[words[index]] = integer(words[index + 1], where)
                index += 2
            rule[layer] = entry
        else:
            index += 1
    design.ndr[name] = rule


def def_component(words, where, tech, store, design):
    design.counts["components"] += 1
    master = tech.macros.get(words[2])
    if master is None:
        fail(f"{where}: component {words[1]} of unknown master {words[2]}")
    if not master["shapes"] and master["class"] != "BLOCK" and "ROUTEHALO" not in words:
        return
    place = None
    halo = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            x, y, _, after = point(words, index + 1, where)
            orient = words[after]
            if orient not in ORIENTS:
                fail(f"{where}: orientation {orient} of {words[1]}")
            place = (x, y, orient)
        elif word == "ROUTEHALO" and words[index - 1] == "+":
            halo = (integer(words[index + 1], where), words[index + 2], words[index + 3])
    if place is None:
        return
    x, y, orient = place
    width, height = master["size"]
    for layer, x0, y0, x1, y1 in master["shapes"]:
        store.add(layer, *place_rect((x0, y0, x1, y1), orient, width, height, x, y), FIXED)
    outline = place_rect((0, 0, width, height), orient, width, height, x, y)
    if master["class"] == "BLOCK":
        design.macros.append((words[1], words[2], outline))
    if halo:
        distance, low, high = halo
        order = tech.order
        if low not in order or high not in order:
            fail(f"{where}: route halo layers {low} {high}")
        for layer in order[order.index(low):order.index(high) + 1]:
            store.add(layer, outline[0] - distance, outline[1] - distance,
                      outline[2] + distance, outline[3] + distance, FIXED)


def def_pin(words, where, tech, store, design):
    design.counts["pins"] += 1
    ports = [{"rects": [], "vias": [], "place": None}]
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        index += 2
        if key == "PORT":
            if ports[-1]["rects"] or ports[-1]["vias"] or ports[-1]["place"]:
                ports.append({"rects": [], "vias": [], "place": None})
        elif key == "LAYER":
            layer = words[index]
            if layer not in tech.layers:
                fail(f"{where}: pin on unknown layer {layer}")
            index += 1
            clearance = 0
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                if words[index] == "SPACING":
                    clearance = integer(words[index + 1], where)
                index += 2
            x0, y0, _, index = point(words, index, where)
            x1, y1, _, index = point(words, index, where)
            ports[-1]["rects"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), clearance))
        elif key == "POLYGON":
            if words[index] in store.layers:
                fail(f"{where}: pin polygon on {words[index]} is not supported")
        elif key == "VIA":
            name = words[index]
            if name not in tech.vias:
                fail(f"{where}: pin via {name} is not defined")
            x, y, _, index = point(words, index + 1, where)
            ports[-1]["vias"].append((name, x, y))
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, _, index = point(words, index, where)
            orient = words[index]
            if orient not in ORIENTS:
                fail(f"{where}: pin orientation {orient}")
            ports[-1]["place"] = (x, y, orient)
    for port in ports:
        if port["place"] is None:
            if port["rects"] or port["vias"]:
                design.counts["unplaced pins"] += 1
            continue
        x, y, orient = port["place"]
        for layer, rect, clearance in port["rects"]:
            store.add(layer, *turn_rect(rect, orient, x, y), FIXED, clearance)
        for name, via_x, via_y in port["vias"]:
            if orient != "N":
                fail(f"{where}: pin via in orientation {orient} is not supported")
            store.add_via(name, x + via_x, y + via_y, FIXED)


def def_blockage(words, where, tech, store, design, section):
    if words[1] == "PLACEMENT":
        return
    if words[1] == "VIA" and section == "FILLS":
        name = words[2]
        if name not in tech.vias:
            fail(f"{where}: fill via {name} is not defined")
        index = 3
        while index < len(words):
            if words[index] == "(":
                x, y, _, index = point(words, index, where)
                store.add_via(name, x, y, FIXED)
            else:
                index += 1
        return
    if words[1] != "LAYER":
        fail(f"{where}: {section.lower()} statement {words[1]} unparsed")

    # Blockages that keep out only fill or slots leave the tracks to the router.
    if section == "BLOCKAGES" and any(words[index - 1] == "+" and words[index] in ("FILLS", "SLOTS")
                                      for index in range(1, len(words))):
        return
    layer = words[2]
    if layer not in tech.layers:
        fail(f"{where}: {section.lower()} on unknown layer {layer}")
    design.counts["blockages" if section == "BLOCKAGES" else "fills"] += 1
    clearance = 0
    width = None
    index = 3
    while index < len(words):
        word = words[index]
        if word == "RECT":
            x0, y0, _, index = point(words, index + 1, where)
            x1, y1, _, index = point(words, index, where)
            rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if width is not None and layer in store.layers:
                clearance = max(clearance, store.spacing(layer, width))
            store.add(layer, *rect, FIXED, clearance)
        elif word == "POLYGON":
            if layer in store.layers:
                fail(f"{where}: {section.lower()} polygon on {layer} is not supported")
            index += 1
        elif word == "SPACING":
            clearance = integer(words[index + 1], where)
            index += 2
        elif word == "DESIGNRULEWIDTH":
            width = integer(words[index + 1], where)
            index += 2
        elif word in ("MASK", "COMPONENT"):
            index += 2
        else:
            index += 1


def special_wiring(words, index, where, tech, store):
    """Special wiring from the layer after ROUTED up to the next net option"""
    size = len(words)
    while True:
        layer = words[index]
        if layer not in tech.layers:
            fail(f"{where}: special wire on unknown layer {layer}")
        width = integer(words[index + 1], where)
        index += 2
        last = None
        while index < size:
            word = words[index]
            if word == "(":
                x, y, extension, index = point(words, index, where, last)
                if last is not None and width:
                    x0, y0, e0 = last
                    extension = extension or 0
                    e0 = e0 or 0
                    half = width // 2
                    if y == y0:
                        low, high = (x0 - e0, x + extension) if x0 <= x else (x - extension, x0 + e0)
                        store.add(layer, low, y - half, high, y - half + width, FIXED)
                    elif x == x0:
                        low, high = (y0 - e0, y + extension) if y0 <= y else (y - extension, y0 + e0)
                        store.add(layer, x - half, low, x - half + width, high, FIXED)
                    else:
                        fail(f"{where}: diagonal special wire on {layer}")
                last = (x, y, extension)
            elif word == "NEW":
                index += 1
                break
            elif word == "+":
                option = words[index + 1]
                if option in ("SHAPE", "MASK"):
                    index += 3
                elif option == "STYLE":
                    fail(f"{where}: special wire style, which is not supported")
                else:
                    return index
            elif word == "MASK":
                index += 2
            else:
                name = word
                if name not in tech.vias or last is None:
                    fail(f"{where}: special via {name} unparsed")
                index += 1
                columns = rows = 1
                step_x = step_y = 0
                if index < size and words[index] in ORIENTS:
                    if words[index] != "N":
                        fail(f"{where}: via {name} in orientation {words[index]} is not supported")
                    index += 1
                if index < size and words[index] == "DO":
                    columns = integer(words[index + 1], where)
                    rows = integer(words[index + 3], where)
                    step_x = integer(words[index + 5], where)
                    step_y = integer(words[index + 6], where)
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        store.add_via(name, last[0] + column * step_x, last[1] + row * step_y, FIXED)
        else:
            return index


def def_special_net(words, where, tech, store, design):
    design.counts["special nets"] += 1
    index = 2
    size = len(words)
    while index < size:
        word = words[index]
        if word == "(":
            while words[index] != ")":
                index += 1
            index += 1
            continue
        if word != "+":
            index += 1
            continue
        key = words[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if key == "SHIELD":
                index += 1
            index = special_wiring(words, index, where, tech, store)
        elif key == "RECT":
            layer = words[index]
            x0, y0, _, index = point(words, index + 1, where)
            x1, y1, _, index = point(words, index, where)
            store.add(layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), FIXED)
        elif key == "POLYGON":
            if words[index] in store.layers:
                fail(f"{where}: special polygon on {words[index]} is not supported")
        elif key == "VIA":
            name = words[index]
            if name not in tech.vias:
                fail(f"{where}: special via {name} is not defined")
            index += 1
            if words[index] in ORIENTS:
                if words[index] != "N":
                    fail(f"{where}: via {name} in orientation {words[index]} is not supported")
                index += 1
            while index < size and words[index] == "(":
                x, y, _, index = point(words, index, where)
                store.add_via(name, x, y, FIXED)


def net_wiring(words, index, where, tech, store, rule, widths):
    """Regular wiring from the layer after ROUTED up to the next net option"""
    size = len(words)
    vias = tech.vias
    rects = store.rects
    rule_number = store.rule_number(rule) if rule else 0

    def setup(layer, taper):
        width = widths.get(layer)
        if width is None:
            fail(f"{where}: wire on unknown layer {layer}")
        clearance = 0
        if rule and not taper and layer in rule:
            width = rule[layer].get("WIDTH", width)
            clearance = rule[layer].get("SPACING", 0)
        target = rects.get(layer)
        if target is None:
            return width, clearance, None, 0
        return width, clearance, target[ROUTED], max(store.spacing(layer, width), clearance)

    while True:
        layer = words[index]
        index += 1
        taper = False
        while words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            option = words[index]
            if option == "TAPER":
                taper = True
                index += 1
            elif option == "TAPERRULE":
                fail(f"{where}: taper rule {words[index + 1]} is not supported")
            elif option == "STYLE":
                fail(f"{where}: wire style, which is not supported")
            else:
                index += 2
        width, clearance, target, spacing = setup(layer, taper)
        half = width // 2
        last_x = last_y = last_e = None
        while index < size:
            word = words[index]
            if word == "(":
                x = words[index + 1]
                y = words[index + 2]
                x = last_x if x == "*" else int(x)
                y = last_y if y == "*" else int(y)
                if words[index + 3] == ")":
                    extension = half
                    index += 4
                else:
                    extension = int(words[index + 3])
                    index += 5
                if last_x is not None and target is not None:
                    if y == last_y:
                        if last_x <= x:
                            target.extend((last_x - last_e, y - half, x + extension, y - half + width, spacing))
                        else:
                            target.extend((x - extension, y - half, last_x + last_e, y - half + width, spacing))
                    elif x == last_x:
                        if last_y <= y:
                            target.extend((x - half, last_y - last_e, x - half + width, y + extension, spacing))
                        else:
                            target.extend((x - half, y - extension, x - half + width, last_y + last_e, spacing))
                    else:
                        fail(f"{where}: diagonal wire on {layer}")
                last_x, last_y, last_e = x, y, extension
            elif word == "NEW":
                index += 1
                break
            elif word == "+":
                return index
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")" or last_x is None:
                    fail(f"{where}: patch rectangle unparsed")
                dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                index += 7
                store.add(layer, last_x + min(dx0, dx1), last_y + min(dy0, dy1),
                          last_x + max(dx0, dx1), last_y + max(dy0, dy1), ROUTED, clearance)
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                fail(f"{where}: virtual wire point, which is not supported")
            else:
                via = vias.get(word)
                if via is None or last_x is None:
                    fail(f"{where}: via {word} is not defined or has no point")
                index += 1
                if index < size and words[index] in ORIENTS:
                    if words[index] != "N":
                        fail(f"{where}: via {word} in orientation {words[index]} is not supported")
                    index += 1
                store.add_via(word, last_x, last_y, ROUTED, 0 if taper else rule_number)

                # A path that goes on after a via runs on the via's other metal.
                metals = via["metals"]
                if len(metals) == 2:
                    layer = metals[1] if layer == metals[0] else metals[0]
                    width, clearance, target, spacing = setup(layer, taper)
                    half = width // 2
                    last_e = half
        else:
            return index


def def_net(words, where, tech, store, design, widths):
    design.counts["nets"] += 1
    rule = None
    if "NONDEFAULTRULE" in words:
        position = words.index("NONDEFAULTRULE")
        if words[position - 1] == "+":
            name = words[position + 1]
            if name not in design.ndr:
                fail(f"{where}: net rule {name} is not defined")
            rule = design.ndr[name]
    index = 2
    size = len(words)
    wired = False
    while index < size:
        word = words[index]
        if word == "(":
            while words[index] != ")":
                index += 1
            index += 1
            continue
        if word != "+":
            index += 1
            continue
        key = words[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = net_wiring(words, index, where, tech, store, rule, widths)
            wired = True
        elif key in ("SUBNET", "VPIN"):
            fail(f"{where}: net {key.lower()}, which is not supported")
    if wired:
        design.counts["wired nets"] += 1


SECTIONS = {"REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES", "PROPERTYDEFINITIONS",
                    "SLOTS", "STYLES", "NONDEFAULTRULES", "VIAS", "COMPONENTS", "PINS",
                    "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS"}
TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                  "ROW", "COMPONENTMASKSHIFT"}


def read_def(path, tech, store):
    design = Design()
    widths = {name: entry["width"] for name, entry in tech.layers.items()
              if entry["type"] == "ROUTING" and entry["width"]}
    section = None
    for line, words in def_statements(path):
        where = f"{path}:{line}"
        if not words:
            continue
        if section:
            if words[0] == "END":
                if words[1:] != [section]:
                    fail(f"{where}: END {section} expected")
                section = None
                continue
            if words[0] != "-":
                if section == "PROPERTYDEFINITIONS":
                    continue
                fail(f"{where}: {section.lower()} statement does not begin with a dash")
            try:
                if section == "NETS":
                    def_net(words, where, tech, store, design, widths)
                elif section == "COMPONENTS":
                    def_component(words, where, tech, store, design)
                elif section == "SPECIALNETS":
                    def_special_net(words, where, tech, store, design)
                elif section == "PINS":
                    def_pin(words, where, tech, store, design)
                elif section == "VIAS":
                    def_vias(words, where, tech, store)
                elif section == "NONDEFAULTRULES":
                    def_ndr(words, where, design)
                elif section in ("BLOCKAGES", "FILLS"):
                    def_blockage(words, where, tech, store, design, section)
            except (ValueError, IndexError) as error:
                detail = str(error) if isinstance(error, ValueError) else "statement ends early"
                fail(f"{where}: {section.lower()} statement {words[1] if len(words) > 1 else ''} unparsed ({detail})")
            continue
        key = words[0]
        if key in SECTIONS:
            section = key
        elif key == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"]:
                fail(f"{where}: units unparsed")
            design.units = integer(words[3], where)
            if tech.units and design.units != tech.units:
                fail(f"{where}: DEF units {design.units} differ from LEF units {tech.units}")
        elif key == "DIEAREA":
            xs, ys = [], []
            index = 1
            while index < len(words):
                x, y, _, index = point(words, index, where)
                xs.append(x)
                ys.append(y)
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "TRACKS":
            if len(words) < 9 or words[1] not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP":
                fail(f"{where}: tracks unparsed")
            start, count, step = (integer(words[index], where) for index in (2, 4, 6))
            position = words.index("LAYER") if "LAYER" in words else None
            if position is None:
                fail(f"{where}: tracks without a layer")
            for layer in words[position + 1:]:
                design.tracks.setdefault((layer, words[1]), []).append((start, count, step))
        elif key == "GCELLGRID":
            if len(words) != 7 or words[1] not in ("X", "Y"):
                fail(f"{where}: gcell grid unparsed")
            design.gcell_grid.setdefault(words[1], []).append(
                tuple(integer(words[index], where) for index in (2, 4, 6)))
        elif key == "END" and words[1:] == ["DESIGN"]:
            break
        elif key in TOP_STATEMENTS:
            continue
        else:
            fail(f"{where}: statement {key} unparsed")
    else:
        fail(f"{path}: no END DESIGN")
    if design.die is None or design.units is None:
        fail(f"{path}: no DIEAREA or UNITS")
    return design


# ------------------------------------------------------------------------------
# Track index
# ------------------------------------------------------------------------------

class TrackIndex:
    """Blocked stretches of every preferred-direction track of the signal layers"""

    def __init__(self, tech, design, store, layers, kinds):
        self.layers = {}
        keys = []
        ends = []
        base = 0
        for layer in layers:
            entry = tech.layers[layer]
            horizontal = entry["direction"] == "HORIZONTAL"
            tracks = track_coordinates(design, layer, "Y" if horizontal else "X")
            width = entry["width"]
            shapes = store.arrays(layer, kinds)
            if horizontal:
                across0, across1, along0, along1 = shapes[:, 1], shapes[:, 3], shapes[:, 0], shapes[:, 2]
            else:
                across0, across1, along0, along1 = shapes[:, 0], shapes[:, 2], shapes[:, 1], shapes[:, 3]
            spacing = shapes[:, 4]
            if len(shapes) and (along0.min() <= -KEY_OFFSET or along1.max() >= KEY_SCALE - KEY_OFFSET):
                fail(f"shapes on {layer} lie too far outside the die")

            # A track is blocked when its wire edge comes closer than the spacing,
            # so both limits are open and are compared at twice the scale.
            doubled = 2 * tracks
            low = np.searchsorted(doubled, 2 * (across0 - spacing) - width, "right")
            high = np.searchsorted(doubled, 2 * (across1 + spacing) + width, "left")
            count = np.maximum(high - low, 0)
            total = int(count.sum())
            owner = np.repeat(np.arange(len(count)), count)
            first = np.repeat(np.cumsum(count) - count, count)
            track = low[owner] + (np.arange(total) - first)
            track_id = base + track
            keys.append(track_id * KEY_SCALE + along0[owner] + KEY_OFFSET)
            ends.append(track_id * KEY_SCALE + along1[owner] + KEY_OFFSET)
            self.layers[layer] = {"tracks": tracks, "base": base, "horizontal": horizontal}
            base += len(tracks)
        key = np.concatenate(keys) if keys else np.zeros(0, dtype=np.int64)
        end = np.concatenate(ends) if ends else np.zeros(0, dtype=np.int64)
        order = np.argsort(key, kind="stable")
        self.key = key[order]
        self.reach = np.maximum.accumulate(end[order]) if len(end) else end

    def count(self, layer, boxes):
        """Tracks and free tracks of one layer across each box (x0 y0 x1 y1)"""
        entry = self.layers[layer]
        tracks = entry["tracks"]
        boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
        if entry["horizontal"]:
            across0, across1, along0, along1 = boxes[:, 1], boxes[:, 3], boxes[:, 0], boxes[:, 2]
        else:
            across0, across1, along0, along1 = boxes[:, 0], boxes[:, 2], boxes[:, 1], boxes[:, 3]
        first = np.searchsorted(tracks, across0, "left")
        last = np.searchsorted(tracks, across1, "left")
        number = np.maximum(last - first, 0)
        total = int(number.sum())
        owner = np.repeat(np.arange(len(boxes)), number)
        start = np.repeat(np.cumsum(number) - number, number)
        track_id = entry["base"] + first[owner] + (np.arange(total) - start)
        position = np.searchsorted(self.key, track_id * KEY_SCALE + along1[owner] + KEY_OFFSET, "left") - 1
        valid = position >= 0
        if len(self.reach):
            reach = np.where(valid, self.reach[np.maximum(position, 0)], 0)
        else:
            reach = np.zeros(total, dtype=np.int64)
        blocked = valid & (reach > track_id * KEY_SCALE + along0[owner] + KEY_OFFSET)
        free = number - np.bincount(owner, weights=blocked, minlength=len(boxes)).astype(np.int64)
        return number, free


def track_coordinates(design, layer, axis):
    patterns = design.tracks.get((layer, axis))
    if not patterns:
        fail(f"DEF has no TRACKS {axis} for {layer}")
    coordinates = np.concatenate([start + step * np.arange(count) for start, count, step in set(patterns)])
    return np.unique(coordinates).astype(np.int64)


# ------------------------------------------------------------------------------
# Markers and groups
# ------------------------------------------------------------------------------

def read_markers(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != MARKER_HEADER:
        fail(f"{path}:1: header is not '{MARKER_HEADER}'")
    markers = []
    for number, line in enumerate(lines[1:], start=2):
        match = MARKER_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        values = [int(value) for value in match.groups()[1:]]
        if values[2] <= values[0] or values[3] <= values[1]:
            fail(f"{path}:{number}: empty box")
        markers.append((match.group(1), *values))
    return markers


def read_groups(path, size, die, units):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != GROUP_HEADER.split("\t"):
        fail(f"{path}:1: header is not '{GROUP_HEADER}'")
    groups = []
    names = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0]:
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            x, y = float(fields[1]), float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        if fields[0] in names:
            fail(f"{path}:{number}: group {fields[0]} given twice")
        names.add(fields[0])
        centre_x, centre_y = round(x * units), round(y * units)
        if not (die[0] <= centre_x <= die[2] and die[1] <= centre_y <= die[3]):
            fail(f"{path}:{number}: group {fields[0]} lies outside the die")
        half = round(size * units) // 2
        box = (max(centre_x - half, die[0]), max(centre_y - half, die[1]),
               min(centre_x + half, die[2]), min(centre_y + half, die[3]))
        groups.append((fields[0], x, y, box))
    if not groups:
        fail(f"{path}: no groups")
    return groups


def overlap(box, outline):
    width = min(box[2], outline[2]) - max(box[0], outline[0])
    height = min(box[3], outline[3]) - max(box[1], outline[1])
    return width * height if width > 0 and height > 0 else 0


def gcell_edges(design):
    """Gcell boundaries along x and y, the last gcell running to the die edge"""
    if "X" not in design.gcell_grid or "Y" not in design.gcell_grid:
        return None
    edges = []
    for axis, low, high in (("X", design.die[0], design.die[2]), ("Y", design.die[1], design.die[3])):
        lines = {start + step * index for start, count, step in design.gcell_grid[axis] for index in range(count)}
        edges.append(np.array([low] + sorted(value for value in lines if low < value < high) + [high], dtype=np.int64))
    return edges


def gcells_in(edges, box):
    """Gcells that a box overlaps"""
    xs, ys = edges
    columns = range(np.searchsorted(xs, box[0], "right") - 1, np.searchsorted(xs, box[2], "left"))
    rows = range(np.searchsorted(ys, box[1], "right") - 1, np.searchsorted(ys, box[3], "left"))
    return [(xs[i], ys[j], xs[i + 1], ys[j + 1]) for j in rows for i in columns]


def read_held(path, tech, die, units):
    """Held spare tracks, each as a box one unit wide along its track"""
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != HELD_HEADER:
        fail(f"{path}:1: header is not '{HELD_HEADER}'")
    held = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 8 or fields[1] not in SIGNAL_LAYERS or fields[2] not in HOLDS:
            fail(f"{path}:{number}: unparsed line: {line}")
        group, layer, hold = fields[:3]
        if fields[3] == "-":
            held.append((group, layer, hold, None, None, 0))
            continue
        try:
            track, low, high, shift = (round(float(value) * units) for value in fields[3:7])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        if tech.layers[layer]["direction"] == "HORIZONTAL":
            box = (max(low, die[0]), track, min(high, die[2]), track + 1)
        else:
            box = (track, max(low, die[1]), track + 1, min(high, die[3]))
        if box[2] <= box[0] or box[3] <= box[1]:
            fail(f"{path}:{number}: held track of {group} lies outside the die")
        held.append((group, layer, hold, box, "\t".join(fields[3:6]), shift))
    return held


def read_setting(path, name):
    """One value or braced list of a Tcl settings file"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^\s*set\s+{name}\s+(\S+|\{{[^}}]*\}})\s*$", text, re.M)
    if not match:
        fail(f"{path} sets no {name}")
    return match.group(1).strip("{}")


def count_boxes(fixed, every, layers, boxes):
    boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
    counts = {}
    for layer in layers:
        tracks, unblocked = fixed.count(layer, boxes)
        _, free = every.count(layer, boxes)
        counts[layer] = (tracks, unblocked, free)
    return counts


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Free routing tracks per layer from a routed DEF")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, repeated")
    parser.add_argument("--markers", required=True, help="overflow markers TSV")
    parser.add_argument("--groups", required=True, help="spare groups TSV (group x_um y_um)")
    parser.add_argument("--box-um", type=float, default=10.0, help="side of the box around a group")
    parser.add_argument("--gcell-out", required=True)
    parser.add_argument("--group-out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--held", help="held spare tracks TSV (from spare_tracks.py)")
    parser.add_argument("--held-out", help="state of every held track, TSV")
    parser.add_argument("--settings", help="flow settings, for the free tracks of the wide groups")
    args = parser.parse_args()
    began = time.time()

    tech = Tech()
    read_lef(args.tech_lef, tech)
    for path in args.lef:
        read_lef(path, tech)
    for layer in SIGNAL_LAYERS:
        if layer not in tech.layers or tech.layers[layer]["type"] != "ROUTING":
            fail(f"{args.tech_lef}: no routing layer {layer}")
    if args.box_um <= 0:
        fail("--box-um must be positive")
    if args.held and not (args.settings and args.held_out):
        fail("--held needs --settings and --held-out")
    wide_count = int(read_setting(args.settings, "spare_wide_tracks")) if args.held else 0
    wide_layers = read_setting(args.settings, "spare_wide_layers").split() if args.held else []
    for layer in wide_layers:
        if layer not in SIGNAL_LAYERS:
            fail(f"{args.settings}: wide layer {layer} is not a signal layer")

    store = Store(tech, SIGNAL_LAYERS)
    design = read_def(args.design, tech, store)
    markers = read_markers(args.markers)
    groups = read_groups(args.groups, args.box_um, design.die, design.units)
    held = read_held(args.held, tech, design.die, design.units) if args.held else []
    parsed = time.time()

    fixed = TrackIndex(tech, design, store, SIGNAL_LAYERS, (FIXED,))
    every = TrackIndex(tech, design, store, SIGNAL_LAYERS, (FIXED, ROUTED))
    direction = {layer: DIRECTIONS[tech.layers[layer]["direction"]] for layer in SIGNAL_LAYERS}
    own_layers = {heading: [layer for layer in SIGNAL_LAYERS if direction[layer] == heading]
                  for heading in ("Horizontal", "Vertical")}

    # Marked gcells and group boxes
    marker_counts = count_boxes(fixed, every, SIGNAL_LAYERS, [marker[1:5] for marker in markers])
    group_counts = count_boxes(fixed, every, SIGNAL_LAYERS, [group[3] for group in groups])

    # Gcells around the groups and the whole grid
    edges = gcell_edges(design)
    group_gcells = None
    grid = None
    if edges is not None:
        owners, cells = [], []
        for row, group in enumerate(groups):
            inside = gcells_in(edges, group[3])
            owners += [row] * len(inside)
            cells += inside
        owners = np.array(owners, dtype=np.int64)
        number = np.bincount(owners, minlength=len(groups))
        counts = count_boxes(fixed, every, SIGNAL_LAYERS, cells)
        group_gcells = {layer: np.bincount(owners, weights=counts[layer][2], minlength=len(groups)) / number
                        for layer in SIGNAL_LAYERS}
        group_gcells["gcells"] = number

        xs, ys = edges
        every_cell = np.array([(xs[i], ys[j], xs[i + 1], ys[j + 1])
                               for j in range(len(ys) - 1) for i in range(len(xs) - 1)], dtype=np.int64)
        counts = count_boxes(fixed, every, SIGNAL_LAYERS, every_cell)
        grid = {layer: (int(tracks.sum()), int(unblocked.sum()), int(free.sum()), int((free == 0).sum()))
                for layer, (tracks, unblocked, free) in counts.items()}

    # Held spare tracks, each free, taken by wires, or blocked by a macro or by
    # a cell or power shape
    held_state = []
    for layer in SIGNAL_LAYERS:
        rows = [row for row in held if row[1] == layer and row[3] is not None]
        held_state += [(row, "none held") for row in held if row[1] == layer and row[3] is None]
        if not rows:
            continue
        _, held_clear = fixed.count(layer, [row[3] for row in rows])
        _, held_free = every.count(layer, [row[3] for row in rows])
        for row, is_clear, is_free in zip(rows, held_clear, held_free):
            if is_free:
                state = "free"
            elif is_clear:
                state = "wires"
            elif any(overlap(row[3], outline) for _, _, outline in design.macros):
                state = "macro"
            else:
                state = "cell or power"
            held_state.append((row, state))
    held_layers = [layer for layer in SIGNAL_LAYERS if any(row[1] == layer for row in held)]
    wide = list(dict.fromkeys(row[0] for row in held if row[2] == "wide"))
    group_row = {group[0]: row for row, group in enumerate(groups)}
    for name in wide:
        if name not in group_row:
            fail(f"wide group {name} of {args.held} is not in {args.groups}")
    counted = time.time()

    # Tables
    try:
        with open(args.gcell_out, "w") as out:
            out.write("direction\tx0\ty0\tx1\ty1\tcapacity\tusage\tcongestion\t"
                      "layer\tlayer_direction\ttracks\tunblocked\tfree\n")
            for row, marker in enumerate(markers):
                for layer in SIGNAL_LAYERS:
                    tracks, unblocked, free = (int(values[row]) for values in marker_counts[layer])
                    out.write("\t".join(str(value) for value in marker) +
                              f"\t{layer}\t{direction[layer]}\t{tracks}\t{unblocked}\t{free}\n")

        with open(args.group_out, "w") as out:
            out.write("group\tx_um\ty_um\tx0\ty0\tx1\ty1\tlayer\tlayer_direction\ttracks\tunblocked\tfree\t"
                      "gcells\tgcell_free\n")
            for row, (name, x, y, box) in enumerate(groups):
                for layer in SIGNAL_LAYERS:
                    tracks, unblocked, free = (int(values[row]) for values in group_counts[layer])
                    around = (f"{group_gcells['gcells'][row]}\t{group_gcells[layer][row]:.2f}"
                              if group_gcells else "-\t-")
                    out.write(f"{name}\t{x:g}\t{y:g}\t" + "\t".join(str(value) for value in box) +
                              f"\t{layer}\t{direction[layer]}\t{tracks}\t{unblocked}\t{free}\t{around}\n")
        if args.held:
            with open(args.held_out, "w") as out:
                out.write("group\tlayer\thold\ttrack_um\tfrom_um\tto_um\tstate\n")
                for (group, layer, hold, _, span, _), state in held_state:
                    out.write(f"{group}\t{layer}\t{hold}\t{span or NO_SPAN}\t{state}\n")
    except OSError as error:
        fail(f"cannot write {error.filename}: {error.strerror}")

    # Summary
    lines = []
    problems = []
    counts = design.counts
    lines.append(f"Free tracks of {args.design}")
    lines.append(f"  {counts['wired nets']:,} of {counts['nets']:,} nets routed, {counts['special nets']} special nets, "
                 f"{counts['components']:,} components, {len(design.macros)} macros, "
                 f"{counts['pins']} pins, {counts['blockages']} routing blockages")
    if counts["fills"]:
        lines.append(f"  {counts['fills']} fill statements on routing layers")
    if counts["unplaced pins"]:
        lines.append(f"  {counts['unplaced pins']} pin ports are unplaced and have no shapes")
    lines.append("  Tracks run in the preferred direction. Unblocked tracks are clear of power, macro, pin,")
    lines.append("  cell and blockage shapes, free tracks are also clear of the routed wires, in both")
    lines.append("  cases within the spacing rule of a default-width wire across the whole box.")
    lines.append("")

    lines.append(f"Marked gcells ({len(markers)} markers from {args.markers})")
    lines.append(f"  {'layer':<7}{'direction':<12}{'markers':>8}{'no free':>9}{'tracks':>9}{'unblocked':>11}{'free':>8}")
    for layer in SIGNAL_LAYERS:
        chosen = np.array([marker[0] == direction[layer] for marker in markers], dtype=bool)
        tracks, unblocked, free = (values[chosen] for values in marker_counts[layer])
        lines.append(f"  {layer:<7}{direction[layer]:<12}{int(chosen.sum()):>8}{int((free == 0).sum()):>9}"
                     f"{int(tracks.sum()):>9}{int(unblocked.sum()):>11}{int(free.sum()):>8}")
    for heading, own in own_layers.items():
        chosen = np.array([marker[0] == heading for marker in markers], dtype=bool)
        none = np.ones(int(chosen.sum()), dtype=bool)
        for layer in own:
            none &= marker_counts[layer][2][chosen] == 0
        lines.append(f"  {heading} markers with no free track on any of {', '.join(own)}: "
                     f"{int(none.sum())} of {int(chosen.sum())}")
    lines.append("")

    width = max([len("group")] + [len(group[0]) for group in groups]) + 2
    lines.append(f"Spare groups ({len(groups)} from {args.groups}, box {args.box_um:g} x {args.box_um:g} um)")
    lines.append("  Free tracks across the whole box")
    lines.append(f"  {'group':<{width}}{'x_um':>8}{'y_um':>8}" + "".join(f"{layer:>6}" for layer in SIGNAL_LAYERS) +
                 f"{'horizontal':>12}{'vertical':>10}{'macro %':>9}")
    worst = None
    spanless = {heading: 0 for heading in own_layers}
    for row, (name, x, y, box) in enumerate(groups):
        free = {layer: int(group_counts[layer][2][row]) for layer in SIGNAL_LAYERS}
        sums = {heading: sum(free[layer] for layer in own) for heading, own in own_layers.items()}
        area = (box[2] - box[0]) * (box[3] - box[1])
        covered = sum(overlap(box, outline) for _, _, outline in design.macros)
        lines.append(f"  {name:<{width}}{x:>8g}{y:>8g}" + "".join(f"{free[layer]:>6}" for layer in SIGNAL_LAYERS) +
                     f"{sums['Horizontal']:>12}{sums['Vertical']:>10}{100.0 * covered / area:>9.0f}")
        # A track free across the whole box is a strict measure, so a group
        # fails only where no gcell of its box keeps a free track.
        reasons = []
        for heading, own in own_layers.items():
            if sums[heading] == 0:
                spanless[heading] += 1
            if group_gcells and sum(group_gcells[layer][row] for layer in own) == 0:
                reasons.append(f"has no free {heading.lower()} track in any gcell of its box on {', '.join(own)}")

        # Cells of a group reach their pins through the pin-access layers, which
        # macro obstructions cover, so a group needs an unblocked track on one.
        if all(int(group_counts[layer][1][row]) == 0 for layer in PIN_ACCESS_LAYERS):
            reasons.append(f"has no unblocked track on {' or '.join(PIN_ACCESS_LAYERS)}, so its cells cannot be reached")
        problems += [f"group {name} at ({x:g}, {y:g}) um {reason}" for reason in reasons]

        around = 0.0
        if group_gcells:
            around = min(sum(group_gcells[layer][row] for layer in own) for own in own_layers.values())
        score = (-len(reasons), sorted(sums.values()), around)
        if worst is None or score < worst[0]:
            worst = (score, name, sums, reasons)
    lines.append(f"  Groups with no free track across the whole box: {spanless['Horizontal']} horizontal, "
                 f"{spanless['Vertical']} vertical")
    if group_gcells:
        lines.append("  Mean free tracks a gcell, over the gcells that the box overlaps")
        lines.append(f"  {'group':<{width}}{'gcells':>8}" + "".join(f"{layer:>6}" for layer in SIGNAL_LAYERS) +
                     f"{'horizontal':>12}{'vertical':>10}")
        for row, (name, _, _, _) in enumerate(groups):
            mean = {layer: group_gcells[layer][row] for layer in SIGNAL_LAYERS}
            sums = {heading: sum(mean[layer] for layer in own) for heading, own in own_layers.items()}
            lines.append(f"  {name:<{width}}{int(group_gcells['gcells'][row]):>8}" +
                         "".join(f"{mean[layer]:>6.1f}" for layer in SIGNAL_LAYERS) +
                         f"{sums['Horizontal']:>12.1f}{sums['Vertical']:>10.1f}")
    lines.append(f"  Worst group: {worst[1]}, with {worst[2]['Horizontal']} horizontal and "
                 f"{worst[2]['Vertical']} vertical free tracks across its box"
                 + (f", failing {len(worst[3])} rule{'s' if len(worst[3]) > 1 else ''}" if worst[3] else ""))
    lines.append("")

    if held:
        names = list(dict.fromkeys(row[0] for row in held))
        width = max(len("group"), *(len(name) for name in names)) + 2
        states = {}
        for (group, layer, _, _, _, _), state in held_state:
            states.setdefault((group, layer), []).append(state)

        def summary(group, layer):
            found = states.get((group, layer))
            if not found:
                return "-"
            if len(found) == 1:
                return found[0]
            kinds = {state: found.count(state) for state in dict.fromkeys(found)}
            return ", ".join(f"{count} {state}" for state, count in kinds.items())

        lines.append(f"Held spare tracks ({len(held_state)} rows for {len(names)} groups from {args.held})")
        lines.append("  Free across the held span, or what blocks it, with the count where a group holds several")
        lines.append((f"  {'group':<{width}}{'hold':<8}" + "".join(f"{layer:<20}" for layer in held_layers)).rstrip())
        for name in names:
            hold = "wide" if name in wide else "single"
            lines.append((f"  {name:<{width}}{hold:<8}" +
                          "".join(f"{summary(name, layer):<20}" for layer in held_layers)).rstrip())
        totals = []
        for layer in held_layers:
            tracks = [state for (_, row_layer, _, box, _, _), state in held_state if row_layer == layer and box]
            totals.append(f"{layer} {tracks.count('free')} of {len(tracks)}")
        every_free = sum(all(state in ("free", "none held") for key, found in states.items() if key[0] == name
                             for state in found) for name in names)
        lines.append("  Held tracks free: " + ", ".join(totals) +
                     f"; groups with every held track free {every_free} of {len(names)}")
        for (group, layer, _, box, span, _), state in held_state:
            if box is None or state == "free":
                continue
            track, low, high = span.split("\t")
            problems.append(f"held {layer} track of {group} at {track} um, from {low} to {high} um, "
                            f"is not free ({state})")

        # A wide group needs its free tracks across the whole box on every wide
        # layer. Where its held spans slid clear of a macro, the box slides with them.
        if wide:
            lines.append(f"  Wide groups, free tracks across the box (at least {wide_count} on "
                         f"{', '.join(wide_layers)}), and the box's slide along the track")
            lines.append(f"  {'group':<{width}}" + "".join(f"{layer:>6}" for layer in wide_layers) +
                         "".join(f"{'slide ' + layer:>11}" for layer in wide_layers))
            for name in wide:
                box = groups[group_row[name]][3]
                free, slides = {}, {}
                for layer in wide_layers:
                    shifts = {row[5] for row in held if row[0] == name and row[1] == layer and row[3]}
                    if len(shifts) > 1:
                        fail(f"{args.held}: the {layer} tracks of wide group {name} slide by different shifts")
                    shift = shifts.pop() if shifts else 0
                    if direction[layer] == "Horizontal":
                        slid = (box[0] + shift, box[1], box[2] + shift, box[3])
                    else:
                        slid = (box[0], box[1] + shift, box[2], box[3] + shift)
                    free[layer] = int(every.count(layer, [slid])[1][0])
                    slides[layer] = shift / design.units
                lines.append(f"  {name:<{width}}" + "".join(f"{free[layer]:>6}" for layer in wide_layers) +
                             "".join(f"{slides[layer]:>11.3f}" for layer in wide_layers))
                problems += [f"wide group {name} has {free[layer]} free {layer} tracks across its box, "
                             f"fewer than {wide_count}" for layer in wide_layers if free[layer] < wide_count]
        lines.append("")

    if grid:
        lines.append(f"Whole gcell grid ({len(edges[0]) - 1} x {len(edges[1]) - 1} gcells from GCELLGRID)")
        lines.append(f"  {'layer':<7}{'direction':<12}{'tracks':>10}{'unblocked':>11}{'free':>10}{'no free':>9}")
        for layer in SIGNAL_LAYERS:
            tracks, unblocked, free, none = grid[layer]
            lines.append(f"  {layer:<7}{direction[layer]:<12}{tracks:>10}{unblocked:>11}{free:>10}{none:>9}")
    else:
        lines.append("Whole gcell grid: the DEF has no GCELLGRID, so there are no grid totals")
        lines.append("and no gcell means for the groups")
    lines.append("")
    lines.append(f"Run time: {parsed - began:.0f} s reading, {counted - parsed:.0f} s counting")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    lines.append("Result: " + ("FAIL" if problems else "PASS"))
    text = "\n".join(lines) + "\n"
    try:
        with open(args.summary, "w") as out:
            out.write(text)
    except OSError as error:
        fail(f"cannot write {args.summary}: {error.strerror}")
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"free_tracks: {error}")
