#!/usr/bin/env python3
# ==============================================================================
# route_diff.py
# Wire and via changes between two routed DEFs
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_routes(path):
    """Routing text of every net and special net, by section and name"""
    routes = {}
    section = None
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                if name:
                    routes[(section, name)] = " ".join(text)
                section, name, text = None, None, []
                continue
            if section is None:
                continue
            if words[0] == "-":
                if name:
                    routes[(section, name)] = " ".join(text)
                name, text = words[1].replace("\\", ""), []
            text.append(line.strip())
    return routes


def shapes(text):
    """Wire segments, vias and patches of a routing statement, by layer"""
    found = Counter()
    body = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1)
    if len(body) < 2:
        return found
    for path in re.split(r"\bNEW\b", body[1]):
        path = re.sub(r"\+\s+(USE|SOURCE|WEIGHT|PROPERTY|SHAPE)\s+\S+", "", path).rstrip(" ;")
        words = path.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        width = ""
        match = re.match(r"^(\d+)\s+(.*)$", rest)
        if match:
            width, rest = match.group(1), match.group(2)
        points = []
        last = None
        tokens = re.findall(r"\(\s*[^()]*\)|RECT\s*\(\s*[^()]*\)|MASK\s+\d+|\S+", rest)
        for token in tokens:
            if token.startswith("("):
                match = POINT.match(token)
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if last is not None and (x, y) != last:
                    segment = tuple(sorted([last, (x, y)]))
                    found[(layer, "wire", width, segment)] += 1
                last = (x, y)
                points.append(last)
            elif token.startswith("RECT"):
                found[(layer, "rect", token, last)] += 1
            elif token.startswith("MASK"):
                continue
            else:
                found[(token, "via", "", last)] += 1
                if token.upper().startswith("VIA") and len(token) >= 5 and token[3:5].isdigit():
                    layer = "M%s" % token[4]
    return found


def layer_of(key, via_layers):
    if key[1] == "via":
        return via_layers.get(key[0], key[0])
    return key[0]


def via_layers_from_lef(paths):
    names = {}
    for path in paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    via, layers = words[1], []
                elif via and words and words[0] == "LAYER":
                    layers.append(words[1].rstrip(";"))
                elif via and words and words[0] == "END" and len(words) > 1 and words[1] == via:
                    cuts = [layer for layer in layers if layer.startswith("V")]
                    names[via] = cuts[0] if cuts else via
                    via = None
    return names


def main():
    parser = argparse.ArgumentParser(description="wire and via changes between two routed DEFs")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nets", help="TSV whose first column names the nets that may change")
    parser.add_argument("--allowed-layers", default="", help="comma list of layers that changed nets may change")
    parser.add_argument("--only-listed", action="store_true", help="compare the listed nets alone")
    parser.add_argument("--out", required=True, help="TSV of the changed nets and layers")
    args = parser.parse_args()

    via_layers = via_layers_from_lef([args.tech_lef])
    before = read_routes(args.before)
    after = read_routes(args.after)
    if not before or not after:
        raise SystemExit("route diff: no NETS section read")
    allowed = set()
    if args.nets:
        with open(args.nets) as handle:
            next(handle)
            allowed = {line.split("\t")[0].strip() for line in handle if line.strip()}
    allowed_layers = set(filter(None, args.allowed_layers.split(",")))

    faults = 0
    changed_layers = Counter()
    rows = []
    for key in sorted(set(before) | set(after)):
        section, name = key
        if args.only_listed and (section != "NETS" or name not in allowed):
            continue
        if key not in before or key not in after:
            if section == "NETS" and name in allowed and key not in before:
                new_shapes = shapes(after[key])
                layers = Counter(layer_of(item, via_layers) for item in new_shapes.elements())
                rows.append((name, "new", layers, Counter()))
                changed_layers.update(layers)
                continue
            print("FAIL: %s %s is only in one DEF" % (section, name))
            faults += 1
            continue
        if before[key] == after[key]:
            continue
        old_shapes, new_shapes = shapes(before[key]), shapes(after[key])
        added = Counter(layer_of(item, via_layers) for item in (new_shapes - old_shapes).elements())
        removed = Counter(layer_of(item, via_layers) for item in (old_shapes - new_shapes).elements())
        if not added and not removed:
            continue
        rows.append((name, section, added, removed))
        changed_layers.update(added)
        changed_layers.update(removed)
        if section != "NETS" or name not in allowed:
            print("FAIL: %s %s changed its wiring, which the fix does not touch" % (section, name))
            faults += 1
        outside = (set(added) | set(removed)) - allowed_layers if allowed_layers else set()
        if outside:
            print("FAIL: net %s changed %s, outside the fix's layers" % (name, ",".join(sorted(outside))))
            faults += 1

    with open(args.out, "w") as out:
        out.write("# generated by flow/route_diff.py from %s and %s\n" % (args.before, args.after))
        out.write("net\tkind\tadded\tremoved\n")
        for name, kind, added, removed in rows:
            out.write("%s\t%s\t%s\t%s\n" % (name, kind,
                      ",".join("%s:%d" % item for item in sorted(added.items())),
                      ",".join("%s:%d" % item for item in sorted(removed.items()))))
    print("route diff: %d nets with new wiring" % len(rows))
    print("route diff: shapes changed per layer: %s" % ", ".join("%s %d" % item for item in sorted(changed_layers.items())))
    print("Result: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
