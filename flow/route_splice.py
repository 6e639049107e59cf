#!/usr/bin/env python3
# ==============================================================================
# route_splice.py
# Routes of the fix nets, for the wire encoder
# ==============================================================================

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from route_diff import read_routes  # noqa: E402

TOKEN = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


# Wires of a point with its own extension, by net
EXTENDED = set()


def primitives(text, name):
    """Wires, vias and patches of a routing statement, one element each"""
    parts = re.split(r"\+\s+ROUTED\b", text, maxsplit=1)
    if len(parts) < 2:
        raise SystemExit("route splice: %s is not routed" % name)
    body = re.sub(r"\+\s+(USE|SOURCE|WEIGHT|PROPERTY)\s+\S+", "", parts[1]).rstrip(" ;")
    found = []
    for path in re.split(r"\bNEW\b", body):
        words = path.split(None, 1)
        if not words:
            continue
        layer, last, extended = words[0], None, False
        for match in TOKEN.finditer(words[1] if len(words) > 1 else ""):
            if match.group(1) is not None:
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                # A point with its own extension is kept only where the
                # start wire covers the piece, as checked below.
                extended = extended or match.group(3) is not None
                if last is not None and (x, y) != last:
                    found.append(("wire", layer, last, (x, y)))
                    if extended:
                        EXTENDED.add((name, layer, last, (x, y)))
                last = (x, y)
            elif match.group(4) is not None:
                found.append(("rect", layer, last, match.group(4, 5, 6, 7)))
            elif re.match(r"^VIA\d\d$", match.group(8)):
                via = match.group(8)
                found.append(("via", layer, last, via))
                metals = ("M" + via[3], "M" + via[4])
                layer = metals[1] if layer == metals[0] else metals[0]
            else:
                raise SystemExit("route splice: %s: token %s not read" % (name, match.group(8)))
    return found


def points(elements):
    """Every end and via point of the elements, by metal"""
    found = set()
    for kind, layer, start, end in elements:
        found.add((layer, start))
        if kind == "wire":
            found.add((layer, end))
        elif kind == "via":
            found.add(("M" + end[3], start))
            found.add(("M" + end[4], start))
    return found


def split(elements, others):
    """Wires cut at every point of the other elements that lies inside them,
    so that each joint between the two sets is a shared point"""
    result = []
    for kind, layer, start, end in elements:
        if kind != "wire":
            result.append((kind, layer, start, end))
            continue
        cuts = sorted({point for other_layer, point in others
                       if other_layer == layer and point not in (start, end)
                       and min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
                       and min(start[1], end[1]) <= point[1] <= max(start[1], end[1])
                       and (start[0] == end[0] == point[0] or start[1] == end[1] == point[1])},
                      key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
        for point in cuts + [end]:
            result.append(("wire", layer, start, point))
            start = point
    return result


# Half the default width of each routing layer, in DEF units
HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}


def rect_inside(element, elements):
    """True when a patch lies inside a wire of the others on its layer"""
    kind, layer, point, offsets = element
    box = [point[0] + int(offsets[0]), point[1] + int(offsets[1]), point[0] + int(offsets[2]), point[1] + int(offsets[3])]
    half = HALF_WIDTH.get(layer, 0)
    for other_kind, other_layer, start, end in elements:
        if other_kind != "wire" or other_layer != layer:
            continue
        if (min(start[0], end[0]) - half <= box[0] and box[2] <= max(start[0], end[0]) + half
                and min(start[1], end[1]) - half <= box[1] and box[3] <= max(start[1], end[1]) + half):
            return True
    return False


def covered(element, elements):
    """True when the element repeats a via of the others or runs inside one
    of their wires. The router runs a link along the anchor it lands on, and
    that double wire would close a ring that extraction cannot order."""
    kind, layer, start, end = element
    for other_kind, other_layer, other_start, other_end in elements:
        if other_kind != kind or other_layer != layer:
            continue
        if kind == "via" and (other_start, other_end) == (start, end):
            return True
        if kind == "wire" and all(on_line(point, other_start, other_end) for point in (start, end)):
            return True
    return False


