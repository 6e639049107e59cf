#!/usr/bin/env python3
# ==============================================================================
# shift_check.py
# Shift mode of the hand-off against sign-off
# ==============================================================================

import argparse

from layout_files import fail


def read_facts(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0] != "kind\tname\tvalue":
        fail(f"{path}: unexpected header")
    facts = {}
    unreached = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line: {line}")
        if fields[0] == "unreached":
            unreached.append(fields[1])
            continue
        try:
            facts[(fields[0], fields[1])] = float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: unparsed value: {line}")
    return facts, unreached


def signoff_endpoints(path):
    """Endpoints with a slack in sign-off's own timing facts of the mode and corner"""
    counts = {"max": 0, "min": 0}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split("\t", 3)
                if fields[0] == "slack" and len(fields) > 2 and fields[1] in counts:
                    counts[fields[1]] += 1
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not counts["max"] or not counts["min"]:
        fail(f"{path}: no endpoint slacks")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check that plain timing of the hand-off times shift as sign-off does.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--timing", required=True, help="facts of checks/shift_timing.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's timing facts of the shift mode at the corner")
    args = parser.parse_args()

    facts, unreached = read_facts(args.timing)
    expected = signoff_endpoints(args.signoff)
    errors = []
    for side, check in (("max", "setup"), ("min", "hold")):
        count = int(facts.get(("endpoints", side), -1))
        print(f"shift {args.corner}: {count} {check} endpoints timed, sign-off {expected[side]}, "
              f"worst slack {facts.get(('worst', side), float('nan')):.2f} ps")
        if count != expected[side]:
            errors.append(f"{count} {check} endpoints timed against {expected[side]} in sign-off")
        if facts.get(("worst", side), -1) < 0:
            errors.append(f"{check} slack {facts.get(('worst', side))} ps")
    enables = int(facts.get(("scan_en", "enables"), 0))
    reached = int(facts.get(("scan_en", "reached"), -1))
    print(f"shift {args.corner}: scan_en reaches {reached} of {enables} test enables, "
          f"in {facts.get(('scan_en', 'delay_min'), float('nan')):.2f} to "
          f"{facts.get(('scan_en', 'delay_max'), float('nan')):.2f} ps, "
          f"slack {facts.get(('scan_en', 'setup'), float('nan')):.2f} ps setup and "
          f"{facts.get(('scan_en', 'hold'), float('nan')):.2f} ps hold")
    if enables == 0 or reached != enables or unreached:
        errors.append(f"scan_en reaches {reached} of {enables} test enables: {unreached[:5]}")
    for check in ("setup", "hold"):
        if facts.get(("scan_en", check), -1) < 0:
            errors.append(f"scan_en {check} slack {facts.get(('scan_en', check))} ps")
    for error in errors:
        print(f"shift {args.corner}: ERROR {error}")
    if errors:
        fail(f"{len(errors)} errors in the shift timing at {args.corner}")
    print(f"shift {args.corner}: pass")


if __name__ == "__main__":
    main()
