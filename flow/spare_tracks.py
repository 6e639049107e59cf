#!/usr/bin/env python3
# ==============================================================================
# spare_tracks.py
# Held spare tracks of the spare groups
# ==============================================================================

import argparse
import math
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from free_tracks import (FIXED, Design, InputError, Store, Tech, TrackIndex, def_blockage,  # noqa: E402
                         def_component, def_pin, def_special_net, def_statements, fail, place_rect,
                         read_def, read_lef, read_setting)

LAYERS       = ["M2", "M3"]
SOURCES      = ["macro", "power", "cell", "pin", "blockage"]
TABLE_HEADER = "group\tlayer\thold\ttrack_um\tfrom_um\tto_um\tshift_um\tnote"
REGISTER     = re.compile(r"^(SDF[HL]|DFF[HL]|DFFASRHQN|ASYNC_DFFH|DHL|DLL)")
OUTPUT_PINS  = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

# A wide group stands by the output stream, whose registers and the cells of
# the m_axis_tready cone are the block's worst setup class. A held M2 row
# freezes the cells of the families with M2 pin shapes for every repair, so
# no wide group's M2 track runs over such a cell of that class.
KEEP_PORT    = "m_axis_tready"
KEEP_DEPTH   = 16
FAMILY       = re.compile(r"x[0-9p]+(DC|f)?_ASAP7_75t_\w+$")

# Cells reach their M1 pins through M2, so a cell row keeps at most one held
# M2 track, and a wide group spreads its M2 tracks over as many rows.
ROW_LAYERS   = ["M2"]

# Tracks are searched this far to either side of the group centre, and a
# span slides along its track in steps of one track pitch.
SEARCH_UM = 3.0

# A wide group's tracks may lie anywhere across the 10 um box that its free
# tracks are counted on.
WIDE_SEARCH_UM = 5.0
STEP_UM   = 0.036


def read_plan(path):
    """Group names of the spare plan, in plan order"""
    try:
        with open(path) as plan:
            lines = plan.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("group\t"):
        fail(f"{path}:1: header does not begin with group")
    groups = []
    for number, line in enumerate(lines[1:], start=2):
        name = line.split("\t")[0]
        if not re.fullmatch(r"g\d+", name):
            fail(f"{path}:{number}: unparsed line: {line}")
        if name not in groups:
            groups.append(name)
    if not groups:
        fail(f"{path}: no groups")
    return groups


# ------------------------------------------------------------------------------
# Shapes by source and the spare cells
# ------------------------------------------------------------------------------

