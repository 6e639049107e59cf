#!/usr/bin/env python3
# ==============================================================================
# fix_picture.py
# Picture of a metal-only fix and its spares
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_diff import read_routes  # noqa: E402
from route_splice import primitives  # noqa: E402

COLOURS = {"M2": "#1f5fd0", "M3": "#d02020"}
HELD = "#707070"
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"
SCALE = 24


def read_components(path):
    places, units = {}, 1000
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIRM|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places, units


def read_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="picture of a metal-only fix")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--nets", required=True, help="TSV of the changed nets")
    parser.add_argument("--patch", required=True, help="TSV of the spares the fix uses")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--comment", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        next(handle)
        names = [line.split("\t")[0].strip() for line in handle if line.strip()]
    with open(args.patch) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    header, rows = rows[0], rows[1:]
    spares = [dict(zip(header, row)) for row in rows]
    routes = read_routes(args.def_path)
    places, units = read_components(args.def_path)
    sizes = read_sizes(args.lef)

    # Wires that the start already had are drawn as held wire
    start_routes = read_routes(args.start)
    elements, held = [], set()
    for name in names:
        text = routes.get(("NETS", name))
        if text is None:
            sys.exit("fix picture: no route of %s" % name)
        elements.extend(primitives(text, name))
        if ("NETS", name) in start_routes:
            for kind, layer, start, end in primitives(start_routes[("NETS", name)], name):
                held.add((kind, start, end) if kind != "wire" else (kind, layer) + tuple(sorted((start, end))))

    def is_held(kind, layer, start, end):
        if kind == "wire":
            return (kind, layer) + tuple(sorted((start, end))) in held or any(
                key[0] == "wire" and key[1] == layer and all(
                    min(key[2][0], key[3][0]) <= point[0] <= max(key[2][0], key[3][0])
                    and min(key[2][1], key[3][1]) <= point[1] <= max(key[2][1], key[3][1])
                    for point in (start, end)) for key in held)
        return (kind, start, end) in held
    corners = [element[2] for element in elements] + [element[3] for element in elements if element[0] == "wire"]
    xs = [point[0] for point in corners]
    ys = [point[1] for point in corners]
    if not xs:
        sys.exit("fix picture: the fix nets have no wires")
    margin = 2 * units
    left, bottom = min(xs) - margin, min(ys) - margin
    right, top = max(xs) + margin, max(ys) + margin
    width = int((right - left) / units * SCALE)
    height = int((top - bottom) / units * SCALE)

    def pixel(x, y):
        return (x - left) / units * SCALE, (top - y) / units * SCALE

    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def paint(x1, y1, x2, y2, colour, fill=False, thickness=1):
        x1, x2 = sorted((int(round(x1)), int(round(x2))))
        y1, y2 = sorted((int(round(y1)), int(round(y2))))
        x1, y1 = max(x1, 0), max(y1, 0)
        x2, y2 = min(x2, width - 1), min(y2, height - 1)
        if x1 > x2 or y1 > y2:
            return
        rgb = [int(colour[index:index + 2], 16) for index in (1, 3, 5)]
        if fill:
            image[y1:y2 + 1, x1:x2 + 1] = rgb
            return
        for top_row, bottom_row, left_col, right_col in ((y1, y1 + thickness, x1, x2), (y2 - thickness, y2, x1, x2),
                                                         (y1, y2, x1, x1 + thickness), (y1, y2, x2 - thickness, x2)):
            image[max(top_row, 0):bottom_row + 1, max(left_col, 0):right_col + 1] = rgb

    # Cells in the window, the spares that the fix uses and the registers it
    # reaches
    used = {row["spare"] for row in spares}
    registers = {row["register"] for row in spares}
    marked = []
    for name, (master, x, y) in places.items():
        if master not in sizes or not (left <= x <= right and bottom <= y <= top):
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        w, h = sizes[master]
        x1, y1 = pixel(x, y + h * units)
        x2, y2 = pixel(x + w * units, y)
        if name in used:
            marked.append(("#f0b000", x1, y1, x2, y2, name))
        elif name in registers:
            marked.append(("#20a020", x1, y1, x2, y2, name.split("$")[0]))
        else:
            paint(x1, y1, x2, y2, "#d8d8d8")
    for colour, x1, y1, x2, y2, label in marked:
        paint(x1, y1, x2, y2, colour, fill=True)

    # Wires of the changed nets: the fix's layers in colour, held wire in grey
    new_wires = [element for element in elements if element[0] == "wire" and not is_held(*element)]
    for kind, layer, start, end in elements:
        if kind == "wire" and (kind, layer, start, end) not in new_wires:
            (x1, y1), (x2, y2) = pixel(*start), pixel(*end)
            paint(min(x1, x2) - 1, min(y1, y2) - 1, max(x1, x2) + 1, max(y1, y2) + 1, HELD, fill=True)
    for kind, layer, start, end in new_wires:
        (x1, y1), (x2, y2) = pixel(*start), pixel(*end)
        paint(min(x1, x2) - 2, min(y1, y2) - 2, max(x1, x2) + 2, max(y1, y2) + 2, COLOURS.get(layer, HELD), fill=True)
    for kind, layer, start, end in elements:
        if kind == "via" and end in ("VIA12", "VIA23") and not is_held(kind, layer, start, end):
            x, y = pixel(*start)
            paint(x - 3, y - 3, x + 3, y + 3, "#000000", fill=True)

    # One label for each spare group and one for the registers
    lines = ["font '%s'" % FONT, "stroke none", "fill black", "font-size 26"]
    labels = {}
    for colour, x1, y1, x2, y2, label in marked:
        key = label.rsplit("_", 1)[0] if label.startswith("spare_") else "trigger registers"
        labels.setdefault(key, (x2 + 8, (y1 + y2) / 2 + 8))
    for key, (x, y) in labels.items():
        lines.append("text %.1f,%.1f '%s'" % (min(x, width - 320), y, key.replace("spare_", "group ")))
    lines.append("text 12,34 'Release 1.3 fix, run %s'" % args.run)
    lines.append("text 12,68 'new M2 blue, new M3 red, held wire grey'")
    lines.append("text 12,102 'spares used amber, registers green'")

    with tempfile.TemporaryDirectory() as work:
        base = os.path.join(work, "base.ppm")
        with open(base, "wb") as handle:
            handle.write(b"P6 %d %d 255\n" % (width, height))
            handle.write(image.tobytes())
        subprocess.run(["convert", base, "-draw", "\n".join(lines), "-resize", "900x",
                        "-set", "comment", args.comment, args.out], check=True)
    print("fix picture: %d elements of %d nets, %d x %d um window" % (
        len(elements), len(names), (right - left) // units, (top - bottom) // units))
    return 0


if __name__ == "__main__":
    sys.exit(main())
