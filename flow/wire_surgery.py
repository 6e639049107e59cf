#!/usr/bin/env python3
# ==============================================================================
# wire_surgery.py
# Start wires cut back from the pins a fix frees
# ==============================================================================

import argparse
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------


def read_tech(path):
    """Default widths of the routing layers and the shapes of the vias"""
    widths, vias = {}, {}
    layer = via = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and via is None:
                widths.setdefault(layer, int(round(float(words[1]) * 1000)))
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via, current = words[1], None
                vias[via] = []
            elif via and words[0] == "LAYER":
                current = words[1]
            elif via and words[0] == "RECT" and current:
                box = [int(round(float(value) * 1000)) for value in words[1:5]]
                vias[via].append((current, box))
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return widths, vias


def read_cells(paths):
    """Size and pin shapes of every cell"""
    cells = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": (0, 0), "pins": {}}
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (int(round(float(words[1]) * 1000)), int(round(float(words[3]) * 1000)))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = []
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT" and layer:
                    box = [int(round(float(value) * 1000)) for value in words[1:5]]
                    cells[macro]["pins"][pin].append((layer, box))
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = layer = None
                    elif words[1] == macro:
                        macro = None
    return cells


def place_box(box, origin, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    else:
        raise SystemExit("wire surgery: orientation %s not handled" % orient)
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return [origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1]]


# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------


def element_shapes(element, widths, vias):
    """Centre lines and points of one DEF routing element, by metal layer. A
    wire is a segment, a via a point on both of its metals, and a patch a
    point on its layer."""
    words = element.replace("+ ROUTED", "").replace("NEW", "", 1).strip().rstrip(";").split()
    layer = words[0]
    text = " ".join(words[1:])
    points = []
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", re.sub(r"RECT\s*\([^)]*\)", "", text)):
        last = points[-1] if points else None
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    shapes = []
    via = re.search(r"\b(VIA\d\d)\b", text)
    if via:
        metals = [via_layer for via_layer, _ in vias[via.group(1)] if via_layer.startswith("M")]
        for metal in dict.fromkeys(metals):
            shapes.append((metal, points[-1], points[-1]))
        shapes.append(("V" + via.group(1)[3], points[-1], points[-1]))
    elif "RECT" in text:
        shapes.append((layer, points[0], points[0]))
    else:
        for start, end in zip(points, points[1:]):
            shapes.append((layer, start, end))
    return shapes


def on_line(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
            and min(start[1], end[1]) <= point[1] <= max(start[1], end[1])
            and (start[0] == end[0] or start[1] == end[1]))


def is_via(line):
    return re.search(r"\bVIA\d\d\b", line) is not None


def is_wire(line):
    return not is_via(line) and "RECT" not in line


def connected(first, second):
    """Joined as the router joins them: an end or a point of one on the
    centre line of the other, on the same metal"""
    for layer_a, start_a, end_a in first:
        for layer_b, start_b, end_b in second:
            if layer_a != layer_b or not layer_a.startswith("M"):
                continue
            if (on_line(start_a, start_b, end_b) or on_line(end_a, start_b, end_b)
                    or on_line(start_b, start_a, end_a) or on_line(end_b, start_a, end_a)):
                return True
    return False