def read_sources(path, tech, layers, prefixes, units):
    """Fixed shapes split by their source, the spare cell outlines and the
    register centres of each unit"""
    stores = {source: Store(tech, layers) for source in SOURCES}
    scratch = Design()
    pattern = re.compile(rf"^(?:{'|'.join(re.escape(prefix) for prefix in prefixes)})(g\d+)_")
    cells = {}
    registers = {unit: [] for unit in units}
    outlines = {}
    nets = {}
    rows = set()
    section = None
    for line, words in def_statements(path):
        where = f"{path}:{line}"
        if not words:
            continue
        if section is None and words[0] == "ROW":
            try:
                rows.add(int(words[4]))
            except (ValueError, IndexError):
                fail(f"{where}: row unparsed")
            continue
        if words[0] == "END" and words[1:] == [section]:
            section = None
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "SPECIALNETS", "PINS", "BLOCKAGES", "FILLS", "NETS"):
                section = words[0]
            continue
        try:
            if section == "NETS":
                if words[0] == "-":
                    nets[words[1]] = [(words[index + 1], words[index + 2])
                                      for index, word in enumerate(words) if word == "(" and words[index + 3] == ")"]
                continue
            if section == "COMPONENTS":
                master = tech.macros.get(words[2])
                if master is None:
                    fail(f"{where}: component {words[1]} of unknown master {words[2]}")
                source = "macro" if master["class"] == "BLOCK" else "cell"
                def_component(words, where, tech, stores[source], scratch)
                match = pattern.match(words[1])
                if match:
                    cells.setdefault(match.group(1), []).append(cell_outline(words, where, master))
                name = words[1].replace("\\", "")
                if master["class"] != "BLOCK":
                    outlines[words[1]] = (words[2], cell_outline(words, where, master))
                for unit in units:
                    if name.startswith(unit) and REGISTER.match(words[2]):
                        outline = cell_outline(words, where, master)
                        registers[unit].append(((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2))
            elif section == "SPECIALNETS":
                def_special_net(words, where, tech, stores["power"], scratch)
            elif section == "PINS":
                def_pin(words, where, tech, stores["pin"], scratch)
            else:
                def_blockage(words, where, tech, stores["blockage"], scratch, section)
        except (ValueError, IndexError):
            fail(f"{where}: {section.lower()} statement {words[1] if len(words) > 1 else ''} unparsed")
    return stores, cells, registers, np.array(sorted(rows), dtype=np.int64), outlines, nets


def cell_outline(words, where, master):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                fail(f"{where}: placement of {words[1]} unparsed")
            x, y = int(words[index + 2]), int(words[index + 3])
            width, height = master["size"]
            return place_rect((0, 0, width, height), words[index + 5], width, height, x, y)
    fail(f"{where}: cell {words[1]} is not placed")


# ------------------------------------------------------------------------------
# Track choice
# ------------------------------------------------------------------------------

def spans(index, layer, across, low, high):
    """Boxes of one track each, from the track coordinates and the span along them"""
    if index.layers[layer]["horizontal"]:
        return np.column_stack((low, across, high, across + 1))
    return np.column_stack((across, low, across + 1, high))


def unblocked(index, layer, across, low, high):
    _, free = index.count(layer, spans(index, layer, across, low, high))
    return free == 1


def choose(fixed, group, layer, centre, cells, half, search, step, die, count=1, rows=None, kept=None):
    """The count nearest unblocked tracks, each with its shift along the track,
    and the tracks and shifts tried"""
    entry = fixed.layers[layer]
    if entry["horizontal"]:
        across, along, lowest, highest = centre[1], centre[0], die[0], die[2]
        first, last = min(cell[0] for cell in cells), max(cell[2] for cell in cells)
    else:
        across, along, lowest, highest = centre[0], centre[1], die[1], die[3]
        first, last = min(cell[1] for cell in cells), max(cell[3] for cell in cells)
    tracks = entry["tracks"]
    near = tracks[np.abs(tracks - across) <= search]
    if not len(near):
        fail(f"group {group} has no {layer} track within {SEARCH_UM:g} um of its centre")
    near = near[np.argsort(np.abs(near - across), kind="stable")]

    # The span may slide only as far as it still covers every cell of the group.
    reach_low = -((along + half - last) // step)
    reach_high = (first - along + half) // step
    counts = sorted(range(reach_low, reach_high + 1), key=lambda count: (abs(count), count))
    shifts = np.array([0] + [count for count in counts if count], dtype=np.int64) * step

    # Unshifted spans first, the others only where none of those is clear
    if count == 1:
        for chosen in (shifts[:1], shifts[1:]):
            if not len(chosen):
                continue
            track = np.tile(near, len(chosen))
            shift = np.repeat(chosen, len(near))
            low = np.maximum(along + shift - half, lowest)
            high = np.minimum(along + shift + half, highest)
            clear = np.flatnonzero(unblocked(fixed, layer, track, low, high))
            if len(clear):
                best = clear[0]
                return [(int(track[best]), int(low[best]), int(high[best]), int(shift[best]))], near, shifts
        return [], near, shifts

    # Several tracks slide together, by the least shift that clears enough of them.
    for shift in shifts:
        low = np.full(len(near), max(along + shift - half, lowest))
        high = np.full(len(near), min(along + shift + half, highest))
        clear = np.flatnonzero(unblocked(fixed, layer, near, low, high))
        if rows is not None:
            row = np.searchsorted(rows, near[clear], "right")
            if kept is not None:
                free_rows = [not any(box[1] == rows[index - 1] and box[0] < high[0] and low[0] < box[2]
                                     for box in kept) if index > 0 else False for index in row]
                clear, row = clear[np.array(free_rows, dtype=bool)], row[np.array(free_rows, dtype=bool)]
            clear = clear[np.unique(row, return_index=True)[1]]
            clear = clear[np.argsort(np.abs(near[clear] - across), kind="stable")]
        if len(clear) >= count:
            return [(int(near[index]), int(low[index]), int(high[index]), int(shift)) for index in clear[:count]], \
                near, shifts
    return [], near, shifts


def cause(sources, layer, near, centre, half, shifts, die, search_um, units):
    """The shapes that block every track tried, by source"""
    entry = sources["macro"].layers[layer]
    along = centre[0] if entry["horizontal"] else centre[1]
    lowest, highest = (die[0], die[2]) if entry["horizontal"] else (die[1], die[3])
    low = np.full(len(near), max(along - half, lowest))
    high = np.full(len(near), min(along + half, highest))
    blocked = {source: ~unblocked(index, layer, near, low, high) for source, index in sources.items()}
    slide = int(np.abs(shifts).max()) / units
    also = f", also slid up to {slide:.2f} um" if slide else ""
    if blocked["macro"].all():
        return f"every track within {search_um:g} um crosses a macro{also}"
    counts = [f"{int(blocked[source].sum())} {label}" for source, label in
              (("macro", "by a macro"), ("power", "by power shapes"), ("cell", "by cell pins"),
               ("pin", "by block pins"), ("blockage", "by blockages")) if blocked[source].any()]
    return (f"every track within {search_um:g} um is blocked{also}, "
            f"of the {len(near)} centred spans " + ", ".join(counts))


# ------------------------------------------------------------------------------
# Wide groups
# ------------------------------------------------------------------------------

def port_cone(nets, outlines, port, depth):
    """Cells that a port reaches through logic, up to the registers, and the
    registers at its end"""
    loads = {}
    drives = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drives.setdefault(instance, []).append(net)
            else:
                loads.setdefault(net, []).append(instance)
    start = [net for net, connections in nets.items() if ("PIN", port) in connections]
    if len(start) != 1:
        fail(f"port {port} is on {len(start)} nets")
    reached = set()
    frontier = start
    for _ in range(depth):
        following = []
        for net in frontier:
            for instance in loads.get(net, []):
                if instance in reached or instance not in outlines:
                    continue
                reached.add(instance)
                if not REGISTER.match(outlines[instance][0]):
                    following.extend(drives.get(instance, []))
        frontier = following
    return reached


def wide_groups(registers, centres, share):
    """Groups that are the nearest group of at least the share of a unit's registers"""
    names = list(centres)
    points = np.array([centres[name] for name in names], dtype=float)
    found = {}
    for unit, cells in registers.items():
        if not cells:
            fail(f"no register name begins with {unit}")
        cells = np.array(cells, dtype=float)
        distance = np.hypot(cells[:, None, 0] - points[None, :, 0], cells[:, None, 1] - points[None, :, 1])
        nearest = np.bincount(np.argmin(distance, axis=1), minlength=len(names))
        chosen = [(names[index], int(nearest[index])) for index in np.flatnonzero(nearest >= share * len(cells))]
        if not chosen:
            fail(f"no group is the nearest of {share:g} of the {len(cells)} registers of {unit}")
        for name, count in chosen:
            found.setdefault(name, []).append((unit, count, len(cells)))
    return found


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Held spare tracks of the spare groups")
    parser.add_argument("--def", dest="design", required=True, help="DEF of the stage before routing")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, repeated")
    parser.add_argument("--plan", required=True, help="spare plan TSV")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--wide-unit", action="append", default=[],
                        help="name prefix of a unit whose nearest groups are wide, repeated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    began = time.time()

    half_um = float(read_setting(args.settings, "spare_track_half"))
    prefixes = [read_setting(args.settings, name) for name in ("spare_prefix", "spare_tie_prefix")]
    wide_count = int(read_setting(args.settings, "spare_wide_tracks"))
    wide_layers = read_setting(args.settings, "spare_wide_layers").split()
    wide_share = float(read_setting(args.settings, "spare_wide_share"))
    layers = list(dict.fromkeys(LAYERS + wide_layers))
    planned = read_plan(args.plan)

    tech = Tech()
    read_lef(args.tech_lef, tech)
    for path in args.lef:
        read_lef(path, tech)
    for layer in layers:
        if layer not in tech.layers or tech.layers[layer]["type"] != "ROUTING":
            fail(f"{args.tech_lef}: no routing layer {layer}")

    store = Store(tech, layers)
    design = read_def(args.design, tech, store)
    units = design.units
    digits = round(math.log10(units))
    if 10 ** digits != units:
        fail(f"{args.design}: DEF units {units} are not a power of ten")
    fixed = TrackIndex(tech, design, store, layers, (FIXED,))
    stores, cells, registers, rows_y, placed, nets = read_sources(args.design, tech, layers, prefixes,
                                                                    args.wide_unit)
    sources = {source: TrackIndex(tech, design, stores[source], layers, (FIXED,)) for source in SOURCES}
    parsed = time.time()

    # Groups against the plan
    missing = [group for group in planned if group not in cells]
    if missing:
        fail(f"{args.design}: group {', '.join(missing)} of the plan has no cells")
    unknown = sorted(group for group in cells if group not in planned)
    if unknown:
        fail(f"{args.design}: group {', '.join(unknown)} is not in the plan")

    centres = {}
    for group in planned:
        outlines = cells[group]
        centre = (round(sum((cell[0] + cell[2]) // 2 for cell in outlines) / len(outlines)),
                  round(sum((cell[1] + cell[3]) // 2 for cell in outlines) / len(outlines)))
        for name, _, outline in design.macros:
            if outline[0] < centre[0] < outline[2] and outline[1] < centre[1] < outline[3]:
                fail(f"group {group} is centred at ({centre[0] / units:g}, {centre[1] / units:g}) um "
                     f"over macro {name}")
        centres[group] = centre
    wide = wide_groups(registers, centres, wide_share) if args.wide_unit else {}
    kept = []
    if wide:
        cone = port_cone(nets, placed, KEEP_PORT, KEEP_DEPTH)
        if not cone:
            fail(f"port {KEEP_PORT} reaches no cell")
        families = {FAMILY.sub("", name) for name, macro in tech.macros.items()
                    if macro["class"] != "BLOCK" and any(shape[0] == "M2" for shape in macro["shapes"])}
        kept = [outline for name, (master, outline) in placed.items()
                if (name in cone or name.replace("\\", "").startswith("u_stream_out.m_axis_"))
                and FAMILY.sub("", master) in families]
        print(f"  {len(kept)} cells of the {KEEP_PORT} cone and east output registers with M2 pin families "
              f"kept off wide M2 rows")

    half = round(half_um * units)
    search = round(SEARCH_UM * units)
    step = round(STEP_UM * units)
    rows = []
    tally = {layer: {"centred": 0, "shifted": 0, "none": 0} for layer in layers}
    for group in planned:
        is_wide = group in wide
        hold = "wide" if is_wide else "single"
        for layer in (layers if is_wide else LAYERS):
            count = wide_count if is_wide and layer in wide_layers else 1
            reach = round(WIDE_SEARCH_UM * units) if is_wide else search
            found, near, shifts = choose(fixed, group, layer, centres[group], cells[group], half, reach, step,
                                         design.die, count, rows_y if layer in ROW_LAYERS else None,
                                         kept if is_wide and layer in ROW_LAYERS else None)
            if is_wide and len(found) < count:
                fail(f"wide group {group} has no span on which {count} {layer} tracks within {WIDE_SEARCH_UM:g} um "
                     f"of its centre are clear")
            if not found:
                note = cause(sources, layer, near, centres[group], half, shifts, design.die, SEARCH_UM, units)
                rows.append(f"{group}\t{layer}\t{hold}\t-\t-\t-\t-\tnone, {note}")
                tally[layer]["none"] += 1
                continue
            for across, low, high, shift in found:
                note = "shifted" if shift else "centred"
                tally[layer][note] += 1
                rows.append(f"{group}\t{layer}\t{hold}\t" + "\t".join(
                    f"{value / units:.{digits}f}" for value in (across, low, high, shift)) + f"\t{note}")

    # Table
    try:
        with open(args.out, "w") as out:
            out.write(TABLE_HEADER + "\n" + "\n".join(rows) + "\n")
    except OSError as error:
        fail(f"cannot write {args.out}: {error.strerror}")

    print(f"Spare tracks of {args.design}: {len(planned)} groups, spans of {2 * half_um:g} um, "
          f"tracks within {SEARCH_UM:g} um of the centre")
    for layer in layers:
        counts = tally[layer]
        print(f"  {layer}: {counts['centred']} centred, {counts['shifted']} shifted, {counts['none']} none")
    for group, shares in wide.items():
        x, y = (value / units for value in centres[group])
        print(f"  wide group {group} at ({x:.3f}, {y:.3f}) um, {wide_count} tracks on {', '.join(wide_layers)}, "
              "nearest of " + ", ".join(f"{count} of {total} {unit} registers" for unit, count, total in shares))
    for row in rows:
        fields = row.split("\t")
        if fields[3] == "-":
            print(f"  {fields[0]} {fields[1]}: {fields[7]}")
    print(f"Run time: {parsed - began:.0f} s reading, {time.time() - parsed:.0f} s choosing")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"spare_tracks: {error}")
