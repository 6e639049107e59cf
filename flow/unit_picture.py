#!/usr/bin/env python3
# ==============================================================================
# unit_picture.py
# Placement picture with the units in colours
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Instance names are matched with the DEF escapes removed, first match wins.
UNITS = [
    ("Node lane 0",                          (31, 79, 209),   r"u_core\.g_lane\[0\]\.u_lane\."),
    ("Node lane 1",                          (63, 169, 245),  r"u_core\.g_lane\[1\]\.u_lane\."),
    ("Node lane 2",                          (0, 179, 164),   r"u_core\.g_lane\[2\]\.u_lane\."),
    ("Gather units",                         (243, 156, 18),  r"u_core\.u_gather_\w+\."),
    ("Projection banks, bank write",         (44, 160, 44),   r"u_core\.(g_bank\[\d+\]\.u_bank|u_bank_write)\."),
    ("Weight broadcast, weight memories",    (214, 39, 40),   r"(u_core\.u_weight_broadcast|g_set\[\d+\]\.u_weights)\."),
    ("Graph builder, maps, neighbor lists",  (140, 86, 75),   r"(u_builder|g_copy\[\d+\]\.u_\w+)\."),
    ("Config loader",                        (227, 119, 194), r"u_config\."),
    ("Input stream",                         (20, 20, 20),    r"u_stream_in\."),
    ("Pool, output head, queue, out stream", (148, 103, 189), r"(u_core\.u_pool|u_core\.u_output_head|u_queue|u_stream_out)\."),
    ("Sequencer",                            (188, 189, 34),  r"u_core\.u_sequencer\."),
]
OTHER_NAME   = "Other: clock tree, repair buffers, taps"
OTHER_COLOUR = (176, 176, 176)

# Clock tree, repair buffers, port buffers, taps and the reset synchronizer
OTHER_PATTERN = re.compile(r"^(clkbuf_|rebuffer\d|hold\d|load_slew\d|wire\d|input\d|output\d|"
                           r"scan_out_buffer|TAP_|PHY_EDGE_ROW|u_reset\.)|_macro_clock_buffer$")
EMPTY_MASTER  = re.compile(r"^(FILLER|DECAP)")

# Pins whose nets say nothing about the unit of a gate
SKIPPED_PINS   = {"CLK", "GCLK", "SE", "SI"}
MAX_NET_DEGREE = 64

MACRO_LABELS = {
    "fakeram7_64x256": "64x256",
    "fakeram_256x128": "256x128",
    "fakeram7_128x64": "128x64",
}

# ------------------------------------------------------------------------------
# Picture geometry
# ------------------------------------------------------------------------------

SCALE      = 3.5
OVERSAMPLE = 3
MARGIN     = 25
TITLE_H    = 34
LEGEND_ROW = 18
FONT       = "DejaVu-Sans"


def fail(message):
    sys.exit(f"unit_picture: {message}")


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        fail("no macro sizes in the LEF files")
    return sizes, blocks


