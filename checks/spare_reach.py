#!/usr/bin/env python3
# ==============================================================================
# spare_reach.py
# Distance from each logic cell to a spare group
# ==============================================================================

import argparse
import csv
import re
from collections import defaultdict

import numpy as np

from layout_files import CheckError, fail, platform_lefs, read_def, read_lef_sizes

EMPTY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(spare_reach|spare_prefix|spare_tie_prefix)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    for name in ("spare_reach", "spare_prefix", "spare_tie_prefix"):
        if name not in values:
            raise CheckError(f"{path} sets no {name}")
    return float(values["spare_reach"]), values["spare_prefix"], values["spare_tie_prefix"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--slots", required=True, help="slot table of the scripted registers")
    arguments = parser.parse_args()
    try:
        reach, spare_prefix, tie_prefix = settings(arguments.settings)
        sizes = read_lef_sizes(platform_lefs())
        layout = read_def(arguments.def_file)
        with open(arguments.slots) as handle:
            slots = list(csv.DictReader(handle, delimiter="\t"))
    except (CheckError, OSError) as error:
        fail(str(error))

    # groups and logic cells
    group_cells = defaultdict(list)
    logic = []
    logic_names = []
    spare_area = 0.0
    logic_area = 0.0
    boxes = []
    for name, component in layout.components.items():
        if component.master not in sizes:
            fail(f"no LEF size for {component.master}")
        width, height, kind = sizes[component.master]
        if component.status not in ("PLACED", "FIXED", "FIRM"):
            fail(f"{name} is not placed")
        centre = (component.x + width / 2, component.y + height / 2)
        for prefix in (spare_prefix, tie_prefix):
            match = re.match(rf"{re.escape(prefix)}(g\d+)_", name)
            if match:
                group_cells[match.group(1)].append(centre)
                spare_area += width * height
                boxes.append((name, component.x, component.y, component.x + width, component.y + height))
                break
        else:
            if kind == "BLOCK" or EMPTY.match(component.master) or name.startswith(tie_prefix):
                continue
            logic.append(centre)
            logic_names.append(name)
            logic_area += width * height
    if not group_cells:
        fail("the layout holds no spare group")
    if not logic:
        fail("the layout holds no logic cell")

    # distance to the nearest group centre
    names = sorted(group_cells)
    centres = np.array([np.mean(group_cells[group], axis=0) for group in names])
    points = np.array(logic)
    nearest = np.full(len(points), np.inf)
    owner = np.zeros(len(points), dtype=int)
    for index, centre in enumerate(centres):
        distance = np.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1])
        closer = distance < nearest
        nearest[closer] = distance[closer]
        owner[closer] = index
    worst = int(nearest.argmax())

    # spares against the slot sites
    # in whole nanometres, so that abutting boxes do not overlap by rounding
    on_slots = []
    spare_boxes = np.rint(np.array([box[1:] for box in boxes]) * 1000).astype(np.int64)
    for slot in slots:
        component = layout.components.get(slot["instance"])
        if component is None:
            fail(f"slot register {slot['instance']} is missing")
        width, height, _ = sizes[component.master]
        x0, y0 = round(float(slot["x_um"]) * 1000), round(float(slot["y_um"]) * 1000)
        width, height = round(width * 1000), round(height * 1000)
        overlap = ((spare_boxes[:, 0] < x0 + width) & (x0 < spare_boxes[:, 2])
                   & (spare_boxes[:, 1] < y0 + height) & (y0 < spare_boxes[:, 3]))
        for index in np.nonzero(overlap)[0]:
            on_slots.append(f"{boxes[index][0]} on the slot of {slot['instance']}")

    spares = sum(len(cells) for cells in group_cells.values())
    print(f"{len(names)} spare groups, {spares} spare and tie cells, "
          f"{100 * spares / (len(logic) + spares):.2f}% of the cells and "
          f"{100 * spare_area / (logic_area + spare_area):.2f}% of the cell area")
    print(f"farthest logic cell {logic_names[worst]} at {nearest[worst]:.2f} um "
          f"from group {names[owner[worst]]}")
    for line in on_slots[:10]:
        print(f"  {line}")
    if on_slots:
        fail(f"{len(on_slots)} spare cells lie on slot sites")
    if nearest[worst] > reach:
        misses = int((nearest > reach).sum())
        fail(f"{misses} logic cells lie beyond {reach} um of every spare group")
    print("PASS: spare reach")


if __name__ == "__main__":
    main()
