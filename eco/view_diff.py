#!/usr/bin/env python3
# ==============================================================================
# view_diff.py
# Abstract and port timing of two hand-off views
# ==============================================================================

import argparse
import bisect
import re
import sys
from collections import Counter

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------


def read_lef(path):
    """Outline, pins and obstructions of the first macro of a LEF"""
    outline = {}
    pins = {}
    obstructions = []
    pin = None
    shapes = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("SIZE", "ORIGIN", "FOREIGN", "CLASS") and pin is None and shapes is None:
                outline[keyword] = " ".join(words[1:])
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"shapes": []}
                shapes = pins[pin]["shapes"]
            elif keyword in ("DIRECTION", "USE") and pin is not None:
                pins[pin][keyword] = words[1]
            elif keyword == "OBS":
                shapes = obstructions
            elif keyword == "LAYER" and shapes is not None:
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and shapes is not None:
                shapes.append((layer, keyword, tuple(round(float(word), 4) for word in words[1:])))
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin, shapes = None, None
            elif keyword == "END" and len(words) == 1 and shapes is obstructions:
                shapes = None
    if "SIZE" not in outline:
        raise SystemExit("view diff: FAIL, no macro outline in %s" % path)
    return outline, pins, obstructions


def without_comments(path):
    with open(path) as handle:
        return [line for line in handle if not line.lstrip().startswith("#")]


