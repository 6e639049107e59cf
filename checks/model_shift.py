#!/usr/bin/env python3
# ==============================================================================
# model_shift.py
# Bad timing model: one arc's delay tables moved
# ==============================================================================

import argparse
import re

from layout_files import fail


def block_end(text, start):
    """Index after the brace that closes the group opened at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description="Copy a timing model with the late clock-to-output arc of one pin moved.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--detail", required=True, help="model check table of the good model")
    parser.add_argument("--factor", type=float, default=2.5, help="times the setup tolerance of the pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tolerance = None
    try:
        for line in open(args.detail).read().splitlines()[1:]:
            fields = line.split("\t")
            if fields[0] == args.pin and fields[1] == "setup":
                tolerance = float(fields[5])
    except (OSError, IndexError, ValueError):
        fail(f"{args.detail}: unreadable")
    if tolerance is None:
        fail(f"{args.detail}: no setup comparison of {args.pin}")
    shift = args.factor * tolerance

    text = open(args.lib).read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        fail(f"{args.lib}: no pin {args.pin}")
    end = block_end(text, start)
    pin = text[start:end]

    moved = 0
    position = 0
    pieces = []
    for match in re.finditer(r"timing\(\)\s*\{", pin):
        group_end = block_end(pin, match.start())
        group = pin[match.start():group_end]
        if "rising_edge" not in group or "sdf_cond" in group:
            continue

        def move(table):
            values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + shift:.2f}",
                            table.group(2))
            return table.group(1) + values + table.group(3)

        group, found = re.subn(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^)]*)(\))", move, group)
        pieces += [pin[position:match.start()], group]
        position = group_end
        moved += found
    pieces.append(pin[position:])
    if moved != 2:
        fail(f"{args.lib}: {moved} late clock-to-output tables of {args.pin}, not 2")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + "".join(pieces) + text[end:])
    print(f"model shift: {args.out}, late arc of {args.pin} moved by {shift:.2f} ps "
          f"({args.factor} times its setup tolerance of {tolerance:.2f} ps)")


if __name__ == "__main__":
    main()
