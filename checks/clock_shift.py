#!/usr/bin/env python3
# ==============================================================================
# clock_shift.py
# Clock arrival change at every start sink
# ==============================================================================

import argparse
import csv

from layout_files import fail


def read_table(path):
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        fail(str(error))
    table = {}
    for row in csv.DictReader(lines, delimiter="\t"):
        try:
            table[row["pin"]] = (float(row["late"]), float(row["early"]))
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: unparsed row {row}")
    if not table:
        fail(f"{path} lists no clock sink")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sink table of the start layout")
    parser.add_argument("--after", required=True, help="sink table of the changed layout")
    parser.add_argument("--limit", type=float, required=True, help="largest change in ps")
    arguments = parser.parse_args()
    before = read_table(arguments.before)
    after = read_table(arguments.after)

    missing = [pin for pin in before if pin not in after]
    added = [pin for pin in after if pin not in before]
    worst_pin, worst = None, 0.0
    beyond = 0
    for pin, (late, early) in before.items():
        if pin not in after:
            continue
        change = max(abs(after[pin][0] - late), abs(after[pin][1] - early))
        if change > worst:
            worst_pin, worst = pin, change
        if change > arguments.limit:
            beyond += 1

    print(f"{len(before)} start sinks, {len(added)} added sinks, largest arrival change "
          f"{worst:.2f} ps at {worst_pin}")
    if missing:
        fail(f"{len(missing)} start sinks are missing, such as {missing[0]}")
    if beyond:
        fail(f"{beyond} start sinks moved by more than {arguments.limit} ps")
    print("PASS: clock arrivals")


if __name__ == "__main__":
    main()
