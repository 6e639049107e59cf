#!/usr/bin/env python3
# ==============================================================================
# path_picture.py
# Worst setup path classes on the layout
# ==============================================================================
# Draws the endpoints of the worst path classes of a path report
# (flow/path_table.tcl) in colours on the die, with the worst path of each
# class as a line through its cells, over the macros and the registers.

import argparse
import os
import subprocess
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_picture import read_lef, read_def, outline, centre, mvg_text, REGISTER_MASTER  # noqa: E402
from path_table import parse, class_of  # noqa: E402

SCALE      = 3.5
MARGIN     = 25
TITLE_H    = 30
LEGEND_ROW = 17
FONT       = "DejaVu-Sans"
COLOURS    = ["#d62728", "#1f77b4", "#2ca02c", "#ff7f0e", "#9467bd", "#8c564b", "#e377c2", "#17becf"]
MACRO_FILL = "#cdcdcd"
MACRO_EDGE = "#505050"
REGISTER_FILL = (236, 236, 236)


def fail(message):
    sys.exit(f"path_picture: {message}")


def main():
    parser = argparse.ArgumentParser(description="picture of the worst setup path classes")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True, help="path report of flow/path_table.tcl")
    parser.add_argument("--labels", required=True, help="class labels: start<TAB>end<TAB>label, in order")
    parser.add_argument("--classes", type=int, default=6)
    parser.add_argument("--title", required=True)
    parser.add_argument("--comment", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, blocks, _, _ = read_lef(args.lef)
    units, die, components, ports, _ = read_def(args.design)
    paths = parse(args.report)
    if not paths:
        fail(f"no path read from {args.report}")

    labels = {}
    with open(args.labels) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{args.labels}:{number}: unparsed line: {line.strip()}")
            labels[(fields[0], fields[1])] = fields[2]

    classes = {}
    for path in paths:
        classes.setdefault(class_of(path), []).append(path)
    ranked = sorted(classes.items(), key=lambda item: min(path["slack"] for path in item[1]))[:args.classes]

    def place_of(name):
        name = name.replace("port ", "")
        if name in components:
            return centre(components[name], sizes, units)
        if name in ports and ports[name]:
            return ports[name][0] / units, ports[name][1] / units
        fail(f"{name} is neither a component nor a placed port of the DEF")

    die_w, die_h = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    width, height = int(np.ceil(die_w * SCALE)), int(np.ceil(die_h * SCALE))
    origin_x, origin_y = die[0] / units, die[1] / units
    top = TITLE_H

    def to_pixel(point):
        return MARGIN + (point[0] - origin_x) * SCALE, top + height - (point[1] - origin_y) * SCALE

    raster = np.full((height, width, 3), 255, dtype=np.uint8)
    for name, component in components.items():
        if REGISTER_MASTER.match(component[0]):
            x0, y0, x1, y1 = outline(component, sizes, units)
            c0, c1 = int((x0 - origin_x) * SCALE), max(int((x0 - origin_x) * SCALE) + 1, int((x1 - origin_x) * SCALE))
            r1 = height - int((y0 - origin_y) * SCALE)
            r0 = min(r1 - 1, height - int((y1 - origin_y) * SCALE))
            raster[max(r0, 0):r1, c0:c1] = REGISTER_FILL
    legend_h = (len(ranked) + 2) * LEGEND_ROW + 10
    canvas_w, canvas_h = width + 2 * MARGIN, top + height + legend_h + 10
    canvas = np.full((canvas_h, canvas_w, 3), 255, dtype=np.uint8)
    canvas[top:top + height, MARGIN:MARGIN + width] = raster

    lines = [f"font '{FONT}'", "stroke-antialias 1", "text-antialias 1"]
    for name, component in components.items():
        if component[0] in blocks:
            x0, y0, x1, y1 = outline(component, sizes, units)
            left, upper = to_pixel((x0, y1))
            right, lower = to_pixel((x1, y0))
            lines.append(f"fill '{MACRO_FILL}' stroke '{MACRO_EDGE}' stroke-width 1")
            lines.append(f"rectangle {left:.1f},{upper:.1f} {right:.1f},{lower:.1f}")

    for index, (key, members) in enumerate(ranked):
        colour = COLOURS[index % len(COLOURS)]
        lines.append(f"fill '{colour}' stroke none")
        for path in members:
            x, y = to_pixel(place_of(path["end"].split("/")[0]))
            lines.append(f"circle {x:.1f},{y:.1f} {x + 1.6:.1f},{y:.1f}")
        worst = min(members, key=lambda path: path["slack"])
        points = [place_of(worst["start"].split("/")[0])]
        points += [place_of(instance) for instance in worst["instances"]]
        points.append(place_of(worst["end"].split("/")[0]))
        pixels = " ".join(f"{x:.1f},{y:.1f}" for x, y in map(to_pixel, points))
        lines.append(f"fill none stroke '{colour}' stroke-width 1.6")
        lines.append(f"polyline {pixels}")
        x, y = to_pixel(points[0])
        lines.append(f"fill white stroke '{colour}' stroke-width 1.6")
        lines.append(f"rectangle {x - 3:.1f},{y - 3:.1f} {x + 3:.1f},{y + 3:.1f}")

    lines.append("fill none stroke black stroke-width 1")
    lines.append(f"rectangle {MARGIN - 1},{top - 1} {MARGIN + width},{top + height}")
    lines.append("stroke none fill black text-anchor start font-size 14")
    lines.append(f"text {MARGIN},{TITLE_H - 10} '{mvg_text(args.title)}'")

    legend_top = top + height + 10
    for index, (key, members) in enumerate(ranked):
        colour = COLOURS[index % len(COLOURS)]
        worst = min(path["slack"] for path in members)
        label = labels.get(key, f"{key[0]} to {key[1]}")
        y = legend_top + index * LEGEND_ROW
        lines.append(f"fill '{colour}' stroke none")
        lines.append(f"rectangle {MARGIN},{y} {MARGIN + 14},{y + 10}")
        lines.append("stroke none fill black font-size 11 text-anchor start")
        lines.append(f"text {MARGIN + 20},{y + 10} '{mvg_text(f'{label}: {len(members)} endpoints, worst {worst:+.1f} ps')}'")
    y = legend_top + len(ranked) * LEGEND_ROW
    lines.append("stroke none fill black font-size 11 text-anchor start")
    lines.append(f"text {MARGIN},{y + 10} 'Dots: endpoints of the class. Line: worst path of the class, "
                 f"from its start (open square) through its cells. Grey: SRAM macros; light grey: registers.'")

    with tempfile.TemporaryDirectory() as work:
        base = os.path.join(work, "base.ppm")
        with open(base, "wb") as image:
            image.write(f"P6\n{canvas_w} {canvas_h}\n255\n".encode())
            image.write(canvas.tobytes())
        subprocess.run(["convert", base, "-draw", "\n".join(lines), "-set", "comment", args.comment,
                        "-define", "png:exclude-chunks=date,time", args.out], check=True)
    print(f"picture: {args.out} ({canvas_w} x {canvas_h}), {len(ranked)} classes")


if __name__ == "__main__":
    main()
