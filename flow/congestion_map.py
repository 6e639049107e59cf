#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py
# Global-route overflow map and routing headroom tables
# ==============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

LAYERS  = ["M2", "M3", "M4", "M5", "M6", "M7"]
COLUMNS = 10
ROWS    = 5

SCALE     = 3.5
MARGIN    = 25
TITLE_H   = 30
PANEL_GAP = 34
LEGEND_H  = 52
FONT      = "DejaVu-Sans"

MACRO_LABELS = {
    "fakeram7_64x256": "64x256",
    "fakeram_256x128": "256x128",
    "fakeram7_128x64": "128x64",
}

# Horizontal overflow of 1, 2, 3 and 4 or more tracks
HORIZONTAL_COLOURS = [(250, 200, 40), (245, 130, 20), (220, 40, 30), (120, 0, 0)]
VERTICAL_COLOUR    = (30, 90, 220)
GROUP_COLOUR       = "#009a2e"


def fail(message):
    sys.exit(f"congestion_map: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# ------------------------------------------------------------------------------
# Overflow sources
# ------------------------------------------------------------------------------

REPORT_LINES = [
    re.compile(r"^violation type: (Horizontal|Vertical) congestion$"),
    re.compile(r"^\tsrcs:( net:\S+)*$"),
    re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$"),
    re.compile(r"^\tbbox = \((\d+\.\d+), (\d+\.\d+)\) - \((\d+\.\d+), (\d+\.\d+)\) on Layer -$"),
]


def read_report(path, units):
    """Congestion report of the router, four lines a gcell"""
    gcells = []
    with open(need(path)) as report:
        lines = report.read().splitlines()
    if not lines or len(lines) % 4:
        fail(f"{path}: {len(lines)} lines, not four a gcell")
    for start in range(0, len(lines), 4):
        matches = []
        for offset, pattern in enumerate(REPORT_LINES):
            match = pattern.match(lines[start + offset])
            if not match:
                fail(f"{path}:{start + offset + 1}: unparsed line: {lines[start + offset]}")
            matches.append(match)
        direction = matches[0].group(1)
        capacity, usage, over = (int(value) for value in matches[2].groups())
        box = [int(round(float(value) * units)) for value in matches[3].groups()]
        gcells.append((direction, *box, capacity, usage, over))
    return gcells


MARKER_HEADER = "direction\tx0\ty0\tx1\ty1\tcapacity\tusage\tcongestion"
MARKER_LINE   = re.compile(r"^(Horizontal|Vertical)" + r"\t(\d+)" * 7 + r"$")


def read_markers(path):
    """Overflow markers written from a saved database"""
    with open(need(path)) as table:
        lines = table.read().splitlines()
    if not lines or lines[0] != MARKER_HEADER:
        fail(f"{path}:1: unparsed header")
    gcells = []
    for number, line in enumerate(lines[1:], start=2):
        match = MARKER_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        gcells.append((match.group(1), *(int(value) for value in match.groups()[1:])))
    if not gcells:
        fail(f"{path}: no markers")
    return gcells


# ------------------------------------------------------------------------------
# Router log tables
# ------------------------------------------------------------------------------

RESOURCE_ROW   = re.compile(r"^(M\d+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)%$")
CONGESTION_ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")


def read_table(lines, start, pattern, path):
    """Rows between the two rules that follow a table title"""
    rules = 0
    rows = []
    for number in range(start + 1, len(lines)):
        line = lines[number].strip()
        if line.startswith("-----"):
            rules += 1
            if rules == 2:
                return rows, number
            continue
        if rules == 0:
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number + 1}: unparsed table line: {lines[number]}")
        rows.append(match.groups())
    fail(f"{path}: table at line {start + 1} has no end")


def read_log(path):
    """Resources and final congestion tables of a verbose global route"""
    with open(need(path)) as log:
        lines = log.read().splitlines()
    resources = congestion = None
    for number, line in enumerate(lines):
        if line.endswith("Routing resources analysis:"):
            if resources is not None:
                fail(f"{path}:{number + 1}: second resources table")
            resources, _ = read_table(lines, number, RESOURCE_ROW, path)
        elif line.endswith("Final congestion report:"):
            if congestion is not None:
                fail(f"{path}:{number + 1}: second congestion table")
            congestion, _ = read_table(lines, number, CONGESTION_ROW, path)
    if resources is None or congestion is None:
        fail(f"{path}: no resources or congestion table")

    layers = {}
    for name, direction, original, derated, _ in resources:
        layers[name] = {"direction": direction, "original": int(original), "derated": int(derated)}
    for name, resource, demand, usage, max_h, max_v, total in congestion:
        if name == "Total":
            continue
        if name not in layers or int(resource) != layers[name]["derated"]:
            fail(f"{path}: tables disagree on {name}")
        layers[name].update(demand=int(demand), usage=float(usage), max_h=int(max_h),
                            max_v=int(max_v), overflow=int(total))
    missing = [name for name in LAYERS if name not in layers or "demand" not in layers[name]]
    if missing:
        fail(f"{path}: no figures for {' '.join(missing)}")
    return layers


