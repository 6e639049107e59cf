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


# Outputs that the reset window masks, and the ports that find the window
WINDOW_PORTS = ("rst_n", "s_axis_tready", "m_axis_tvalid", "m_axis_tready", "m_axis_tdata",
                "m_axis_tlast")
STREAM_OUTPUTS = ("m_axis_tvalid", "m_axis_tdata", "m_axis_tlast")


class ResetWindow:
    """Port values at the start of each reset that the reset path of the
    second trace changes on purpose. At the fourth edge that samples rst_n
    low, the outputs are not compared. From there on, while the second trace
    presents a beat 1 and the first is quiet, the output stream is not
    compared, up to and including the edge at which that beat transfers.
    Before the first reset has acted, the ports are not defined, and an
    output that the first trace shows unknown there is not compared."""

    def __init__(self, names):
        missing = [name for name in WINDOW_PORTS if name not in names]
        if missing:
            raise TraceError("the traces lack " + ", ".join(missing))
        self.index = {name: names.index(name) for name in WINDOW_PORTS}
        self.previous_rst_n = "1"
        self.fall = None
        self.started = False
        self.owed = False
        self.masked = 0

    def value(self, values, name):
        return values[self.index[name]]

    def mask(self, edge, first, second):
        """returns both value lists with the masked ports set equal"""
        rst_n = self.value(second, "rst_n")
        if rst_n == "0" and self.previous_rst_n != "0":
            self.fall = edge
        self.previous_rst_n = rst_n
        ports = ()
        if not self.started:
            self.started = self.fall is not None and edge >= self.fall + 3
        if not self.started:
            ports = tuple(name for name in ("s_axis_tready",) + STREAM_OUTPUTS
                          if "x" in self.value(first, name).lower())
        if self.fall is not None and edge == self.fall + 3:
            ports = ("s_axis_tready",) + STREAM_OUTPUTS
            self.owed = True
        if self.owed and edge >= self.fall + 3:
            beat1 = self.value(second, "m_axis_tvalid") == "1" and self.value(second, "m_axis_tlast") == "1"
            quiet = (self.value(first, "m_axis_tvalid") == "0" and self.value(first, "m_axis_tlast") == "0"
                     and set(self.value(first, "m_axis_tdata")) == {"0"})
            if beat1 and (quiet or edge == self.fall + 3):
                ports = tuple(sorted(set(ports) | set(STREAM_OUTPUTS)))
                self.owed = self.value(second, "m_axis_tready") != "1"
            else:
                self.owed = False
        if not ports:
            return first, second
        first, second = list(first), list(second)
        for name in ports:
            if first[self.index[name]] != second[self.index[name]]:
                self.masked += 1
            first[self.index[name]] = second[self.index[name]]
        return first, second


def compare(first_path, second_path, labels, shown, reset_window=False):
    """returns the lines of the report and whether the traces are identical"""
    first = read_trace(first_path)
    second = read_trace(second_path)
    names = next(first)
    if next(second) != names:
        return ["the two traces name different ports"], False
    window = ResetWindow(names) if reset_window else None

    report = []
    differences = 0
    counts = [0, 0]
    for pair in itertools.zip_longest(first, second):
        for side, entry in enumerate(pair):
            if entry is not None:
                counts[side] += 1
        if None not in pair and window is not None:
            values = window.mask(pair[0][0], pair[0][1], pair[1][1])
            pair = ((pair[0][0], values[0]), (pair[1][0], values[1]))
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
        masked = f", {window.masked} port values of reset windows not compared" if window else ""
        report.append(f"{counts[0]} cycles compared, identical{masked}")
        return report, True
    return report, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="trace of the reference")
    parser.add_argument("second", help="trace to compare with it")
    parser.add_argument("--run", default="", help="name of the run, printed with each line")
    parser.add_argument("--labels", nargs=2, default=["first", "second"], metavar=("FIRST", "SECOND"))
    parser.add_argument("--shown", type=int, default=5, help="differing cycles printed")
    parser.add_argument("--reset-window", action="store_true",
                        help="leave out the outputs that the second trace's reset path changes")
    arguments = parser.parse_args()

    prefix = f"{arguments.run}: " if arguments.run else ""
    try:
        report, identical = compare(arguments.first, arguments.second, arguments.labels,
                                    arguments.shown, arguments.reset_window)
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
