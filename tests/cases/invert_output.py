#!/usr/bin/env python3
# ==============================================================================
# invert_output.py
# Netlist copy with one output buffer made an inverter
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(BUFx(\d+)\w*_ASAP7_75t_(L|R|SL))(\s+(?:\\\S+\s|[\w$\[\]]+)\s*\()([^;]*?)\)\s*;", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the buffer that drives one output port replaced by an inverter.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="m_axis_tvalid")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    drives = re.compile(r"\.Y\(\s*%s\s*\)" % re.escape(args.port))
    for match in INSTANCE.finditer(text):
        if not drives.search(match.group(6)):
            continue
        drive = min(int(match.group(3)), 8)
        inverter = f"INVx{max(drive, 2)}_ASAP7_75t_{match.group(4)}"
        start, end = match.span(2)
        with open(args.output, "w") as handle:
            handle.write(text[:start] + inverter + text[end:])
        print(f"invert output: {match.group(2)} driving {args.port} is now {inverter}")
        return
    sys.exit(f"invert output: no buffer drives {args.port} in {args.netlist}")


if __name__ == "__main__":
    main()
