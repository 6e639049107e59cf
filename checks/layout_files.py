# ==============================================================================
# layout_files.py
# Readers of DEF, LEF and netlists for the own checks
# ==============================================================================

import os
import re
import sys
from dataclasses import dataclass, field


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    placed: bool = False


@dataclass
class Layout:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    wire_layers: set = field(default_factory=set)


def statements(text, section):
    """Statements of a DEF section, each one string without the closing ';'."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF at {path}")
    text = open(path).read()
    layout = Layout()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    layout.units = int(units.group(1))
    scale = layout.units
    layout.die = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+)", text, re.M):
        layout.rows.append((row.group(1), int(row.group(2)) / scale, int(row.group(3)) / scale))

    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        component = Component(words[1], words[2])
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            component.status = place.group(1)
            component.x = int(place.group(2)) / scale
            component.y = int(place.group(3)) / scale
            component.orient = place.group(4)
        layout.components[component.name] = component

    for statement in statements(text, "PINS"):
        words = statement.split()
        net = re.search(r"\+ NET (\S+)", statement)
        pin = Pin(words[1], net.group(1) if net else "")
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pin.direction = direction.group(1) if direction else ""
        pin.layer = layer.group(1) if layer else ""
        if place:
            pin.placed = True
            pin.x = int(place.group(2)) / scale
            pin.y = int(place.group(3)) / scale
        layout.pins[pin.name] = pin

    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+", 1)[0]
        layout.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
            layout.wire_layers.add(layer)
    return layout


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            kind = re.search(r"CLASS (\w+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def platform_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set, so the kit's LEF cannot be read")
    lef = os.path.join(home, "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    names += ["fakeram7_64x256.lef", "fakeram_256x128.lef", "fakeram7_128x64.lef"]
    return [os.path.join(lef, name) for name in names]


def netlist_cells(path):
    """Master name of every cell instance in a flat gate netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"no netlist at {path}")
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\S+\s*\(", open(path).read(), re.M)
    if not cells:
        raise CheckError(f"{path} holds no ASAP7 cell")
    return cells


def netlist_pins(path):
    """Master and pin nets of every instance in a flat gate netlist, escapes removed"""
    if not os.path.isfile(path):
        raise CheckError(f"no netlist at {path}")
    text = open(path).read()
    name = r"(?:\\\S+\s|\w+)"
    instances = {}
    for match in re.finditer(rf"^\s*(\w+)\s+({name})\s*\((.*?)\);", text, re.M | re.S):
        master, instance, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({name}(?:\[\d+\])?)?\s*\)", body):
            if net:
                pins[pin] = net.strip().lstrip("\\")
        instances[instance.strip().lstrip("\\")] = (master, pins)
    if not instances:
        raise CheckError(f"{path} holds no cell instance")
    return instances


SPARE_VIEW_COLUMNS = ["group", "unit", "group_x_um", "group_y_um", "instance", "role", "cell", "threshold",
                      "x_um", "y_um", "orient", "drives"]


def read_spare_view(path):
    """Rows of the hand-off spare table, with the DEF escapes taken out of the names"""
    if not os.path.isfile(path):
        raise CheckError(f"no spare view at {path}")
    lines = [line for line in open(path).read().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != SPARE_VIEW_COLUMNS:
        raise CheckError(f"{path}: unexpected header")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(SPARE_VIEW_COLUMNS):
            raise CheckError(f"{path}: unparsed line: {line}")
        row = dict(zip(SPARE_VIEW_COLUMNS, fields))
        row["instance"] = row["instance"].replace("\\", "")
        rows.append(row)
    if not rows:
        raise CheckError(f"{path} lists no spare cell")
    return rows
