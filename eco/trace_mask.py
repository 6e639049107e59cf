#!/usr/bin/env python3
# ==============================================================================
# trace_mask.py
# Port trace with beat 1's compare bit cleared
# ==============================================================================

import argparse
import sys

COMPARE_BIT = 34


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="port trace of tests/xcheck/port_trace.sv")
    parser.add_argument("--out", required=True, help="masked trace")
    arguments = parser.parse_args()

    names = None
    masked = 0
    try:
        with open(arguments.trace) as source, open(arguments.out, "w") as target:
            target.write("# bit %d of beat 1 cleared by eco/trace_mask.py\n" % COMPARE_BIT)
            for line in source:
                fields = line.split()
                if fields[:2] == ["#", "edge"]:
                    names = fields[2:]
                    valid = names.index("m_axis_tvalid") + 1
                    last = names.index("m_axis_tlast") + 1
                    data = names.index("m_axis_tdata") + 1
                elif not line.startswith("#") and names is not None and len(fields) == len(names) + 1:
                    # Beat 1 is on the port whenever tvalid and tlast are both high.
                    if fields[valid] == "1" and fields[last] == "1":
                        try:
                            value = int(fields[data], 16)
                        except ValueError:
                            value = 0
                        if value >> COMPARE_BIT & 1:
                            fields[data] = "%016x" % (value & ~(1 << COMPARE_BIT))
                            line = " ".join(fields) + "\n"
                            masked += 1
                target.write(line)
    except OSError as error:
        print("FAIL, %s: %s" % (error.filename, error.strerror))
        return 1
    except ValueError:
        print("FAIL, %s names no m_axis port" % arguments.trace)
        return 1

    if names is None:
        print("FAIL, %s holds no port names" % arguments.trace)
        return 1
    print("%s: bit %d of beat 1 cleared in %d cycles" % (arguments.out, COMPARE_BIT, masked))
    return 0


if __name__ == "__main__":
    sys.exit(main())
