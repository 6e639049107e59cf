#!/usr/bin/env python3
# ==============================================================================
# trace_decisions.py
# Compare bit of traced decisions against the reference model
# ==============================================================================

import argparse
import importlib.util
import os
import sys

COMPARE_BIT = 34
TAG_MASK = (1 << 48) - 1
SHOWN = 5


class TraceError(Exception):
    pass


def load_model(folder):
    path = os.path.join(folder, "ibiza_model.py")
    spec = importlib.util.spec_from_file_location("ibiza_model", path)
    model = importlib.util.module_from_spec(spec)
    try:
        spec.loader.exec_module(model)
    except OSError as error:
        raise TraceError("cannot read the model %s: %s" % (path, error.strerror))
    return model


def traced_decisions(path):
    """Beats 0 and 1 of every decision whose two beats transferred. A beat 0
    left without its beat 1 by a reset is dropped, as the bench drops it."""
    try:
        handle = open(path)
    except OSError as error:
        raise TraceError("cannot read %s: %s" % (path, error.strerror))
    names = None
    pending = None
    decisions = []
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:2] == ["#", "edge"]:
                names = fields[2:]
                valid, ready, last, data = (names.index(name) + 1 for name in
                                            ("m_axis_tvalid", "m_axis_tready", "m_axis_tlast", "m_axis_tdata"))
                continue
            if line.startswith("#"):
                continue
            if names is None:
                raise TraceError("%s line %d: values before the port names" % (path, number))
            if fields[valid] != "1" or fields[ready] != "1":
                continue
            try:
                value = int(fields[data], 16)
            except ValueError:
                raise TraceError("%s line %d: unknown m_axis_tdata %s in a transfer" % (path, number, fields[data]))
            if fields[last] == "0":
                pending = value
            elif pending is None:
                raise TraceError("%s line %d: beat 1 transferred with no beat 0 before it" % (path, number))
            else:
                decisions.append((number, pending, value))
                pending = None
    if names is None:
        raise TraceError("%s holds no port names" % path)
    return decisions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="port trace of a release 3.1 run")
    parser.add_argument("--model", required=True, help="folder of the reference model")
    parser.add_argument("--case", action="append", required=True, help="input file of a case of the run, in order")
    parser.add_argument("--run", default="", help="name of the run, printed with each line")
    arguments = parser.parse_args()
    prefix = arguments.run + ": " if arguments.run else ""

    try:
        model = load_model(arguments.model)
        expected = []
        for case in arguments.case:
            if not os.path.exists(case):
                raise TraceError("no case %s" % case)
            decisions, _ = model.run(model.read_case(case))
            expected += [decision for decision in decisions if not decision.lost]
        traced = traced_decisions(arguments.trace)
    except TraceError as error:
        print("%sFAIL, %s" % (prefix, error))
        return 1

    faults = []
    if len(traced) != len(expected):
        faults.append("%d decisions traced, the model gives %d" % (len(traced), len(expected)))
    for index, ((number, beat0, beat1), decision) in enumerate(zip(traced, expected)):
        if beat0 & TAG_MASK != decision.tag:
            faults.append("decision %d (line %d): tag %012x, the model's is %012x" % (index, number, beat0 & TAG_MASK, decision.tag))
        elif beat1 >> COMPARE_BIT & 1 != decision.compare:
            faults.append("decision %d (line %d): bit %d of beat 1 is %d, the model's compare is %d"
                          % (index, number, COMPARE_BIT, beat1 >> COMPARE_BIT & 1, decision.compare))

    for fault in faults[:SHOWN]:
        print(prefix + fault)
    if faults:
        print("%sFAIL, %d faults" % (prefix, len(faults)))
        return 1
    ones = sum(decision.compare for decision in expected)
    print("%s%d decisions, %d with compare 1, bit %d of beat 1 equal to the model's compare in each"
          % (prefix, len(expected), ones, COMPARE_BIT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