# ------------------------------------------------------------------------------
# DEF components and nets
# ------------------------------------------------------------------------------

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    units = None
    die = None
    components = []
    nets = []
    section = None
    connections = None
    with open(path) as design:
        for line in design:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue

            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = COMPONENT.match(line)
                if not match:
                    fail(f"unparsed component line: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                components.append((unescape(name), master, int(x), int(y), orient))
                continue

            if line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("    - "):
                connections = []
                nets.append(connections)
                body = line.split(None, 2)[2] if len(line.split()) > 2 else ""
            elif connections is None:
                continue
            else:
                body = line
            head, plus, _ = body.partition("+")
            connections.extend(CONNECTION.findall(head))
            if plus or ";" in head:
                connections = None
    if units is None or die is None or not components or not nets:
        fail(f"{path} lacks units, die area, components or nets")
    return units, die, components, nets


# ------------------------------------------------------------------------------
# Unit of every cell
# ------------------------------------------------------------------------------

def classify(components, nets, blocks):
    patterns = [re.compile(pattern) for _, _, pattern in UNITS]
    other = len(UNITS)
    index = {}
    labels = []
    seeded = []
    for number, (name, master, _, _, _) in enumerate(components):
        index[name] = number
        label = -1
        if OTHER_PATTERN.search(name):
            label = other
        else:
            for unit, pattern in enumerate(patterns):
                if pattern.match(name):
                    label = unit
                    break
        labels.append(label)
        seeded.append(0 <= label < other)

    # cell graph over signal nets
    neighbours = [[] for _ in components]
    for connections in nets:
        members = sorted({index[unescape(inst)] for inst, pin in connections
                          if inst != "PIN" and pin not in SKIPPED_PINS and unescape(inst) in index})
        if len(members) < 2 or len(members) > MAX_NET_DEGREE:
            continue
        for member in members:
            neighbours[member].extend(members)

    # Gates without an RTL name take the unit of the nearest named cells,
    # counted in net hops. Buffers are no seeds and pass the search on, but
    # they are drawn grey.
    distance = np.full(len(components), -1, dtype=np.int64)
    hop_label = np.array(labels)
    frontier = [number for number, seed in enumerate(seeded) if seed]
    distance[frontier] = 0
    level = 0
    while frontier:
        level += 1
        votes = {}
        for number in frontier:
            for neighbour in neighbours[number]:
                if distance[neighbour] < 0:
                    tally = votes.setdefault(neighbour, [0] * other)
                    tally[hop_label[number]] += 1
        frontier = sorted(votes)
        for number in frontier:
            tally = votes[number]
            hop_label[number] = max(range(other), key=lambda unit: (tally[unit], -unit))
            distance[number] = level

    final = []
    for number, (name, master, _, _, _) in enumerate(components):
        if master in blocks or EMPTY_MASTER.match(master):
            final.append(-1)
        elif labels[number] == other:
            final.append(other)
        elif distance[number] >= 0:
            final.append(int(hop_label[number]))
        else:
            final.append(other)
    return final


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def footprint(x, y, orient, size, units):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def owner_label(name):
    match = re.match(r"(?:u_core\.)?g_\w+\[(\d+)\]\.u_(\w+)\.u_macro$", name)
    if not match:
        return ""
    number, part = match.groups()
    return f"{part} {number}"


def mvg_text(text):
    return text.replace("\\", "\\\\").replace("'", "\\'")


def draw(components, labels, sizes, blocks, units, die, out, comment, title):
    die_w = (die[2] - die[0]) / units
    die_h = (die[3] - die[1]) / units
    fine = SCALE * OVERSAMPLE
    fine_w = int(np.ceil(die_w * SCALE)) * OVERSAMPLE
    fine_h = int(np.ceil(die_h * SCALE)) * OVERSAMPLE

    colours = np.array([colour for _, colour, _ in UNITS] + [OTHER_COLOUR], dtype=np.float64)
    raster = np.full((fine_h, fine_w, 3), 255.0)
    macros = []
    counts = [0] * (len(UNITS) + 1)

    for (name, master, x, y, orient), label in zip(components, labels):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        x0, y0, x1, y1 = footprint(x - die[0], y - die[1], orient, sizes[master], units)
        if master in blocks:
            macros.append((name, master, x0, y0, x1, y1))
            continue
        if label < 0:
            continue
        counts[label] += 1
        column0 = int(round(x0 * fine))
        column1 = max(column0 + 1, int(round(x1 * fine)))
        row0 = fine_h - max(int(round(y1 * fine)), int(round(y0 * fine)) + 1)
        row1 = fine_h - int(round(y0 * fine))
        raster[max(row0, 0):row1, column0:column1] = colours[label]

    for name, master, x0, y0, x1, y1 in macros:
        row0 = fine_h - int(round(y1 * fine))
        row1 = fine_h - int(round(y0 * fine))
        raster[row0:row1, int(round(x0 * fine)):int(round(x1 * fine))] = (226, 226, 226)

    picture = raster.reshape(fine_h // OVERSAMPLE, OVERSAMPLE, fine_w // OVERSAMPLE, OVERSAMPLE, 3).mean(axis=(1, 3))
    picture = np.clip(np.round(picture), 0, 255).astype(np.uint8)
    height, width = picture.shape[:2]

    legend_rows = -(-(len(UNITS) + 1) // 3)
    canvas_w = width + 2 * MARGIN
    canvas_h = TITLE_H + height + 12 + legend_rows * LEGEND_ROW + 34
    canvas = np.full((canvas_h, canvas_w, 3), 255, dtype=np.uint8)
    canvas[TITLE_H:TITLE_H + height, MARGIN:MARGIN + width] = picture

    # Outlines, labels and legend
    left, top = MARGIN, TITLE_H
    lines = [f"font '{FONT}'", "stroke-antialias 0", "text-antialias 1"]
    lines.append("fill none stroke black stroke-width 1")
    lines.append(f"rectangle {left - 1},{top - 1} {left + width},{top + height}")
    for name, master, x0, y0, x1, y1 in sorted(macros):
        px0, px1 = left + x0 * SCALE, left + x1 * SCALE
        py0, py1 = top + height - y1 * SCALE, top + height - y0 * SCALE
        lines.append("fill none stroke '#303030' stroke-width 1")
        lines.append(f"rectangle {px0:.1f},{py0:.1f} {px1:.1f},{py1:.1f}")
        centre_x, centre_y = (px0 + px1) / 2, (py0 + py1) / 2
        lines.append("stroke none fill black font-size 9")
        lines.append("text-anchor middle")
        lines.append(f"text {centre_x:.1f},{centre_y - 2:.1f} '{mvg_text(MACRO_LABELS.get(master, master))}'")
        lines.append(f"text {centre_x:.1f},{centre_y + 10:.1f} '{mvg_text(owner_label(name))}'")

    lines.append("stroke none fill black text-anchor start font-size 14")
    lines.append(f"text {MARGIN},{TITLE_H - 12} '{mvg_text(title)}'")
    lines.append("font-size 12 text-anchor middle")
    lines.append(f"text {MARGIN // 2},{top + height // 2 + 4} 'W'")
    lines.append(f"text {canvas_w - MARGIN // 2},{top + height // 2 + 4} 'E'")

    entries = [(name, colour) for name, colour, _ in UNITS] + [(OTHER_NAME, OTHER_COLOUR)]
    column_w = width // 3
    legend_top = top + height + 14
    lines.append("text-anchor start font-size 11")
    for number, (name, colour) in enumerate(entries):
        column, row = number // legend_rows, number % legend_rows
        x = MARGIN + column * column_w
        y = legend_top + row * LEGEND_ROW
        lines.append("stroke '#303030' stroke-width 1 fill 'rgb(%d,%d,%d)'" % colour)
        lines.append(f"rectangle {x},{y} {x + 14},{y + 10}")
        lines.append("stroke none fill black")
        lines.append(f"text {x + 20},{y + 10} '{mvg_text(f'{name} ({counts[number]:,} cells)')}'")
    note_y = legend_top + legend_rows * LEGEND_ROW + 8
    lines.append("stroke '#303030' stroke-width 1 fill 'rgb(226,226,226)'")
    lines.append(f"rectangle {MARGIN},{note_y} {MARGIN + 14},{note_y + 10}")
    lines.append("stroke none fill black")
    lines.append(f"text {MARGIN + 20},{note_y + 10} 'SRAM macros by size: 64x256 fakeram7_64x256, "
                 f"256x128 fakeram_256x128, 128x64 fakeram7_128x64. Gates without an RTL name take "
                 f"the unit of the nearest named cells over the nets.'")

    # The overlay goes on the command line, because the usual security policy
    # of ImageMagick refuses to read a drawing from a file.
    with tempfile.TemporaryDirectory() as work:
        base = os.path.join(work, "base.ppm")
        with open(base, "wb") as image:
            image.write(f"P6\n{canvas_w} {canvas_h}\n255\n".encode())
            image.write(canvas.tobytes())
        subprocess.run(["convert", base, "-draw", "\n".join(lines),
                        "-set", "comment", comment,
                        "-define", "png:exclude-chunks=date,time", out], check=True)
    return counts


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--comment", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    units, die, components, nets = read_def(args.design)
    labels = classify(components, nets, blocks)
    title = f"ibiza_gnn placement by unit, run {args.run} ({os.path.basename(args.design)}), data flow west to east"
    counts = draw(components, labels, sizes, blocks, units, die, args.out, args.comment, title)

    for (name, _, _), count in zip(UNITS, counts):
        print(f"{name:40s} {count:7d}")
    print(f"{OTHER_NAME:40s} {counts[-1]:7d}")
    print(f"picture: {args.out}")


if __name__ == "__main__":
    main()
