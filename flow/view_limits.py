#!/usr/bin/env python3
# ==============================================================================
# view_limits.py
# Output load limits of a timing model from its drivers
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from layout_files import fail  # noqa: E402
from liberty import pins, read_liberty  # noqa: E402


def port_wires(path, ports):
    """Wire capacitance of each port's net, in fF"""
    names = {}
    wires = {}
    unit = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    value, scale = line.split()[1:3]
                    unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
                elif line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                    key, name = line.split()
                    if name in ports:
                        names[key] = name
                elif line.startswith("*D_NET"):
                    key, total = line.split()[1:3]
                    name = names.get(key, key)
                    if name in ports:
                        wires[name] = float(total) * unit
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if unit is None:
        fail(f"{path}: no *C_UNIT")
    missing = sorted(set(ports) - set(wires))
    if missing:
        fail(f"{path}: no net of ports {missing[:5]}")
    return wires


def port_drivers(path, ports):
    """Master of the cell whose Y pin drives each output port"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    drivers = {}
    for master, body in re.findall(r"^\s*(\w+)\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            if pin == "Y" and net.strip() in ports:
                drivers.setdefault(net.strip(), []).append(master)
    for port in ports:
        if len(drivers.get(port, [])) != 1:
            fail(f"{path}: output {port} has drivers {drivers.get(port)}")
    return {port: found[0] for port, found in drivers.items() if port in ports}


def main():
    parser = argparse.ArgumentParser(description="Set each output's max_capacitance in a timing model to what its driver leaves.")
    parser.add_argument("--lib", required=True, help="timing model, rewritten in place")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--cell-lib", action="append", required=True, help="Liberty of the output drivers")
    parser.add_argument("--cell", default="ibiza_gnn")
    args = parser.parse_args()

    model = read_liberty(args.lib)
    cells = [cell for cell in model.groups("cell") if cell.name == args.cell]
    if len(cells) != 1:
        fail(f"{args.lib}: no cell {args.cell}")
    outputs = [pin.name for pin in pins(cells[0]) if pin.attributes.get("direction") == "output"]
    if not outputs:
        fail(f"{args.lib}: no outputs")

    limits = {}
    for path in args.cell_lib:
        for cell in read_liberty(path).groups("cell"):
            for pin in pins(cell):
                if pin.attributes.get("direction") == "output" and "max_capacitance" in pin.attributes:
                    limits[cell.name] = pin.number("max_capacitance")

    wires = port_wires(args.spef, set(outputs))
    drivers = port_drivers(args.netlist, set(outputs))

    with open(args.lib) as handle:
        text = handle.read()
    count = 0
    for port in outputs:
        master = drivers[port]
        if master not in limits:
            fail(f"no max_capacitance of {master}, the driver of {port}")
        limit = limits[master] - wires[port]
        pattern = re.compile(rf'(pin\("{re.escape(port)}"\)\s*\{{[^{{}}]*?max_capacitance\s*:\s*)([\d.]+)(;)', re.S)
        text, found = pattern.subn(lambda match: f"{match.group(1)}{limit:.4f}{match.group(3)}", text, count=1)
        if found != 1:
            fail(f"{args.lib}: no max_capacitance of {port}")
        count += 1
    text = text.replace("library (", "/* Output max_capacitance set by flow/view_limits.py: the driver's limit\n"
                        "   less the port net's wire. */\nlibrary (", 1)
    with open(args.lib, "w") as handle:
        handle.write(text)
    print(f"view limits: {args.lib}, {count} outputs, max_capacitance "
          f"{min(limits[drivers[p]] - wires[p] for p in outputs):.2f} to {max(limits[drivers[p]] - wires[p] for p in outputs):.2f} fF")


if __name__ == "__main__":
    main()
