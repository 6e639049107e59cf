#!/usr/bin/env python3
# ==============================================================================
# trace_compare.py
# Edge-by-edge comparison of two port traces
# ==============================================================================

import argparse
import itertools
import sys


class TraceError(Exception):
    pass


def read_trace(path):
    """yields the port names, then each edge's number and values"""
    try:
        handle = open(path)
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")

    with handle:
        names = None
        edges = 0
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:2] == ["#", "edge"]:
                if names is not None:
                    raise TraceError(f"{path} line {number}: a second list of port names")
                names = fields[2:]
                yield names
                continue
            if line.startswith("#"):
                continue
            if names is None:
                raise TraceError(f"{path} line {number}: values before the port names")
            if len(fields) != len(names) + 1 or fields[0] != str(edges):
                raise TraceError(f"{path} line {number}: not edge {edges} with {len(names)} values")
            yield edges, fields[1:]
            edges += 1
        if names is None:
            raise TraceError(f"{path} holds no port names")


def compare(first_path, second_path, labels, shown):
    """returns the lines of the report and whether the traces are identical"""
    first = read_trace(first_path)
    second = read_trace(second_path)
    names = next(first)
    if next(second) != names:
        return ["the two traces name different ports"], False

    report = []
    differences = 0
    counts = [0, 0]
    for pair in itertools.zip_longest(first, second):
        for side, entry in enumerate(pair):
            if entry is not None:
                counts[side] += 1
        if None in pair or pair[0][1] == pair[1][1]:
            continue
        differences += 1
        if differences > shown:
            continue
        edge = pair[0][0]
        for name, one, other in zip(names, pair[0][1], pair[1][1]):
            if one != other:
                report.append(f"cycle {edge}: {name} {labels[0]} {one} {labels[1]} {other}")

    if differences:
        report.append(f"differing cycles: {differences}")
    if counts[0] != counts[1]:
        report.append(f"unequal lengths: {labels[0]} {counts[0]} cycles, {labels[1]} {counts[1]} cycles")
    if min(counts) == 0:
        report.append("no cycles traced")
    if not report:
        report.append(f"{counts[0]} cycles compared, identical")
        return report, True
    return report, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="trace of the reference")
    parser.add_argument("second", help="trace to compare with it")
    parser.add_argument("--run", default="", help="name of the run, printed with each line")
    parser.add_argument("--labels", nargs=2, default=["first", "second"], metavar=("FIRST", "SECOND"))
    parser.add_argument("--shown", type=int, default=5, help="differing cycles printed")
    arguments = parser.parse_args()

    prefix = f"{arguments.run}: " if arguments.run else ""
    try:
        report, identical = compare(arguments.first, arguments.second, arguments.labels,
                                    arguments.shown)
    except TraceError as error:
        print(f"{prefix}FAIL, {error}")
        return 1

    for line in report:
        print(prefix + line)
    if not identical:
        print(f"{prefix}FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
