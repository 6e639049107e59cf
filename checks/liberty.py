# ==============================================================================
# liberty.py
# Liberty reader for the hand-off checks
# ==============================================================================

import gzip
import re
from dataclasses import dataclass, field

from layout_files import fail

# Some kits end an attribute at the line instead of a semicolon.
TOKEN = re.compile(r'\s*(?:(\{)|(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(;)?|'
                   r'([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n)))', re.S)


@dataclass
class Group:
    kind: str
    name: str
    attributes: dict = field(default_factory=dict)
    complex: dict = field(default_factory=dict)
    children: list = field(default_factory=list)

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]

    def number(self, name, default=None):
        value = self.attributes.get(name)
        return default if value is None else float(value.strip('"'))


@dataclass
class Table:
    index_1: list
    index_2: list
    values: list

    def lookup(self, x, y=None):
        """Bilinear lookup, with the error bound of the interval it falls in"""
        if not self.index_2:
            return interpolate(self.index_1, self.values[0], x)
        rows = [interpolate(self.index_2, row, y) for row in self.values]
        value = interpolate(self.index_1, [row[0] for row in rows], x)
        return value


def interpolate(index, values, x):
    """Linear interpolation on one axis, extrapolated at the ends"""
    if len(index) == 1:
        return values[0]
    i = max(0, min(len(index) - 2, next((k for k in range(len(index) - 1) if x <= index[k + 1]), len(index) - 2)))
    x0, x1 = index[i], index[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def curvature_bound(index, values, x):
    """Largest error of linear interpolation in the interval that holds x,
    from the second difference of the three nearest points"""
    if len(index) < 3:
        return 0.0
    i = max(0, min(len(index) - 2, next((k for k in range(len(index) - 1) if x <= index[k + 1]), len(index) - 2)))
    j = min(i, len(index) - 3)
    x0, x1, x2 = index[j:j + 3]
    y0, y1, y2 = values[j:j + 3]
    second = ((y2 - y1) / (x2 - x1) - (y1 - y0) / (x1 - x0)) / ((x2 - x0) / 2)
    width = index[i + 1] - index[i]
    return abs(second) * width * width / 8


def slope(index, values, x):
    i = max(0, min(len(index) - 2, next((k for k in range(len(index) - 1) if x <= index[k + 1]), len(index) - 2)))
    return (values[i + 1] - values[i]) / (index[i + 1] - index[i])


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def read_liberty(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")

    root = None
    stack = []
    position = 0
    pending = None
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            fail(f"{path}: unparsed text near: {text[position:position + 60]!r}")
        position = match.end()
        opening, closing, complex_name, complex_args, complex_end, name, value = match.groups()
        if opening:
            if pending is None:
                fail(f"{path}: group without a name")
            group = Group(pending[0], pending[1].strip().strip('"'))
            if stack:
                stack[-1].children.append(group)
            else:
                root = group
            stack.append(group)
            pending = None
        elif closing:
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        elif complex_name:
            if complex_end:
                stack[-1].complex.setdefault(complex_name, []).append(complex_args)
            else:
                pending = (complex_name, complex_args)
        else:
            stack[-1].attributes[name] = value
    if root is None or stack:
        fail(f"{path}: no complete library group")
    return root


def table(group, templates):
    """Table of a timing group's table group, with its template's indexes"""
    template = templates.get(group.name, {})
    index_1 = numbers(group.complex["index_1"][0]) if "index_1" in group.complex else template.get("index_1", [])
    index_2 = numbers(group.complex["index_2"][0]) if "index_2" in group.complex else template.get("index_2", [])
    if "values" not in group.complex:
        fail(f"table {group.kind} has no values")
    flat = numbers(" ".join(group.complex["values"]))
    if group.name == "scalar":
        return Table([0.0], [], [flat])
    if not index_2:
        if len(flat) != len(index_1):
            fail(f"table {group.kind} has {len(flat)} values for an index of {len(index_1)}")
        return Table(index_1, [], [flat])
    width = len(index_2)
    rows = [flat[k:k + width] for k in range(0, len(flat), width)]
    if len(rows) != len(index_1) or any(len(row) != width for row in rows):
        fail(f"table {group.kind} has {len(flat)} values for indexes of {len(index_1)} and {len(index_2)}")
    return Table(index_1, index_2, rows)


def templates(library):
    found = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for group in library.groups(kind):
            found[group.name] = {key: numbers(value[0]) for key, value in group.complex.items()
                                 if key.startswith("index_")}
            found[group.name]["variables"] = [group.attributes.get(f"variable_{k}") for k in (1, 2)]
    return found


def pins(cell):
    """Every pin of a cell, bus members included"""
    found = list(cell.groups("pin"))
    for bus in cell.groups("bus"):
        found += bus.groups("pin")
    return found