def compare_lef(before_path, after_path):
    """Pass when outline and pins agree, reporting whatever differs"""
    if without_comments(before_path) == without_comments(after_path):
        print("lef: identical apart from comments (%s, %s)" % (before_path, after_path))
        return True
    before_outline, before_pins, before_obstructions = read_lef(before_path)
    after_outline, after_pins, after_obstructions = read_lef(after_path)
    outline_changes = [keyword for keyword in sorted(set(before_outline) | set(after_outline))
                       if before_outline.get(keyword) != after_outline.get(keyword)]
    for keyword in outline_changes:
        print("FAIL: lef %s %s against %s" % (keyword, before_outline.get(keyword), after_outline.get(keyword)))
    lone = sorted(set(before_pins) ^ set(after_pins))
    for name in lone[:10]:
        print("FAIL: lef pin %s is only in %s" % (name, before_path if name in before_pins else after_path))
    changed = [name for name in sorted(set(before_pins) & set(after_pins))
               if before_pins[name].get("DIRECTION") != after_pins[name].get("DIRECTION")
               or before_pins[name].get("USE") != after_pins[name].get("USE")
               or sorted(before_pins[name]["shapes"]) != sorted(after_pins[name]["shapes"])]
    for name in changed[:10]:
        print("FAIL: lef pin %s differs in direction, use or shapes" % name)
    obstructions = "equal" if Counter(before_obstructions) == Counter(after_obstructions) else "differ"
    print("lef: outline %s, %d pins, %d differ, %d in one view alone, obstructions %s"
          % ("differs" if outline_changes else "equal", len(after_pins), len(changed), len(lone), obstructions))
    return not (outline_changes or lone or changed)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*([^;]*);|(\}))", re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit("view diff: FAIL, %s not read near: %s" % (path, text[position:position + 60]))
        position = match.end()
        name, args, opener, simple, value, closer = match.groups()
        if closer:
            stack.pop()
        elif simple:
            stack[-1].attributes[simple] = value.strip().strip('"')
        elif opener == "{":
            group = Group(name, args.strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        else:
            stack[-1].attributes.setdefault(name, []).append(args)
    return root


def numbers(text):
    return [float(item) for item in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def port_arcs(path):
    """Every timing table of the cell's pins, with its indices, and each pin's capacitance"""
    root = read_liberty(path)
    library = root.children[0]
    templates = {}
    cell = None
    for group in library.children:
        if group.kind == "lu_table_template":
            templates[group.args] = tuple(tuple(numbers(group.attributes.get(index, [""])[0]))
                                          for index in ("index_1", "index_2"))
        elif group.kind == "cell" and cell is None:
            cell = group
    if cell is None:
        raise SystemExit("view diff: FAIL, no cell in %s" % path)

    pins = [group for group in cell.children if group.kind == "pin"]
    for bus in (group for group in cell.children if group.kind == "bus"):
        pins.extend(group for group in bus.children if group.kind == "pin")

    arcs = {}
    capacitance = {}
    for pin in pins:
        capacitance[pin.args] = float(pin.attributes.get("capacitance", "nan"))
        seen = Counter()
        for timing in (group for group in pin.children if group.kind == "timing"):
            arc = (pin.args, timing.attributes.get("related_pin", "-"), timing.attributes.get("timing_type", "-"),
                   timing.attributes.get("sdf_cond", "-"))
            seen[arc] += 1
            for table in timing.children:
                if "values" not in table.attributes:
                    continue
                if "index_1" in table.attributes:
                    indices = tuple(tuple(numbers(table.attributes[index][0])) if index in table.attributes else ()
                                    for index in ("index_1", "index_2"))
                else:
                    indices = templates.get(table.args, ((), ()))
                values = numbers(" ".join(table.attributes["values"]))
                arcs[arc + (seen[arc], table.kind)] = (indices, values)
    return arcs, capacitance


def segment(axis, value):
    """Neighbouring index points around a value, and its fraction between them"""
    if len(axis) < 2:
        return 0, 0, 0.0
    low = max(0, min(len(axis) - 2, bisect.bisect_right(axis, value) - 1))
    return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(indices, values, first, second):
    """Table value at one point, linear between index points and beyond the ends"""
    columns = max(1, len(indices[1]))
    row_low, row_high, row_fraction = segment(indices[0], first)
    column_low, column_high, column_fraction = segment(indices[1], second) if indices[1] else (0, 0, 0.0)

    def at(row, column):
        return values[row * columns + column]

    def row_value(row):
        return at(row, column_low) + column_fraction * (at(row, column_high) - at(row, column_low))

    return row_value(row_low) + row_fraction * (row_value(row_high) - row_value(row_low))


def table_change(before, after):
    """Largest change of a table at the points of its earlier indices"""
    (old_indices, old_values), (new_indices, new_values) = before, after
    if old_indices == new_indices:
        return max((new - old for old, new in zip(old_values, new_values)), key=abs, default=0.0)
    firsts = old_indices[0] or (0.0,)
    seconds = old_indices[1] or (0.0,)
    changes = []
    for row, first in enumerate(firsts):
        for column, second in enumerate(seconds):
            old = old_values[row * len(seconds) + column]
            changes.append(lookup(new_indices, new_values, first, second) - old)
    return max(changes, key=abs, default=0.0)


def compare_liberty(corner, before_path, after_path, rows):
    before, before_caps = port_arcs(before_path)
    after, after_caps = port_arcs(after_path)
    lone = sorted(set(before) ^ set(after))
    for key in lone[:10]:
        print("FAIL: liberty %s table %s is only in %s" % (corner, "/".join(map(str, key)),
                                                            before_path if key in before else after_path))

    largest = (0.0, None)
    changed = 0
    reindexed = 0
    for key in sorted(set(before) & set(after)):
        other = before[key][0] != after[key][0]
        reindexed += other
        change = table_change(before[key], after[key])
        if round(change, 2):
            changed += 1
            rows.append((corner,) + key + (other, change))
        if abs(change) > abs(largest[0]):
            largest = (change, key)

    cap_change = max(((after_caps.get(pin, 0.0) - before_caps[pin], pin) for pin in before_caps),
                     key=lambda item: abs(item[0]), default=(0.0, "-"))
    print("liberty %s: %d tables of %d pins compared, %d changed, %d on other indices, %d in one view alone"
          % (corner, len(set(before) & set(after)), len(after_caps), changed, reindexed, len(lone)))
    if largest[1]:
        pin, related, kind, condition, _, table = largest[1]
        print("liberty %s: largest change %+.2f ps, %s from %s, %s %s%s"
              % (corner, largest[0], pin, related, kind, table, "" if condition == "-" else " (%s)" % condition))
    else:
        print("liberty %s: every table equal" % corner)
    print("liberty %s: largest pin capacitance change %+.4f fF on %s" % (corner, cap_change[0], cap_change[1]))
    return not lone


def main():
    parser = argparse.ArgumentParser(description="abstract and port timing of two hand-off views")
    parser.add_argument("--lef", nargs=2, metavar=("BEFORE", "AFTER"), required=True)
    parser.add_argument("--lib", nargs=3, action="append", default=[], metavar=("CORNER", "BEFORE", "AFTER"))
    parser.add_argument("--out", required=True, help="TSV of every changed port timing table")
    args = parser.parse_args()

    good = compare_lef(*args.lef)
    rows = []
    for corner, before, after in args.lib:
        good = compare_liberty(corner, before, after, rows) and good

    with open(args.out, "w") as out:
        out.write("# generated by eco/view_diff.py from %s and %s\n" % tuple(args.lef))
        out.write("corner\tpin\trelated_pin\ttiming_type\tsdf_cond\tgroup\ttable\tother_indices\tchange_ps\n")
        for corner, pin, related, kind, condition, ordinal, table, reindexed, change in rows:
            out.write("%s\t%s\t%s\t%s\t%s\t%d\t%s\t%s\t%+.2f\n"
                      % (corner, pin, related, kind, condition, ordinal, table, "yes" if reindexed else "no", change))
    print("Result: %s" % ("PASS" if good else "FAIL"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
