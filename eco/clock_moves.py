#!/usr/bin/env python3
# ==============================================================================
# clock_moves.py
# Clock sink arrival moves between two layouts
# ==============================================================================

import argparse
import re
import sys


def read_table(path):
    """Corner and the late and early arrival of every sink of a clock table"""
    corner = None
    sinks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                match = re.match(r"#\s*corner\s+(\w+)", line)
                if match:
                    corner = match.group(1).upper()
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin" or len(fields) < 4:
                continue
            sinks[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if not sinks:
        raise SystemExit("clock moves: FAIL, no sink read from %s" % path)
    return corner, sinks


def main():
    parser = argparse.ArgumentParser(description="clock sink arrival moves between two layouts")
    parser.add_argument("--before", required=True, help="clock table of the start layout")
    parser.add_argument("--after", required=True, help="clock table of the fixed layout")
    parser.add_argument("--limit", type=float, default=1.0, help="largest allowed move, in ps")
    args = parser.parse_args()

    before_corner, before = read_table(args.before)
    after_corner, after = read_table(args.after)
    if before_corner != after_corner:
        print("FAIL: corner %s against corner %s" % (before_corner, after_corner))
        return 1

    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    moves = []
    for pin in sorted(set(before) & set(after)):
        kind, late, early = before[pin]
        _, new_late, new_early = after[pin]
        moves.append((new_late - late, pin, kind, "late"))
        moves.append((new_early - early, pin, kind, "early"))
    far = [move for move in moves if abs(move[0]) > args.limit]

    print("clock moves: %d sinks at %s, %d missing, %d new" % (len(before), before_corner, len(missing), len(added)))
    for pin in missing[:10]:
        print("FAIL: sink %s is missing" % pin)
    for pin in added[:10]:
        print("clock moves: new sink %s" % pin)
    if moves:
        shift, pin, kind, edge = max(moves, key=lambda move: abs(move[0]))
        print("clock moves: largest move %+.2f ps, %s arrival of %s %s" % (shift, edge, kind, pin))
    for shift, pin, kind, edge in sorted(far, key=lambda move: -abs(move[0]))[:10]:
        print("FAIL: %s %s %s arrival moved %+.2f ps" % (kind, pin, edge, shift))
    if missing or far:
        print("clock moves: FAIL, %d sinks missing, %d arrivals moved beyond %.1f ps"
              % (len(missing), len(far), args.limit))
        return 1
    print("clock moves: pass, every sink within %.1f ps" % args.limit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