# ------------------------------------------------------------------------------
# Die and macros
# ------------------------------------------------------------------------------

def read_macros(design, lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(need(path)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no macro sizes in the LEF files")

    units = die = None
    macros = []
    section = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
    with open(need(design)) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = component.match(line)
                if not match:
                    fail(f"{design}: unparsed component line: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                if master in sizes:
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0, y0 = int(x), int(y)
                    macros.append((name.replace("\\", ""), master, x0, y0,
                                   x0 + int(round(width * units)), y0 + int(round(height * units))))
    if units is None or die is None or len(macros) == 0:
        fail(f"{design}: no units, die area or macros")
    return units, die, sorted(macros)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    table = [header] + rows
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def gcell_grid(gcells, die):
    sizes = sorted(x1 - x0 for _, x0, _, x1, _, _, _, _ in gcells)
    size = sizes[len(sizes) // 2]
    return size, (die[2] - die[0]) // size, (die[3] - die[1]) // size


def tiles(gcells, die):
    tracks = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    count = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    tile_w = (die[2] - die[0]) / COLUMNS
    tile_h = (die[3] - die[1]) / ROWS
    for _, x0, y0, x1, y1, _, _, over in gcells:
        column = min(int(((x0 + x1) / 2 - die[0]) / tile_w), COLUMNS - 1)
        row = ROWS - 1 - min(int(((y0 + y1) / 2 - die[1]) / tile_h), ROWS - 1)
        tracks[row, column] += over
        count[row, column] += 1
    return tracks, count


def worst(gcells):
    _, _, _, _, _, capacity, usage, over = max(gcells, key=lambda g: (g[7], g[6], -g[1], -g[2]))
    return over, usage, capacity


def summary(states, layers, final_layers, die, units):
    text = []
    size, columns, rows = gcell_grid(states[0][1], die)
    total = columns * rows
    text.append(f"gcell {size / units:.2f} um, grid {columns} x {rows} = {total:,} gcells")

    header = ["State", "Gcells H", "Gcells V", "Tracks H", "Tracks V", "Tracks", "Worst", "Over 100% H", "Over 100% V"]
    body = []
    for name, gcells in states:
        horizontal = [g for g in gcells if g[0] == "Horizontal"]
        vertical = [g for g in gcells if g[0] == "Vertical"]
        body.append([name, f"{len(horizontal):,}", f"{len(vertical):,}",
                     f"{sum(g[7] for g in horizontal):,}", f"{sum(g[7] for g in vertical):,}",
                     f"{sum(g[7] for g in gcells):,}",
                     "{0} ({1} on {2})".format(*worst(gcells)),
                     f"{100 * len(horizontal) / total:.2f}%", f"{100 * len(vertical) / total:.2f}%"])
    text.append(rst_table(header, body))

    tile_w = (die[2] - die[0]) / COLUMNS / units
    tile_h = (die[3] - die[1]) / ROWS / units
    for name, gcells in states:
        tracks, count = tiles(gcells, die)
        header = ["y (um)"] + [f"{column * tile_w:.0f}" for column in range(COLUMNS)]
        body = []
        for row in range(ROWS):
            low = (ROWS - 1 - row) * tile_h
            body.append([f"{low:.0f}-{low + tile_h:.0f}"] +
                        [f"{tracks[row, column]}" if tracks[row, column] else "." for column in range(COLUMNS)])
        text.append(f"overflow tracks by tile, {name}")
        text.append(rst_table(header, body))

    header = ["Layer", "Dir", "Tracks", "Adjusted", "Demand", "Usage", "Overflow", "Free routed"]
    body = []
    for name in LAYERS:
        layer = layers[name]
        free = final_layers[name]["original"]
        body.append([name, layer["direction"][0], f"{layer['original']:,}", f"{layer['derated']:,}",
                     f"{layer['demand']:,}", f"{layer['usage']:.1f}%", f"{layer['overflow']:,}",
                     f"{free:,} ({100 * free / layer['original']:.1f}%)"])
    text.append(rst_table(header, body))
    return "\n\n".join(text) + "\n"


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def mvg_text(text):
    return text.replace("\\", "\\\\").replace("'", "\\'")


def owner_label(name):
    match = re.match(r"(?:u_core\.)?g_\w+\[(\d+)\]\.u_(\w+)\.u_macro$", name)
    return f"{match.group(2)} {match.group(1)}" if match else ""


def colour_of(direction, over):
    if direction == "Vertical":
        return VERTICAL_COLOUR
    return HORIZONTAL_COLOURS[min(over, len(HORIZONTAL_COLOURS)) - 1]


def picture(states, macros, die, units, title, out, comment, groups=()):
    die_w = (die[2] - die[0]) / units
    die_h = (die[3] - die[1]) / units
    width = int(np.ceil(die_w * SCALE))
    height = int(np.ceil(die_h * SCALE))
    canvas_w = width + 2 * MARGIN
    canvas_h = TITLE_H + len(states) * (height + PANEL_GAP) + LEGEND_H
    canvas = np.full((canvas_h, canvas_w, 3), 255, dtype=np.uint8)
    lines = [f"font '{FONT}'", "stroke-antialias 0", "text-antialias 1"]
    lines.append("stroke none fill black font-size 14 text-anchor start")
    lines.append(f"text {MARGIN},{TITLE_H - 10} '{mvg_text(title)}'")

    for panel, (name, gcells) in enumerate(states):
        left = MARGIN
        top = TITLE_H + panel * (height + PANEL_GAP) + 18

        def px(x):
            return left + (x - die[0]) / units * SCALE

        def py(y):
            return top + height - (y - die[1]) / units * SCALE

        # macros under the markers
        for _, _, x0, y0, x1, y1 in macros:
            canvas[int(round(py(y1))):int(round(py(y0))), int(round(px(x0))):int(round(px(x1)))] = (232, 232, 232)

        # Markers are drawn larger than a gcell, so that single ones show, and
        # the larger overflow is drawn last.
        for direction, x0, y0, x1, y1, _, _, over in sorted(gcells, key=lambda g: (g[0] == "Vertical", g[7], g[1], g[2])):
            centre_x = int(round((px(x0) + px(x1)) / 2))
            centre_y = int(round((py(y0) + py(y1)) / 2))
            half = 2 if over < 3 else 3
            canvas[max(centre_y - half, 0):centre_y + half + 1, max(centre_x - half, 0):centre_x + half + 1] = colour_of(direction, over)

        tracks, _ = tiles(gcells, die)
        lines.append("stroke none fill black font-size 12 text-anchor start")
        lines.append(f"text {left},{top - 5} '{mvg_text(name)}'")
        lines.append("fill none stroke '#b8b8b8' stroke-width 1")
        for column in range(1, COLUMNS):
            x = left + column * width / COLUMNS
            lines.append(f"line {x:.1f},{top} {x:.1f},{top + height}")
        for row in range(1, ROWS):
            y = top + row * height / ROWS
            lines.append(f"line {left},{y:.1f} {left + width},{y:.1f}")
        lines.append("fill none stroke '#303030' stroke-width 1")
        for _, master, x0, y0, x1, y1 in macros:
            lines.append(f"rectangle {px(x0):.1f},{py(y1):.1f} {px(x1):.1f},{py(y0):.1f}")
        lines.append(f"rectangle {left - 1},{top - 1} {left + width},{top + height}")
        lines.append("stroke none fill '#505050' font-size 9 text-anchor middle")
        for macro, master, x0, y0, x1, y1 in macros:
            centre_x = (px(x0) + px(x1)) / 2
            centre_y = (py(y0) + py(y1)) / 2
            lines.append(f"text {centre_x:.1f},{centre_y - 2:.1f} '{MACRO_LABELS.get(master, master)}'")
            lines.append(f"text {centre_x:.1f},{centre_y + 10:.1f} '{mvg_text(owner_label(macro))}'")
        lines.append("fill black font-size 10 text-anchor start")
        for row in range(ROWS):
            for column in range(COLUMNS):
                if tracks[row, column]:
                    x = left + column * width / COLUMNS + 3
                    y = top + row * height / ROWS + 12
                    lines.append(f"text {x:.1f},{y:.1f} '{tracks[row, column]}'")

    # spare group centres on the last panel
    if groups:
        left = MARGIN
        top = TITLE_H + (len(states) - 1) * (height + PANEL_GAP) + 18
        lines.append(f"fill none stroke '{GROUP_COLOUR}' stroke-width 1.5")
        for x, y in groups:
            centre_x = left + x * SCALE
            centre_y = top + height - y * SCALE
            lines.append(f"circle {centre_x:.1f},{centre_y:.1f} {centre_x + 4:.1f},{centre_y:.1f}")

    legend_y = canvas_h - LEGEND_H + 8
    x = MARGIN
    lines.append("font-size 11 text-anchor start")
    entries = [(colour, f"H over by {number + 1}{'+' if number == 3 else ''}") for number, colour in enumerate(HORIZONTAL_COLOURS)]
    entries.append((VERTICAL_COLOUR, "V over"))
    for colour, label in entries:
        lines.append("stroke '#303030' stroke-width 1 fill 'rgb(%d,%d,%d)'" % colour)
        lines.append(f"rectangle {x},{legend_y} {x + 10},{legend_y + 10}")
        lines.append("stroke none fill black")
        lines.append(f"text {x + 15},{legend_y + 10} '{label}'")
        x += 110
    if groups:
        lines.append(f"stroke '{GROUP_COLOUR}' stroke-width 1.5 fill none")
        lines.append(f"circle {x + 5},{legend_y + 5} {x + 9},{legend_y + 5}")
        lines.append("stroke none fill black")
        lines.append(f"text {x + 15},{legend_y + 10} 'spare group'")
    lines.append(f"text {MARGIN},{legend_y + 28} 'One mark per gcell over its adjusted capacity, H and V by the "
                 f"direction of the edges. Numbers: tracks over per tile of a 10 x 5 grid. Grey: SRAM macros.'")

    with tempfile.TemporaryDirectory() as work:
        base = os.path.join(work, "base.ppm")
        with open(base, "wb") as image:
            image.write(f"P6\n{canvas_w} {canvas_h}\n255\n".encode())
            image.write(canvas.tobytes())
        # ImageMagick's usual policy refuses a drawing read from a file.
        subprocess.run(["convert", base, "-draw", "\n".join(lines),
                        "-set", "comment", comment,
                        "-define", "png:exclude-chunks=date,time", out], check=True)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--first-report", required=True)
    parser.add_argument("--tree-report", required=True)
    parser.add_argument("--repair-markers", required=True)
    parser.add_argument("--final-markers", required=True)
    parser.add_argument("--repair-log", required=True)
    parser.add_argument("--final-log", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--comment", required=True)
    parser.add_argument("--start-markers", help="markers of the layout that an ECO started from")
    parser.add_argument("--start-name", default="start of the ECO")
    parser.add_argument("--final-name", default="final, after ECO")
    parser.add_argument("--groups", help="spare group centres (group, x_um, y_um), drawn on the last panel")
    args = parser.parse_args()

    units, die, macros = read_macros(args.design, args.lef)
    states = [
        ("first global route", read_report(args.first_report, units)),
        ("after repair", read_markers(args.repair_markers)),
        ("after routed tree", read_report(args.tree_report, units)),
    ]
    if args.start_markers:
        states.append((args.start_name, read_markers(args.start_markers)))
    states.append((args.final_name, read_markers(args.final_markers)))
    layers = read_log(args.repair_log)
    final_layers = read_log(args.final_log)

    with open(args.summary, "w") as out:
        out.write(summary(states, layers, final_layers, die, units))

    # With a start layout the map compares its final state with the ECO's,
    # otherwise the state after repair with the final one.
    shown = (states[3], states[4]) if args.start_markers else (states[1], states[3])
    drawn = [(f"Run {args.run}, {name}: {sum(g[7] for g in gcells):,} tracks over on {len(gcells):,} gcells", gcells)
             for name, gcells in shown]
    groups = []
    if args.groups:
        with open(need(args.groups)) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                groups.append((float(row["x_um"]), float(row["y_um"])))
        if not groups:
            fail(f"{args.groups} lists no group")
    picture(drawn, macros, die, units,
            f"ibiza_gnn global-route overflow over adjusted capacity, run {args.run}", args.out, args.comment, groups)
    print(f"congestion map: {args.out}, tables: {args.summary}")


if __name__ == "__main__":
    main()
