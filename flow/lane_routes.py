#!/usr/bin/env python3
# ==============================================================================
# lane_routes.py
# Exits from the lane band for metal-only fixes
# ==============================================================================

import argparse
import csv
import sys

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL   = ("M3", "M5", "M7")
COLUMNS    = ("group", "x_um", "y_um", "layer", "layer_direction", "free", "gcell_free")

# lane band between the bank rows, in um
BAND_X = (139.0, 316.0)
BAND_Y = (40.0, 117.0)


class InputError(Exception):
    pass


def read_groups(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
            if missing:
                raise InputError(f"{path}: no column {', '.join(missing)} in the header")
            rows = list(reader)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise InputError(f"{path}: no group rows")

    groups = {}
    for number, row in enumerate(rows, start=2):
        if None in row or any(row[name] in (None, "") for name in COLUMNS):
            raise InputError(f"{path}:{number}: wrong number of fields")
        try:
            x, y = float(row["x_um"]), float(row["y_um"])
            free, gcell_free = int(row["free"]), float(row["gcell_free"])
        except ValueError:
            raise InputError(f"{path}:{number}: a coordinate or track count is not a number")
        layer = row["layer"]
        expected = "Horizontal" if layer in HORIZONTAL else "Vertical" if layer in VERTICAL else None
        if expected is None or row["layer_direction"] != expected:
            raise InputError(f"{path}:{number}: layer {layer} with direction {row['layer_direction']}")
        group = groups.setdefault(row["group"], {"x": x, "y": y, "layers": {}})
        if (group["x"], group["y"]) != (x, y):
            raise InputError(f"{path}:{number}: group {row['group']} has two centres")
        if layer in group["layers"]:
            raise InputError(f"{path}:{number}: layer {layer} of group {row['group']} given twice")
        group["layers"][layer] = (free, gcell_free)

    for name, group in groups.items():
        lacking = [layer for layer in HORIZONTAL + VERTICAL if layer not in group["layers"]]
        if lacking:
            raise InputError(f"{path}: group {name} lacks {', '.join(lacking)}")
    return groups


def in_band(group):
    return BAND_X[0] <= group["x"] <= BAND_X[1] and BAND_Y[0] <= group["y"] <= BAND_Y[1]


def free_layers(group, layers):
    return [layer for layer in layers if group["layers"][layer][0] > 0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", default="build/flow/free_tracks_groups.tsv")
    parser.add_argument("--out", default="build/flow/lane_routes.tsv")
    arguments = parser.parse_args()

    try:
        groups = read_groups(arguments.groups)
    except InputError as error:
        sys.exit(f"lane_routes: {error}")
    band = sorted(name for name, group in groups.items() if in_band(group))
    exits = sorted(name for name, group in groups.items()
                   if not in_band(group) and free_layers(group, HORIZONTAL))
    if not band:
        sys.exit(f"lane_routes: {arguments.groups}: no group lies in the lane band")
    if not exits:
        sys.exit(f"lane_routes: {arguments.groups}: no group outside the band has a free horizontal track")

    # nearest exit by Manhattan distance between centres
    table = []
    for name in band:
        group = groups[name]
        exit_name = min(exits, key=lambda other: (abs(groups[other]["x"] - group["x"])
                                                  + abs(groups[other]["y"] - group["y"]), other))
        target = groups[exit_name]
        distance = abs(target["x"] - group["x"]) + abs(target["y"] - group["y"])
        vertical = max(VERTICAL, key=lambda layer: group["layers"][layer])
        table.append({
            "group": name,
            "x_um": f"{group['x']:.3f}",
            "y_um": f"{group['y']:.3f}",
            "horizontal_free": " ".join(free_layers(group, HORIZONTAL)) or "none",
            "vertical_layer": vertical,
            "vertical_free": group["layers"][vertical][0],
            "vertical_gcell_free": f"{group['layers'][vertical][1]:.2f}",
            "exit_group": exit_name,
            "exit_x_um": f"{target['x']:.3f}",
            "exit_y_um": f"{target['y']:.3f}",
            "exit_layers": " ".join(f"{layer}:{target['layers'][layer][0]}"
                                    for layer in free_layers(target, HORIZONTAL)),
            "distance_um": f"{distance:.1f}",
        })

    try:
        with open(arguments.out, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(table[0]), delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(table)
    except OSError as error:
        sys.exit(f"lane_routes: cannot write {arguments.out}: {error.strerror}")

    # summary
    blocked = [row for row in table if row["horizontal_free"] == "none"]
    print(f"{len(band)} lane band groups, {len(blocked)} without a free horizontal track, "
          f"{len(exits)} exit groups outside the band")
    print(f"{'group':<6} {'own H':<9} {'up on':<6} {'free':>4}  {'exit':<5} {'exit H free':<18} {'um':>6}")
    for row in table:
        print(f"{row['group']:<6} {row['horizontal_free']:<9} {row['vertical_layer']:<6} {row['vertical_free']:>4}  "
              f"{row['exit_group']:<5} {row['exit_layers']:<18} {row['distance_um']:>6}")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
