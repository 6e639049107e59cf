#!/usr/bin/env python3
# ==============================================================================
# slots.py
# Distance of each scripted register from its slot
# ==============================================================================

import argparse
import csv
import math

from layout_files import CheckError, fail, read_def

TOLERANCE_UM = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slots", required=True)
    arguments = parser.parse_args()
    try:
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
        if distance > TOLERANCE_UM:
            misses.append(f"{slot['instance']} is {distance:.2f} um from its slot")

    print(f"{len(slots)} scripted registers, farthest {worst:.3f} um from its slot")
    for miss in misses[:20]:
        print(f"  {miss}")
    if misses:
        fail(f"{len(misses)} registers are beyond {TOLERANCE_UM} um of their slots")
    print("PASS: slots")


if __name__ == "__main__":
    main()
