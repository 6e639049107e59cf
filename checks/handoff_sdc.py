#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc.py
# Hand-off constraints against their source constraints
# ==============================================================================

import argparse
import math
import re

from layout_files import fail

HEADER = ["port", "direction", "setup", "hold"]
SOURCE_ONLY = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_tree_built|\bsource\b|\$outside")


def read_slacks(path):
    """Setup and hold slack of every port, in ps"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: unexpected header")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: unparsed line: {line}")
        port, direction, setup, hold = fields
        try:
            values = tuple(math.inf if value == "INF" else float(value) for value in (setup, hold))
        except ValueError:
            fail(f"{path}:{number}: unparsed slack: {line}")
        slacks[port] = (direction, values)
    if not slacks:
        fail(f"{path}: no ports")
    return slacks


def read_untimed(path, mode):
    listed = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#") or line.startswith("mode\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in ("setup", "hold"):
            fail(f"{path}:{number}: unparsed line: {line}")
        if fields[0] == mode:
            listed.add((fields[1], fields[2]))
    return listed


def compare(name, expected, got, untimed, tolerance, errors):
    """Equal slacks on both sides, or no slack on both sides where listed"""
    if sorted(expected) != sorted(got):
        errors.append(f"{name}: port lists differ: {sorted(set(expected) ^ set(got))[:5]}")
    worst = 0.0
    compared = {"setup": 0, "hold": 0}
    listed = 0
    for port in sorted(set(expected) & set(got)):
        for check, want, have in zip(("setup", "hold"), expected[port][1], got[port][1]):
            if math.isinf(want) or math.isinf(have):
                if (port, check) in untimed and math.isinf(want) and math.isinf(have):
                    listed += 1
                else:
                    errors.append(f"{name}: {port} {check}: {want} against {have}, and not listed as untimed")
                continue
            if (port, check) in untimed:
                errors.append(f"{name}: {port} {check}: listed as untimed but timed ({want:.2f}, {have:.2f})")
                continue
            compared[check] += 1
            worst = max(worst, abs(want - have))
            if abs(want - have) > tolerance:
                errors.append(f"{name}: {port} {check}: {want:.2f} ps against {have:.2f} ps")
    return compared, listed, worst


def main():
    parser = argparse.ArgumentParser(description="Compare port slacks under the hand-off SDC with those under its source.")
    parser.add_argument("--sdc", required=True, help="hand-off SDC")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True, help="port slacks under the source SDC")
    parser.add_argument("--resolved", required=True, help="port slacks under the hand-off SDC")
    parser.add_argument("--top", help="port slacks under the top-level form of the hand-off SDC")
    parser.add_argument("--untimed", required=True, help="port checks that may have no slack")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    args = parser.parse_args()

    errors = []
    try:
        text = open(args.sdc).read()
    except OSError as error:
        fail(f"{args.sdc}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), start=1):
        code = line.split("#", 1)[0]
        if SOURCE_ONLY.search(code):
            errors.append(f"{args.sdc}:{number}: needs the sign-off installation: {line.strip()}")

    untimed = read_untimed(args.untimed, args.mode)
    source = read_slacks(args.source)
    resolved = read_slacks(args.resolved)
    pairs = [("resolved", source, resolved)]
    if args.top:
        pairs.append(("top-level form", resolved, read_slacks(args.top)))
    for name, expected, got in pairs:
        compared, listed, worst = compare(name, expected, got, untimed, args.tolerance, errors)
        print(f"handoff sdc: {args.sdc}: {name}: {compared['setup']} setup and {compared['hold']} hold port slacks "
              f"compared, {listed} listed as untimed, largest difference {worst:.2f} ps")
    for error in errors[:20]:
        print(f"handoff sdc: ERROR {error}")
    if errors:
        fail(f"{len(errors)} differences in {args.sdc}")
    print("handoff sdc: pass")


if __name__ == "__main__":
    main()
