#!/usr/bin/env python3
# ==============================================================================
# path_table.py
# Failing setup endpoints grouped by class: start unit, end unit or port
# ==============================================================================
# Reads the report of flow/path_table.tcl (the worst path to each failing
# endpoint) and writes one row a class: endpoints, worst and total negative
# slack, logic depth, cell and wire delay, the threshold voltage mix of the
# worst path, and the register names that the class ends on.

import argparse
import collections
import re
import sys

REGISTER = re.compile(r"^(?P<unit>.*?)\.?(?P<name>[A-Za-z_][\w]*)(\[\d+\])*\$_\w+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def unit_of(point):
    """Unit of a start or end point: a port, a macro or a register's scope."""
    if "/" in point:
        instance = point.split("/")[0]
    else:
        instance = point
    if instance.startswith("port "):
        return instance, ""
    # Lane, column, channel and copy indices are dropped so that equal units
    # of an array form one class.
    match = REGISTER.match(instance)
    if match:
        unit, name = match.group("unit"), match.group("name")
    else:
        unit, name = instance, ""
    unit = re.sub(r"\[\d+\]", "[*]", unit)
    return unit or "(top)", name


def class_of(path):
    """Class key of a path (start unit, end unit); records the end register name."""
    start_unit, _ = unit_of(path["start"])
    end_unit, end_name = unit_of(path["end"])
    path["end_name"] = end_name
    return start_unit, end_unit


def parse(path):
    paths = []
    current = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("Startpoint: "):
            start = line.split()[1]
            kind = lines[index + 1].strip()
            if "(input port" in line or kind.startswith("(input port"):
                start = "port " + start
            current = {"start": start, "cells": [], "instances": [], "wire": 0.0, "cell": 0.0}
        elif line.startswith("Endpoint: ") and current is not None:
            end = line.split()[1]
            if "(output port" in line or lines[index + 1].strip().startswith("(output port"):
                end = "port " + end
            current["end"] = end
            current["data"] = False
            current["launch"] = None
        elif current is not None and "end" in current and "slack (" in line:
            current["slack"] = float(line.split()[0])
            paths.append(current)
            current = None
        elif current is not None and "end" in current:
            fields = line.split()
            if "data arrival time" in line:
                current["data"] = None
            elif current.get("data") is not None and len(fields) >= 4 and fields[2] in ("^", "v") \
                    and fields[-1].startswith("("):
                delay = float(fields[0])
                pin = fields[3]
                cell = fields[-1].strip("()")
                if current["launch"] is None:
                    # the launching clock pin or the input port
                    current["launch"] = pin
                    current["data"] = True
                elif "/" not in pin:
                    current["wire"] += delay
                elif current.get("last_instance") == pin.split("/")[0]:
                    current["cell"] += delay
                    current["cells"].append(cell)
                    current["instances"].append(pin.split("/")[0])
                else:
                    current["wire"] += delay
                current["last_instance"] = pin.split("/")[0] if "/" in pin else None
            elif current.get("data") is None and current.get("launch") is None and len(fields) >= 3 \
                    and fields[2] in ("^", "v"):
                current["launch"] = fields[3]
                current["data"] = True
        index += 1
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    paths = parse(arguments.report)
    if not paths:
        sys.exit(f"path_table: no path read from {arguments.report}")
    starts = sum(1 for line in open(arguments.report) if line.startswith("Startpoint: "))
    if starts != len(paths):
        sys.exit(f"path_table: {starts} paths in the report, {len(paths)} read")

    classes = collections.defaultdict(list)
    for path in paths:
        classes[class_of(path)].append(path)

    rows = []
    for (start_unit, end_unit), members in classes.items():
        worst = min(members, key=lambda path: path["slack"])
        total = sum(path["slack"] for path in members if path["slack"] < 0)
        mix = collections.Counter()
        for cell in worst["cells"]:
            match = FLAVOUR.search(cell)
            mix[match.group(1) if match else "other"] += 1
        names = collections.Counter(path["end_name"] for path in members)
        rows.append((worst["slack"], start_unit, end_unit, len(members), total, len(worst["cells"]),
                     worst["cell"], worst["wire"], mix, names, worst))
    rows.sort(key=lambda row: row[0])

    with open(arguments.out, "w") as out:
        out.write(f"# path table{': ' + arguments.title if arguments.title else ''}\n")
        out.write(f"# generated by flow/path_table.py from {arguments.report}\n")
        out.write(f"# {len(paths)} endpoints read, worst slack {rows[0][0]:.2f} ps, "
                  f"total negative slack {sum(row[4] for row in rows):.1f} ps\n")
        out.write("start\tend\tendpoints\twns_ps\ttns_ps\tdepth\tcell_ps\twire_ps\tslvt\tlvt\trvt\t"
                  "end_registers\tworst_start\tworst_end\n")
        for slack, start, end, count, total, depth, cell, wire, mix, names, worst in rows:
            registers = " ".join(f"{name or '-'}:{number}" for name, number in names.most_common(4))
            out.write(f"{start}\t{end}\t{count}\t{slack:.2f}\t{total:.1f}\t{depth}\t{cell:.1f}\t{wire:.1f}\t"
                      f"{mix['SL']}\t{mix['L']}\t{mix['R']}\t{registers}\t{worst['start']}\t{worst['end']}\n")
    print(f"path_table: {len(paths)} endpoints in {len(rows)} classes, written to {arguments.out}")


if __name__ == "__main__":
    main()
