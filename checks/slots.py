#!/usr/bin/env python3
# ==============================================================================
# slots.py
# Distance of each scripted register from its slot
# ==============================================================================

import argparse
import csv
import math
import re

from layout_files import CheckError, fail, read_def


def slot_tolerance(path):
    """slot_tolerance from the placement settings, in um"""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+slot_tolerance\s+(\S+)\s*$", line)
            if match:
                return float(match.group(1))
    raise CheckError(f"{path} sets no slot_tolerance")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slots", required=True)
    parser.add_argument("--settings", required=True, help="flow settings with slot_tolerance")
    arguments = parser.parse_args()
    try:
        tolerance = slot_tolerance(arguments.settings)
        layout = read_def(arguments.def_file)
        with open(arguments.slots) as handle:
            slots = list(csv.DictReader(handle, delimiter="\t"))
    except (CheckError, OSError) as error:
        fail(str(error))
    if not slots:
        fail(f"{arguments.slots} lists no slot")

    misses = []
    worst = 0.0
    for slot in slots:
        component = layout.components.get(slot["instance"])
        if component is None or component.status == "UNPLACED":
            misses.append(f"{slot['instance']} is missing or unplaced")
            continue
        distance = math.hypot(component.x - float(slot["x_um"]), component.y - float(slot["y_um"]))
        worst = max(worst, distance)
        if distance > tolerance:
            misses.append(f"{slot['instance']} is {distance:.2f} um from its slot")

    print(f"{len(slots)} scripted registers, farthest {worst:.3f} um from its slot")
    for miss in misses[:20]:
        print(f"  {miss}")
    if misses:
        fail(f"{len(misses)} registers are beyond {tolerance} um of their slots")
    print("PASS: slots")


if __name__ == "__main__":
    main()
