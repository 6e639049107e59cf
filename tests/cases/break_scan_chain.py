#!/usr/bin/env python3
# ==============================================================================
# break_scan_chain.py
# Netlist copy with one scan flop bypassed
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(\s*([^()]*?)\s*\)")


def bare(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the scan input of one flop taken from the flop before.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--order", required=True, help="flops of every chain in shift order")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=500)
    args = parser.parse_args()

    order = {}
    with open(args.order) as handle:
        handle.readline()
        for line in handle:
            chain, position, flop = line.rstrip("\n").split("\t")[:3]
            order[(int(chain), int(position))] = flop
    skipped = order.get((args.chain, args.position - 1))
    target = order.get((args.chain, args.position))
    if skipped is None or target is None:
        sys.exit(f"break scan chain: chain {args.chain} has no flops at {args.position - 1} and {args.position}")

    with open(args.netlist) as handle:
        text = handle.read()
    spans = {}
    for match in INSTANCE.finditer(text):
        name = bare(match.group(2))
        if name in (skipped, target):
            spans[name] = match.span(3)
    if len(spans) != 2:
        sys.exit(f"break scan chain: {skipped} or {target} not found in {args.netlist}")

    # The target flop takes the scan input of the flop before it, which then
    # hangs off the chain, so the chain is one flop short.
    skipped_input = SCAN_INPUT.search(text, *spans[skipped]).group(1)
    start, end = spans[target]
    pins, count = SCAN_INPUT.subn(f".SI({skipped_input})", text[start:end])
    if count != 1:
        sys.exit(f"break scan chain: {target} has {count} scan inputs")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + pins + text[end:])
    print(f"break scan chain: chain {args.chain} skips {skipped}, {target} now takes {skipped_input.strip()}")


if __name__ == "__main__":
    main()
