#!/usr/bin/env python3
# ==============================================================================
# remove_ports.py
# Netlist copy with named ports made internal wires
# ==============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"remove ports: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="port to remove, may repeat")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Module header and body
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.S)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"module {args.top} has no end")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]

    # Each port leaves the header, and its declaration becomes a wire
    for port in args.port:
        if port not in names:
            fail(f"{args.top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            fail(f"port {port} is declared {count} times")

    ports = ",\n    ".join(names)
    with open(args.output, "w") as handle:
        handle.write(text[:header.start()])
        handle.write(f"module {args.top} (\n    {ports});")
        handle.write(body)
        handle.write(text[end:])
    print(f"remove ports: {len(args.port)} ports of {args.top} made wires in {args.output}")


if __name__ == "__main__":
    main()
