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


def main():
    parser = argparse.ArgumentParser(description="Compare port slacks under the hand-off SDC with those under its source.")
    parser.add_argument("--sdc", required=True, help="hand-off SDC")
    parser.add_argument("--source", required=True, help="port slacks under the source SDC")
    parser.add_argument("--resolved", required=True, help="port slacks under the hand-off SDC")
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

    source = read_slacks(args.source)
    resolved = read_slacks(args.resolved)
    if sorted(source) != sorted(resolved):
        errors.append(f"port lists differ: {sorted(set(source) ^ set(resolved))[:5]}")

    worst = 0.0
    compared = 0
    for port in sorted(set(source) & set(resolved)):
        direction, expected = source[port]
        for check, want, got in zip(("setup", "hold"), expected, resolved[port][1]):
            if math.isinf(want) or math.isinf(got):
                if want != got:
                    errors.append(f"{port} {check}: {want} under the source, {got} under the hand-off SDC")
                continue
            compared += 1
            worst = max(worst, abs(want - got))
            if abs(want - got) > args.tolerance:
                errors.append(f"{port} {check}: {want:.2f} ps under the source, {got:.2f} ps under the hand-off SDC")

    print(f"handoff sdc: {args.sdc}: {compared} port slacks compared, largest difference {worst:.2f} ps")
    for error in errors[:20]:
        print(f"handoff sdc: ERROR {error}")
    if errors:
        fail(f"{len(errors)} differences in {args.sdc}")
    print("handoff sdc: pass")


if __name__ == "__main__":
    main()
