#!/usr/bin/env python3
# ==============================================================================
# macro_input_buffers.py
# Buffers in front of the SRAM macro inputs of a netlist
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
MACRO_INPUTS = ("addr_in", "wd_in", "we_in", "ce_in")
BUFFER = re.compile(r"^(BUF|HB\d|DLY)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        print(f"FAIL: cannot read {arguments.netlist}: {error.strerror}")
        sys.exit(1)

    cells = {}
    drivers = {}
    inputs = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
        if master.startswith("fakeram"):
            for pin in MACRO_INPUTS:
                net = pins.get(pin)
                if net is None:
                    print(f"FAIL: macro {name} has no pin {pin}")
                    sys.exit(1)
                bits = [bit.strip() for bit in net.strip("{}").split(",")] if net.startswith("{") else [net]
                inputs.extend((name, pin, bit) for bit in bits)
    if not inputs:
        print(f"FAIL: no macro input pin in {arguments.netlist}")
        sys.exit(1)

    # Buffers and delay cells back from each pin to the first other cell
    chains = Counter()
    for _, _, net in inputs:
        length = 0
        while net in drivers:
            master, pins = cells[drivers[net]]
            if not BUFFER.match(master):
                break
            length += 1
            net = pins.get("A")
        chains[length] += 1

    total = sum(length * count for length, count in chains.items())
    print(f"{arguments.netlist}: {len(inputs)} macro input pins, {total} buffers in front of "
          f"{len(inputs) - chains[0]} of them")
    print("buffers per pin: " + ", ".join(f"{length}: {chains[length]}" for length in sorted(chains)))


if __name__ == "__main__":
    main()