def on_pin(shapes, pin):
    """True when a point or wire of the element lies on a pin shape"""
    for layer, start, end in shapes:
        for pin_layer, box in pin:
            if layer != pin_layer:
                continue
            if (min(start[0], end[0]) <= box[2] and box[0] <= max(start[0], end[0])
                    and min(start[1], end[1]) <= box[3] and box[1] <= max(start[1], end[1])):
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description="start wires cut back from freed pins")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the edited layout")
    parser.add_argument("--links", required=True, help="TSV of the connections lost and gained")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layers", required=True, help="comma list of the layers the fix may change")
    parser.add_argument("--out", required=True, help="DEF with the start wires cut back")
    parser.add_argument("--anchors", required=True, help="TSV of the wire each gained pin joins")
    parser.add_argument("--report", required=True, help="TSV of the elements removed")
    parser.add_argument("--anchor-length", type=int, default=400, help="shortest wire a new pin joins, in DEF units")
    parser.add_argument("--whole", default="", help="regular expression of the nets routed whole where they lie on the fix's layers")
    args = parser.parse_args()

    widths, vias = read_tech(args.tech_lef)
    cells = read_cells(args.lef)
    allowed = set(args.layers.split(","))

    lost, gained = {}, {}
    with open(args.links) as handle:
        next(handle)
        for line in handle:
            change, net, cell, pin = line.rstrip("\n").split("\t")
            (lost if change == "lost" else gained).setdefault(net, []).append((cell, pin))

    with open(args.def_path) as handle:
        lines = handle.read().split("\n")

    places = {}
    for line in lines:
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIRM|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))

    def pin_shapes(cell, pin):
        master, origin, orient = places[cell]
        return [(layer, place_box(box, origin, orient, cells[master]["size"]))
                for layer, box in cells[master]["pins"][pin]]

    # Net blocks of the NETS section: their connections and routing elements
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS")
    blocks, index = {}, start + 1
    while index < end:
        match = re.match(r"^\s*-\s+(\S+)", lines[index])
        if not match:
            index += 1
            continue
        name = match.group(1).replace("\\", "")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        blocks[name] = (first, index)
        index += 1

    removed_lines = set()
    report = open(args.report, "w")
    report.write("# generated by flow/wire_surgery.py\n")
    report.write("net\treason\telement\n")
    anchors = open(args.anchors, "w")
    anchors.write("# generated by flow/wire_surgery.py\n")
    anchors.write("net\tlayer\tx1\ty1\tx2\ty2\tpins\n")

    for net in sorted(set(lost) | set(gained)):
        if net not in blocks:
            if net in lost:
                raise SystemExit("wire surgery: no net %s in the DEF" % net)
            continue
        first, last = blocks[net]
        text = " ".join(lines[first:last + 1])
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
        kept_pins = [(cell.replace("\\", ""), pin) for cell, pin in connections if cell != "PIN"]
        elements = [(number, lines[number]) for number in range(first, last + 1)
                    if re.match(r"^\s*(\+ ROUTED|NEW)\s", lines[number])]
        if not elements:
            if net in gained:
                continue
            raise SystemExit("wire surgery: %s has no route" % net)
        shapes = {number: element_shapes(line, widths, vias) for number, line in elements}

        # A tie net of a spare group is cut back in one piece: it is routed
        # again whole, so that no stub of a freed pin is left on it.
        if args.whole and re.search(args.whole, net) \
                and all({shape[0] for shape in shapes[number]} <= allowed for number in shapes):
            for number in sorted(shapes):
                removed_lines.add(number)
                report.write("%s\trouted whole\t%s\n" % (net, lines[number].strip()))
            continue
        kept = [pin_shapes(cell, pin) for cell, pin in kept_pins if (cell, pin) not in gained.get(net, [])]
        freed = [pin_shapes(cell, pin) for cell, pin in lost.get(net, [])]

        # Elements on a freed pin go. Elements on the fix's layers then go too
        # where the pins and the wires on other layers stay joined without
        # them. A wire that touches a via of another layer stays, so that the
        # via keeps its landing, and a patch stays while it touches a wire.
        live = set(shapes)
        pinned = {number for number in live if any(on_pin(shapes[number], pin) for pin in kept)}
        for number in sorted(live - pinned):
            if any(on_pin(shapes[number], pin) for pin in freed):
                live.discard(number)
                removed_lines.add(number)
                report.write("%s\tfreed pin\t%s\n" % (net, lines[number].strip()))
        if net in lost:
            neighbours = {number: {other for other in shapes if other != number and connected(shapes[number], shapes[other])}
                          for number in shapes}
            outside = {number for number in live if not {shape[0] for shape in shapes[number]} <= allowed}
            landings = {number for number in live if number not in outside and is_wire(lines[number])
                        and any(other in outside and is_via(lines[other]) for other in neighbours[number])}
            required = (outside | landings | pinned) & live

            def groups(members):
                seen, count = set(), 0
                for start in required & members:
                    if start in seen:
                        continue
                    count += 1
                    stack = [start]
                    while stack:
                        item = stack.pop()
                        if item in seen:
                            continue
                        seen.add(item)
                        stack.extend(neighbours[item] & members)
                return count

            changed = True
            while changed:
                changed = False
                base = groups(live)
                for number in sorted(live - required):
                    if "RECT" in lines[number] and neighbours[number] & live:
                        continue
                    if groups(live - {number}) <= base:
                        live.discard(number)
                        removed_lines.add(number)
                        report.write("%s\tdangling\t%s\n" % (net, lines[number].strip()))
                        changed = True

        # The wire that gained pins join: the nearest kept wire on a fix layer
        if net in gained:
            targets = [pin_shapes(cell, pin) for cell, pin in gained[net]]
            centre = [sum((box[0] + box[2]) / 2 for pin in targets for _, box in pin[:1]) / len(targets),
                      sum((box[1] + box[3]) / 2 for pin in targets for _, box in pin[:1]) / len(targets)]
            # Wires shorter than anchor_length leave the router too little
            # room, so a short wire serves only where no long one is kept.
            best = None
            for number in live:
                if not is_wire(lines[number]):
                    continue
                for layer, start, end in shapes[number]:
                    if layer not in allowed or not layer.startswith("M"):
                        continue
                    half = widths[layer] // 2
                    box = [min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                           max(start[0], end[0]) + half, max(start[1], end[1]) + half]
                    short = max(box[2] - box[0], box[3] - box[1]) < args.anchor_length
                    distance = max(box[0] - centre[0], 0, centre[0] - box[2]) + max(box[1] - centre[1], 0, centre[1] - box[3])
                    if best is None or (short, distance) < best[0]:
                        best = ((short, distance), layer, box)
            # A net left with no wire, and nothing off the fix's layers, is
            # routed whole by the fix.
            if best is None and all({shape[0] for shape in shapes[number]} <= allowed for number in live):
                for number in sorted(live):
                    removed_lines.add(number)
                    report.write("%s\trouted whole\t%s\n" % (net, lines[number].strip()))
                live.clear()
                continue
            if best is None:
                raise SystemExit("wire surgery: %s keeps no wire on the fix's layers for its new pins" % net)
            anchors.write("%s\t%s\t%d\t%d\t%d\t%d\t%s\n" % (net, best[1], *best[2],
                          ",".join("%s/%s" % pin for pin in gained[net])))
    report.close()
    anchors.close()

    # Rewrite: a net whose first element went starts with the next one
    out_lines = []
    pending_routed = False
    for number, line in enumerate(lines):
        if number in removed_lines:
            if line.lstrip().startswith("+ ROUTED"):
                pending_routed = True
            if line.rstrip().endswith(";"):
                if out_lines[-1].rstrip().endswith(";"):
                    raise SystemExit("wire surgery: a net lost its whole route")
                out_lines[-1] = out_lines[-1].rstrip() + " ;"
                pending_routed = False
            continue
        if pending_routed and re.match(r"^\s*NEW\s", line):
            line = line.replace("NEW", "+ ROUTED", 1)
            pending_routed = False
        out_lines.append(line)
    with open(args.out, "w") as out:
        out.write("\n".join(out_lines))
    print("wire surgery: %d elements removed from %d nets" % (len(removed_lines), len(lost)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
