#!/usr/bin/env python3
# ==============================================================================
# spare_dont_touch.py
# Spare dont_touch file against the spare view and netlist
# ==============================================================================

import argparse
import re

from layout_files import CheckError, fail, netlist_pins, read_spare_view

LINE = re.compile(r"set_dont_touch \[get_(cells|nets) (\{[^{}]*\}|[^\s{}\[\]]+)\]\s*(;#.*)?")


def tcl_word(word):
    if word.startswith("{"):
        return word[1:-1].replace("\\[", "[").replace("\\]", "]")
    return word


def read_dont_touch(path):
    """Cells and nets of a dont_touch file, with the numbers of unparsed and repeated lines"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    objects = {"cells": [], "nets": []}
    errors = []
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = LINE.fullmatch(text)
        if not match:
            errors.append(f"{path}:{number}: unparsed line: {text}")
            continue
        objects[match.group(1)].append(tcl_word(match.group(2)))
    for kind, names in objects.items():
        repeated = sorted({name for name in names if names.count(name) > 1})
        errors += [f"{path}: {kind[:-1]} {name} is listed more than once" for name in repeated]
    return {kind: set(names) for kind, names in objects.items()}, errors


def read_loaded(path):
    """Cells and nets that the timer holds as dont_touch"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0] != "kind\tname":
        fail(f"{path}: unexpected header")
    loaded = {"cells": set(), "nets": set()}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in ("cell", "net"):
            fail(f"{path}:{number}: unparsed line: {line}")
        loaded[fields[0] + "s"].add(fields[1].replace("\\", ""))
    return loaded


def compare(errors, kind, listed, expected, source, target):
    for name in sorted(expected - listed):
        errors.append(f"{kind} {name} of {source} is missing from {target}")
    for name in sorted(listed - expected):
        errors.append(f"{kind} {name} of {target} is not in {source}")


def main():
    parser = argparse.ArgumentParser(description="Count the spare dont_touch file against the spare view and netlist.")
    parser.add_argument("--tcl", required=True, help="dont_touch file")
    parser.add_argument("--spares", required=True, help="hand-off spare table")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--prefix", action="append", default=[],
                        help="name prefix of spare and tie cells (spare_ and sparetie_ by default)")
    parser.add_argument("--loaded", help="dont_touch cells and nets read back from the timer")
    args = parser.parse_args()
    prefixes = tuple(args.prefix or ["spare_", "sparetie_"])

    try:
        view = read_spare_view(args.spares)
        instances = netlist_pins(args.netlist)
    except CheckError as error:
        fail(str(error))
    listed, errors = read_dont_touch(args.tcl)

    # Cells of the view, and the spare cells of the netlist
    roles = {row["instance"]: row["role"] for row in view}
    compare(errors, "cell", listed["cells"], set(roles), "the spare view", "the file")
    netlist_spares = {name for name in instances if name.startswith(prefixes)}
    compare(errors, "cell", set(roles), netlist_spares, "the netlist", "the spare view")

    # Tie nets from the netlist
    tie_nets = set()
    for name, role in roles.items():
        if role == "tie" and name in instances:
            tie_nets.update(instances[name][1].values())
    for net in sorted(tie_nets):
        if not any(pin_net == net for name, role in roles.items() if role != "tie" and name in instances
                   for pin_net in instances[name][1].values()):
            errors.append(f"tie net {net} holds no spare input in the netlist")
    compare(errors, "net", listed["nets"], tie_nets, "the netlist's tie nets", "the file")

    # Counts
    kinds = sorted(set(roles.values()))
    rows = [(role, sum(1 for name in listed["cells"] if roles.get(name) == role),
             sum(1 for value in roles.values() if value == role)) for role in kinds]
    rows.append(("unknown", len(listed["cells"] - set(roles)), 0))
    rows.append(("tie net", len(listed["nets"] & tie_nets), len(tie_nets)))
    rows.append(("other net", len(listed["nets"] - tie_nets), 0))
    print(f"spare dont_touch: {args.tcl}")
    print(f"  {'object':<10} {'file':>6} {'expected':>9}")
    for kind, count, expected in rows:
        print(f"  {kind:<10} {count:>6} {expected:>9}")

    if args.loaded:
        loaded = read_loaded(args.loaded)
        print(f"  loaded by the timer: {len(loaded['cells'])} cells, {len(loaded['nets'])} nets")
        compare(errors, "cell", loaded["cells"], listed["cells"], "the file", "the timer's dont_touch")
        compare(errors, "net", loaded["nets"], listed["nets"], "the file", "the timer's dont_touch")

    for error in errors[:20]:
        print(f"spare dont_touch: ERROR {error}")
    if errors:
        fail(f"{len(errors)} differences in {args.tcl}")
    print("spare dont_touch: pass")


if __name__ == "__main__":
    main()
