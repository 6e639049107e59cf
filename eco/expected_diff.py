#!/usr/bin/env python3
# ==============================================================================
# expected_diff.py
# Release 3.1 expected decisions against release 3.0's
# ==============================================================================

import argparse
import glob
import os
import sys

# Decision line: node count, kind, beat 1, beat 0, in hex
LINE_DIGITS = 36
BEAT1_SHIFT = 64
COMPARE = 1 << (BEAT1_SHIFT + 34)

# Beat bits of the trigger table
TRIGGER = 1 << (BEAT1_SHIFT + 32)
SAMPLED = 1 << (BEAT1_SHIFT + 33)
OVERFLOW = 1 << 48
UNCONFIGURED = 1 << 51


class CaseError(Exception):
    pass


def expected_files(folder):
    names = glob.glob(os.path.join(folder, "*.exp.hex")) + glob.glob(os.path.join(folder, "bad_expected_*.hex"))
    return sorted(os.path.basename(name) for name in names)


def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CaseError("cannot read %s: %s" % (path, error.strerror))
    entries = []
    for number, line in enumerate(lines, 1):
        if line.startswith("//"):
            entries.append((number, line, None))
            continue
        if len(line) != LINE_DIGITS:
            raise CaseError("%s line %d: not a decision of %d digits" % (path, number, LINE_DIGITS))
        try:
            entries.append((number, line, int(line, 16)))
        except ValueError:
            raise CaseError("%s line %d: not hexadecimal" % (path, number))
    return entries


def field(bit):
    """Name of one bit of a decision line"""
    if bit < 64:
        return "beat 0 bit %d" % bit
    if bit < 128:
        return "beat 1 bit %d" % (bit - 64)
    if bit < 136:
        return "kind bit %d" % (bit - 128)
    return "node count bit %d" % (bit - 136)


def table_faults(value):
    """Where the trigger table ties the compare to the other bits"""
    compare = bool(value & COMPARE)
    trigger = bool(value & TRIGGER)
    unconfigured = bool(value & UNCONFIGURED)
    forced = bool(value & SAMPLED) or (bool(value & OVERFLOW) and not unconfigured)
    faults = []
    if unconfigured and compare:
        faults.append("compare 1 on an unconfigured event")
    if compare and not trigger:
        faults.append("compare 1 with trigger 0")
    if not forced and not unconfigured and compare != trigger:
        faults.append("compare %d and trigger %d with nothing forcing the trigger" % (compare, trigger))
    return faults


def compare_file(name, base_folder, eco_folder):
    """Lines of the report for one expected file, and whether it passes"""
    eco = read_lines(os.path.join(eco_folder, name))
    decisions = [value for _, _, value in eco if value is not None]
    ones = sum(1 for value in decisions if value & COMPARE)
    report = []

    for number, _, value in eco:
        if value is not None:
            for fault in table_faults(value):
                report.append("%s line %d: %s" % (name, number, fault))

    base_path = os.path.join(base_folder, name)
    if not os.path.exists(base_path):
        if report:
            return report, False
        return ["%s: new in release 3.1, %d decisions, %d with bit 34 at 1" % (name, len(decisions), ones)], True

    base = read_lines(base_path)
    if len(base) != len(eco):
        report.append("%s: %d lines, release 3.0 has %d" % (name, len(eco), len(base)))
    for (number, line, value), (_, base_line, base_value) in zip(eco, base):
        if value is None or base_value is None:
            if line != base_line:
                report.append("%s line %d: differs from release 3.0 outside a decision" % (name, number))
            continue
        other = (value ^ base_value) & ~COMPARE
        bits = [field(bit) for bit in range(LINE_DIGITS * 4) if other >> bit & 1]
        if bits:
            report.append("%s line %d: %s not as in release 3.0" % (name, number, ", ".join(bits)))
        if base_value & COMPARE:
            report.append("%s line %d: release 3.0 has bit 34 of beat 1 at 1" % (name, number))

    if report:
        return report, False
    changed = sum(1 for (_, _, value), (_, _, base_value) in zip(eco, base)
                  if value is not None and value != base_value)
    report.append("%s: %d decisions, %d with bit 34 at 1, %d changed, nothing else differs"
                  % (name, len(decisions), ones, changed))
    return report, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="case folder of release 3.0")
    parser.add_argument("--eco", required=True, help="case folder of release 3.1")
    arguments = parser.parse_args()

    base_names = expected_files(arguments.base)
    eco_names = expected_files(arguments.eco)
    status = 0
    if not base_names:
        print("FAIL: %s holds no expected files" % arguments.base)
        return 1
    for name in base_names:
        if name not in eco_names:
            print("FAIL: %s is missing from %s" % (name, arguments.eco))
            status = 1

    ones = 0
    for name in eco_names:
        try:
            report, passed = compare_file(name, arguments.base, arguments.eco)
            ones += sum(1 for _, _, value in read_lines(os.path.join(arguments.eco, name))
                        if value is not None and value & COMPARE)
        except CaseError as error:
            report, passed = [str(error)], False
        for line in report:
            print(line if passed else "FAIL: " + line)
        if not passed:
            status = 1

    # Files copied from release 3.0 and never regenerated would pass the rest
    if not ones:
        print("FAIL: no decision of %s has bit 34 at 1" % arguments.eco)
        status = 1

    print("expected files: %d of release 3.1 against %d of release 3.0, %s"
          % (len(eco_names), len(base_names), "FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
