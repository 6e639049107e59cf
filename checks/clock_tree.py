#!/usr/bin/env python3
# ==============================================================================
# clock_tree.py
# Clock skew, insertion delay and slew per corner
# ==============================================================================

import argparse
import csv
import re
import statistics

from layout_files import CheckError, fail

KINDS = ("register", "macro", "gate")
LIMITS = ("clock_skew_limit", "clock_latency_limit", "clock_slew_limit")


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_report(path):
    """Sinks of one corner's report, as (pin, kind, late, early, slew) in ps."""
    corner = None
    sinks = []
    with open(path) as handle:
        lines = [line for line in handle if line.strip()]
    if not lines or not lines[0].startswith("# corner "):
        raise CheckError(f"{path}: no corner line")
    corner = lines[0].split()[2].rstrip(",")
    reader = csv.DictReader(lines[1:], delimiter="\t")
    if reader.fieldnames != ["pin", "kind", "late", "early", "slew"]:
        raise CheckError(f"{path}: unexpected columns {reader.fieldnames}")
    for number, row in enumerate(reader, start=3):
        if row["kind"] not in KINDS or None in row.values():
            raise CheckError(f"{path}, line {number}: cannot read {row}")
        try:
            sinks.append((row["pin"], row["kind"], float(row["late"]), float(row["early"]), float(row["slew"])))
        except ValueError:
            raise CheckError(f"{path}, line {number}: cannot read {row}")
    return corner, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--macros", type=int, required=True, help="macro clock pins expected")
    parser.add_argument("reports", nargs="+", help="one sink table a corner")
    arguments = parser.parse_args()

    try:
        values = settings(arguments.settings)
        missing = [key for key in LIMITS if key not in values]
        if missing:
            raise CheckError(f"{arguments.settings} sets no {' '.join(missing)}")
        skew_limit, latency_limit, slew_limit = (float(values[key]) for key in LIMITS)
        corners = [read_report(path) for path in arguments.reports]
    except (CheckError, OSError, ValueError) as error:
        fail(str(error))

    faults = []
    for corner, sinks in corners:
        registers = [sink for sink in sinks if sink[1] == "register"]
        macros = [sink for sink in sinks if sink[1] == "macro"]
        if not registers:
            faults.append(f"{corner}: no register clock pin")
            continue
        if len(macros) != arguments.macros:
            faults.append(f"{corner}: {len(macros)} macro clock pins, not {arguments.macros}")

        # Skew: the midpoint arrival (midway between early and late) of every
        # register and macro against the mean midpoint arrival of the registers,
        # the reference that the port budgets count from
        def midpoint(sink):
            return (sink[2] + sink[3]) / 2
        mean = statistics.fmean(midpoint(sink) for sink in registers)
        timed = registers + macros
        early = min(timed, key=midpoint)
        late = max(timed, key=midpoint)
        skew = midpoint(late) - midpoint(early)
        late_mean = statistics.fmean(sink[2] for sink in registers)
        print(f"{corner}: {len(registers)} registers, {len(macros)} macros, mean midpoint arrival {mean:.1f} ps "
              f"(mean late arrival {late_mean:.1f} ps), midpoint arrivals {midpoint(early):.1f} to "
              f"{midpoint(late):.1f} ps, skew {skew:.1f} ps")
        for sink in timed:
            if abs(midpoint(sink) - mean) > skew_limit:
                faults.append(f"{corner}: {sink[1]} {sink[0]} arrives at {midpoint(sink):.1f} ps (midpoint), "
                              f"{midpoint(sink) - mean:+.1f} ps from the mean (limit {skew_limit:.1f})")

        # Insertion delay and slew at every sink, gates included
        worst = max(sinks, key=lambda sink: sink[2])
        print(f"{corner}: insertion delay {worst[2]:.1f} ps at {worst[0]}")
        if worst[2] > latency_limit:
            faults.append(f"{corner}: insertion delay {worst[2]:.1f} ps at {worst[0]} (limit {latency_limit:.1f})")
        slowest = max(sinks, key=lambda sink: sink[4])
        print(f"{corner}: clock slew up to {slowest[4]:.1f} ps at {slowest[0]}")
        for pin, kind, _, _, slew in sinks:
            if slew > slew_limit:
                faults.append(f"{corner}: {kind} {pin} has a clock slew of {slew:.1f} ps (limit {slew_limit:.0f})")

    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} clock tree limits missed")
    print("PASS: clock skew, insertion delay and slew")


if __name__ == "__main__":
    main()