def on_line(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
            and min(start[1], end[1]) <= point[1] <= max(start[1], end[1])
            and (start[0] == end[0] == point[0] or start[1] == end[1] == point[1]))


def ends(element):
    """The points by which an element joins others, by metal"""
    kind, layer, start, end = element
    if kind == "wire":
        return [(layer, start), (layer, end)]
    if kind == "via":
        return [("M" + end[3], start), ("M" + end[4], start)]
    return [(layer, start)]


def tree_order(elements):
    """Elements in an order in which each starts at a point already written,
    where the wiring allows it. A DEF reader joins a path to the wire only at
    its first point, so a path that meets the wire at its last point would
    stay apart and leave the net open in extraction."""
    at = {}
    for index, element in enumerate(elements):
        for point in ends(element):
            at.setdefault(point, []).append(index)
    order, seen, done = [], set(), set()
    for root in range(len(elements)):
        if root in done:
            continue
        queue = [(root, None)]
        while queue:
            index, entry = queue.pop(0)
            if index in done:
                continue
            done.add(index)
            kind, layer, start, end = elements[index]
            if entry is not None:
                if kind == "wire" and entry == (layer, end):
                    start, end = end, start
                elif kind == "via":
                    layer = entry[0]
            order.append((kind, layer, start, end))
            for point in ends((kind, layer, start, end)):
                if point in seen:
                    continue
                seen.add(point)
                queue.extend((other, point) for other in at[point] if other not in done)
    return order


def main():
    parser = argparse.ArgumentParser(description="routes of the fix nets, for the wire encoder")
    parser.add_argument("--routes", required=True, help="DEF of the scratch route")
    parser.add_argument("--base", required=True, help="DEF of the start wires, cut back")
    parser.add_argument("--nets", required=True, help="TSV of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        next(handle)
        names = [line.split("\t")[0].strip() for line in handle if line.strip()]
    routes = read_routes(args.routes)
    base = read_routes(args.base)
    links = 0
    with open(args.out, "w") as out:
        out.write("# generated by flow/route_splice.py from %s and %s\n" % (args.routes, args.base))
        for name in names:
            # A start net keeps its cut-back wire, with the route of its link
            # if it gained pins. A new net takes its scratch route.
            if "+ ROUTED" in routes.get(("NETS", name), ""):
                texts = [routes[("NETS", name)]]
            else:
                texts = [base.get(("NETS", name))]
            if ("NETS", "metal_link_" + name) in routes:
                texts.append(routes[("NETS", "metal_link_" + name)])
                links += 1
            if None in texts:
                raise SystemExit("route splice: no route of %s" % name)
            out.write("net {%s}\n" % name)
            sets = [primitives(text, name) for text in texts]
            if len(sets) == 2:
                sets = [split(sets[0], points(sets[1])), split(sets[1], points(sets[0]))]
                sets[1] = [element for element in sets[1] if not covered(element, sets[0])
                           and not (element[0] == "rect" and rect_inside(element, sets[0]))]
                if not points(sets[0]) & points(sets[1]):
                    raise SystemExit("route splice: the link of %s meets its start wire at no point" % name)
            for element in sets[-1]:
                if element[0] == "wire" and (name,) + element[1:] in EXTENDED:
                    raise SystemExit("route splice: %s keeps a wire with an extension of its own at %s"
                                     % (name, element[2:]))
            for kind, layer, start, end in tree_order([element for elements in sets for element in elements]):
                out.write("path %s\npoint %d %d\n" % (layer, *start))
                if kind == "wire":
                    out.write("point %d %d\n" % end)
                elif kind == "via":
                    out.write("via %s\n" % end)
                else:
                    out.write("rect %s %s %s %s\n" % end)
    print("route splice: %d nets, %d of them with links" % (len(names), links))
    return 0


if __name__ == "__main__":
    sys.exit(main())
