#!/usr/bin/env python3
# ==============================================================================
# spare_plan.py
# Spare group points and free sites
# ==============================================================================

import argparse
import csv
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import EMPTY_MASTER, UNITS, classify, read_def, read_lef_sizes  # noqa: E402

BIN_UM = 2.0
ROW_UM = 0.27
SITE_UM = 0.054


def fail(message):
    sys.exit(f"spare_plan: {message}")


def setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*set\s+{name}\s+(.+?)\s*$", line)
            if match:
                return match.group(1)
    fail(f"{path} sets no {name}")


def tcl_list(path, name):
    """A braced multi-line list from the settings"""
    text = open(path).read()
    match = re.search(rf"^set\s+{name}\s+\{{(.*?)\}}", text, re.S | re.M)
    if not match:
        fail(f"{path} sets no list {name}")
    return match.group(1).split()


def read_rows(path):
    """Rows and the boxes of the placement fences"""
    rows = []
    fences = []
    pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;")
    fence = re.compile(r"^\s*- \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    in_regions = False
    with open(path) as design:
        for line in design:
            if line.startswith("ROW "):
                match = pattern.match(line)
                if not match:
                    fail(f"unparsed row: {line.strip()}")
                x, y, orient, count, step = match.groups()
                rows.append((int(x), int(y), orient, int(count), int(step)))
            elif line.startswith("REGIONS "):
                in_regions = True
            elif line.startswith("END REGIONS"):
                in_regions = False
            elif in_regions:
                match = fence.match(line)
                if not match or "+" in line:
                    fail(f"unparsed region: {line.strip()}")
                fences.append(tuple(int(value) for value in match.groups()))
            elif line.startswith("COMPONENTS "):
                break
    if not rows:
        fail(f"{path} has no rows")
    return rows, fences


# ------------------------------------------------------------------------------
# Site grid
# ------------------------------------------------------------------------------

class Sites:
    def __init__(self, rows, units):
        self.units = units
        self.site = rows[0][4]
        self.row = round(ROW_UM * units)
        self.x0 = min(row[0] for row in rows)
        self.y0 = min(row[1] for row in rows)
        columns = max((row[0] - self.x0) // self.site + row[3] for row in rows)
        count = max((row[1] - self.y0) // self.row for row in rows) + 1
        self.valid = np.zeros((count, columns), dtype=bool)
        self.orient = {}
        for x, y, orient, sites, _ in rows:
            index = (y - self.y0) // self.row
            start = (x - self.x0) // self.site
            self.valid[index, start:start + sites] = True
            self.orient[index] = orient
        self.taken = np.zeros_like(self.valid)

    def mark(self, x, y, width, height):
        column0 = max(0, (x - self.x0) // self.site)
        column1 = min(self.valid.shape[1], -(-(x + width - self.x0) // self.site))
        row0 = max(0, (y - self.y0) // self.row)
        row1 = min(self.valid.shape[0], -(-(y + height - self.y0) // self.row))
        if column1 > column0 and row1 > row0:
            self.taken[row0:row1, column0:column1] = True

    def free(self):
        return self.valid & ~self.taken


# ------------------------------------------------------------------------------
# Group points
# ------------------------------------------------------------------------------

def box_sum(grid, half_x, half_y):
    padded = np.pad(grid, ((half_y + 1, half_y), (half_x + 1, half_x)))
    total = padded.cumsum(0).cumsum(1)
    height, width = grid.shape
    return (total[2 * half_y + 1:2 * half_y + 1 + height, 2 * half_x + 1:2 * half_x + 1 + width]
            - total[:height, 2 * half_x + 1:2 * half_x + 1 + width]
            - total[2 * half_y + 1:2 * half_y + 1 + height, :width]
            + total[:height, :width])


def clock_pins(paths):
    """Centre of the clk pin of each block master, in its own frame"""
    pins = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pin = re.search(r"^\s*PIN clk\b(.*?)^\s*END clk", macro.group(2), re.M | re.S)
            if not pin:
                continue
            rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(1))
            if not rect:
                fail(f"{path}: pin clk of {macro.group(1)} has no shape")
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            pins[macro.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def placed_point(point, size, orient):
    """A point of a master's frame placed in the given DEF orientation"""
    x, y = point
    width, height = size
    flips = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}
    if orient not in flips:
        fail(f"macro orientation {orient} is not supported")
    return flips[orient]


def plan_points(centres, free_bins, group_area, reach):
    """Greedy cover of the logic cells by discs at points with free sites"""
    height, width = free_bins.shape
    counts = np.zeros((height, width))
    columns = np.clip((centres[:, 0] / BIN_UM).astype(int), 0, width - 1)
    rows = np.clip((centres[:, 1] / BIN_UM).astype(int), 0, height - 1)
    np.add.at(counts, (rows, columns), 1)

    # A point needs two groups' worth of free sites within 5 um. Dense logic
    # leaves only short gaps there, so the wider cells may sit farther out.
    roomy = box_sum(free_bins, 2, 2) >= 2 * group_area
    bin_x = (np.arange(width) + 0.5) * BIN_UM
    bin_y = (np.arange(height) + 0.5) * BIN_UM
    candidates = np.argwhere(roomy)
    if not len(candidates):
        fail("no point has room for a group")
    candidate_x = bin_x[candidates[:, 1]]
    candidate_y = bin_y[candidates[:, 0]]

    uncovered = np.ones(len(centres), dtype=bool)
    points = []
    while uncovered.any():
        left = centres[uncovered]
        best, best_count = None, 0
        for chunk in range(0, len(candidates), 512):
            dx = candidate_x[chunk:chunk + 512, None] - left[None, :, 0]
            dy = candidate_y[chunk:chunk + 512, None] - left[None, :, 1]
            covered = ((dx * dx + dy * dy) <= reach * reach).sum(1)
            index = int(covered.argmax())
            if covered[index] > best_count:
                best, best_count = chunk + index, int(covered[index])
        if best is None:
            stray = left[:5].round(1).tolist()
            fail(f"{int(uncovered.sum())} logic cells lie beyond {reach} um of every roomy point, such as {stray}")
        point = (float(candidate_x[best]), float(candidate_y[best]))
        points.append(point)
        distance = np.hypot(centres[:, 0] - point[0], centres[:, 1] - point[1])
        uncovered &= distance > reach
    return points


# ------------------------------------------------------------------------------
# Cell places
# ------------------------------------------------------------------------------

def place_group(sites, point, cells, sizes):
    """Free sites for each cell of a group, nearest to its point first"""
    units = sites.units
    point_column = (round(point[0] * units) - sites.x0) / sites.site
    point_row = (round(point[1] * units) - sites.y0) / sites.row
    places = []
    for master in sorted(cells, key=lambda name: -sizes[name][0]):
        width = math.ceil(round(sizes[master][0] * units) / sites.site)
        best = None
        # The widest window serves the compact outline, whose east area can
        # fill every site within 60 rows of a group's point.
        for span in (10, 25, 60, 150):
            row0 = max(0, int(point_row) - span)
            row1 = min(sites.valid.shape[0], int(point_row) + span + 1)
            column0 = max(0, int(point_column) - 8 * span)
            column1 = min(sites.valid.shape[1], int(point_column) + 8 * span + 1)
            free = sites.free()[row0:row1, column0:column1]
            for local_row in range(free.shape[0]):
                line = free[local_row]
                start = None
                for local_column in range(len(line) + 1):
                    if local_column < len(line) and line[local_column]:
                        if start is None:
                            start = local_column
                        continue
                    if start is not None and local_column - start >= width:
                        for first in range(start, local_column - width + 1):
                            column = column0 + first
                            row = row0 + local_row
                            dx = (column + width / 2 - point_column) * sites.site / units
                            dy = (row + 0.5 - point_row) * ROW_UM
                            distance = math.hypot(dx, dy)
                            if best is None or distance < best[0]:
                                best = (distance, row, column)
                    start = None
            if best is not None:
                break
        if best is None:
            fail(f"no free sites for {master} near {point}")
        _, row, column = best
        sites.taken[row, column:column + width] = True
        places.append((master, sites.x0 + column * sites.site, sites.y0 + row * sites.row, sites.orient[row]))
    return places


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--slots", required=True, help="slot table of the scripted registers")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    reach = float(setting(arguments.settings, "spare_plan_reach"))
    spare_cells = tcl_list(arguments.settings, "spare_cells")
    tie_cells = [setting(arguments.settings, "tie_low").strip("{}").split()[0],
                 setting(arguments.settings, "tie_high").strip("{}").split()[0]]
    tap = setting(arguments.settings, "tap_master")

    sizes, blocks = read_lef_sizes(arguments.lef)
    macro_clocks = clock_pins(arguments.lef)
    for master in spare_cells + tie_cells:
        if master not in sizes:
            fail(f"no LEF size for {master}")
    units, die, components, nets = read_def(arguments.def_file)
    rows, fences = read_rows(arguments.def_file)
    sites = Sites(rows, units)

    # The fences keep their sites for their own cells, so no spare goes there.
    for x0, y0, x1, y1 in fences:
        sites.mark(x0, y0, x1 - x0, y1 - y0)

    # Slot sites stay free for their registers, which may sit up to the slot
    # tolerance away from them.
    masters = {name: master for name, master, _, _, _ in components}
    with open(arguments.slots) as handle:
        slots = list(csv.DictReader(handle, delimiter="\t"))
    if not slots:
        fail(f"{arguments.slots} lists no slot")
    for slot in slots:
        master = masters.get(slot["instance"].replace("\\", ""))
        if master is None:
            fail(f"slot register {slot['instance']} is not in the layout")
        width, height = sizes[master]
        sites.mark(round(float(slot["x_um"]) * units), round(float(slot["y_um"]) * units),
                   round(width * units), round(height * units))

    # logic cells and taken sites
    centres = []
    logic = []
    for number, (name, master, x, y, orient) in enumerate(components):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        if EMPTY_MASTER.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        sites.mark(x, y, round(width * units), round(height * units))

        # The clock tree stage moves each macro's clock gate to the macro's
        # clock pin, where a gate and its hold buffers stood 25.4 um from the
        # nearest group when the plan counted the gate where placement left it.
        if master in blocks:
            if master not in macro_clocks:
                fail(f"macro master {master} has no clk pin in the LEFs")
            pin_x, pin_y = placed_point(macro_clocks[master], (width, height), orient)
            centres.append((x / units + pin_x, y / units + pin_y))
            logic.append(number)
            continue
        if master == tap:
            continue
        centres.append((x / units + width / 2, y / units + height / 2))
        logic.append(number)
    centres = np.array(centres)

    # free area per bin
    free = sites.free()
    bins_x = int(math.ceil(die[2] / units / BIN_UM))
    bins_y = int(math.ceil(die[3] / units / BIN_UM))
    free_bins = np.zeros((bins_y, bins_x))
    site_rows, site_columns = np.nonzero(free)
    site_x = (sites.x0 + (site_columns + 0.5) * sites.site) / units
    site_y = (sites.y0 + (site_rows + 0.5) * sites.row) / units
    np.add.at(free_bins, ((site_y / BIN_UM).astype(int), (site_x / BIN_UM).astype(int)),
              SITE_UM * ROW_UM)
    group_area = sum(sizes[master][0] * sizes[master][1] for master in spare_cells + tie_cells)

    points = plan_points(centres, free_bins, group_area, reach)
    points.sort(key=lambda point: (round(point[0] / 10), point[1]))

    # unit of each group, from the logic it serves
    labels = classify(components, nets, blocks)
    unit_names = [name for name, _, _ in UNITS] + ["Clock tree, repair buffers"]
    group_centres = []
    with open(arguments.out, "w") as out:
        out.write("group\tunit\tpoint_x_um\tpoint_y_um\trole\tmaster\tx\ty\torient\n")
        for number, point in enumerate(points, 1):
            distance = np.hypot(centres[:, 0] - point[0], centres[:, 1] - point[1])
            served = [labels[logic[index]] for index in np.nonzero(distance <= reach)[0]]
            named = [label for label in served if 0 <= label < len(UNITS)]
            served = named or [label for label in served if label >= 0]
            unit = unit_names[max(set(served), key=served.count)] if served else "none"
            group = f"g{number:03d}"
            places = place_group(sites, point, spare_cells + tie_cells, sizes)
            group_centres.append([(x / units + sizes[master][0] / 2, y / units + ROW_UM / 2)
                                  for master, x, y, _ in places])
            for master, x, y, orient in places:
                role = "tie" if master in tie_cells else "spare"
                out.write(f"{group}\t{unit}\t{point[0]:.2f}\t{point[1]:.2f}\t{role}\t{master}\t{x}\t{y}\t{orient}\n")

    # reach from the centres of the groups as placed
    centre_list = [np.mean(centre, axis=0) for centre in group_centres]
    nearest = np.full(len(centres), np.inf)
    for centre in centre_list:
        nearest = np.minimum(nearest, np.hypot(centres[:, 0] - centre[0], centres[:, 1] - centre[1]))
    final_reach = float(setting(arguments.settings, "spare_reach"))
    print(f"spare_plan: farthest logic cell {nearest.max():.2f} um from a group centre")
    if nearest.max() > final_reach:
        fail(f"the plan leaves a logic cell beyond {final_reach} um")
    print(f"spare_plan: {len(points)} groups at a reach of {reach} um over {len(centres)} logic cells")
    print(f"spare_plan: {len(spare_cells)} spares and {len(tie_cells)} ties a group, {group_area:.2f} um2 a group")


if __name__ == "__main__":
    main()
