#!/usr/bin/env python3
# ==============================================================================
# floorplan.py
# Floorplan and scan targets of a placed layout
# ==============================================================================

import argparse
import re
from collections import deque

from layout_files import CheckError, fail, netlist_cells, platform_lefs, read_def, read_lef_sizes

TOP_SIGNAL_LAYER = 7
ASPECT = 2.0
RESET_PORT = "rst_n"
FOLLOWED = re.compile(r"^(BUF|INV|CKINV|HB)")
SIDES = {"s_axis_": "west", "m_axis_": "east", "scan_": "south", "clk": "south", "rst_n": "south"}


def settings(paths):
    """Values of the flow settings and of the outline, a later file overriding"""
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


class Checks:
    def __init__(self):
        self.faults = []

    def expect(self, condition, message):
        if not condition:
            self.faults.append(message)


def side_of(pin, die):
    left, bottom, right, top = die
    distances = {"west": pin.x - left, "east": right - pin.x, "south": pin.y - bottom, "north": top - pin.y}
    return min(distances, key=distances.get)


def scan_chains(layout):
    """Chains traced from each scan input through SI pins, with buffers and inverters followed."""
    loads = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
    output_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance != "PIN" and pin in ("Y", "QN"):
                output_of[instance] = net

    def reached(net):
        found, ports, queue, seen = [], [], deque([net]), {net}
        while queue:
            for instance, pin in loads.get(queue.popleft(), []):
                if instance == "PIN":
                    ports.append(pin)
                    continue
                master = layout.components[instance].master
                if pin == "SI" and master.startswith("SDFH"):
                    found.append(instance)
                elif pin == "A" and FOLLOWED.match(master) and output_of.get(instance) not in seen and instance in output_of:
                    seen.add(output_of[instance])
                    queue.append(output_of[instance])
        return found, ports

    chains = {}
    for name, pin in layout.pins.items():
        if not name.startswith("scan_in"):
            continue
        chain, net, end = [], pin.net, None
        while True:
            flops, ports = reached(net)
            if len(flops) != 1:
                scan_ports = [port for port in ports if port.startswith("scan_out")]
                end = scan_ports[0] if (not flops and len(scan_ports) == 1) else None
                if flops:
                    chain.append(f"<{len(flops)} flops share one scan net>")
                break
            chain.append(flops[0])
            net = output_of.get(flops[0])
            if net is None or len(chain) > len(layout.components):
                break
        chains[name] = (chain, end)
    return chains


def reset_first_stages(layout):
    net_of = {(instance, pin): net for net, connections in layout.nets.items() for instance, pin in connections}
    port = layout.pins.get(RESET_PORT)
    stages, queue = set(), deque([port.net] if port else [])
    while queue:
        for instance, pin in layout.nets.get(queue.popleft(), []):
            if instance == "PIN":
                continue
            master = layout.components[instance].master
            if pin == "D":
                stages.add(instance)
            elif pin == "A" and FOLLOWED.match(master) and (instance, "Y") in net_of:
                queue.append(net_of[(instance, "Y")])
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings, then the outline's settings")
    arguments = parser.parse_args()

    try:
        values = settings(arguments.settings)
        layout = read_def(arguments.def_file)
        sizes = read_lef_sizes(platform_lefs())
        synthesized = netlist_cells(arguments.netlist)
    except (CheckError, OSError) as error:
        fail(str(error))
    checks = Checks()
    for key in ("utilization", "halo", "scan_chains", "signal_layers"):
        if key not in values:
            fail(f"{' and '.join(arguments.settings)} set no {key}")
    target = float(values["utilization"])
    halo = float(values["halo"])
    chain_count = int(values["scan_chains"])

    # Outline and starting utilization
    if not layout.rows:
        fail("the layout has no rows")
    unknown = sorted({master for master in synthesized if master not in sizes} |
                     {c.master for c in layout.components.values() if c.master not in sizes})
    if unknown:
        fail(f"masters without a LEF size: {' '.join(unknown[:5])}")
    site_width, row_height = 0.054, 0.27
    core_left = min(row[1] for row in layout.rows)
    core_bottom = min(row[2] for row in layout.rows)
    core_right = max(c.x + sizes[c.master][0] for c in layout.components.values() if c.status != "UNPLACED")
    core_top = max(row[2] for row in layout.rows) + row_height
    macros = [c for c in layout.components.values() if sizes[c.master][2] == "BLOCK"]
    for macro in macros:
        core_top = max(core_top, macro.y + sizes[macro.master][1])
    die_left, die_bottom, die_right, die_top = layout.die
    margin = core_left - die_left
    core_right = die_right - margin
    core_top = die_top - margin
    width, height = core_right - core_left, core_top - core_bottom
    aspect = width / height
    checks.expect(abs(aspect - ASPECT) < 0.02 * ASPECT, f"core {width:.2f} x {height:.2f} um is not twice as wide as tall")
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in synthesized if sizes[master][2] != "BLOCK")
    macro_area = sum(sizes[m.master][0] * sizes[m.master][1] for m in macros)
    starting = (cell_area + macro_area) / (width * height)
    placed_area = sum(sizes[c.master][0] * sizes[c.master][1] for c in layout.components.values())
    print(f"core {width:.2f} x {height:.2f} um, starting utilization {100 * starting:.1f}%, placed {100 * placed_area / (width * height):.1f}%")
    checks.expect(abs(starting - target) <= 0.01, f"starting utilization {100 * starting:.1f}% is not {100 * target:.0f}%")

    # Macros: count, orientation and keep-outs
    checks.expect(len(macros) == 16, f"{len(macros)} macros, not 16")
    for macro in macros:
        checks.expect(macro.orient in ("N", "FN", "S", "FS"), f"macro {macro.name} is turned ({macro.orient})")
        checks.expect(macro.status in ("FIXED", "FIRM"), f"macro {macro.name} is not fixed")
    boxes = []
    for macro in macros:
        w, h = sizes[macro.master][:2]
        if macro.orient not in ("N", "FN", "S", "FS"):
            w, h = h, w
        boxes.append((macro.name, macro.x - halo + 0.05, macro.y - halo + 0.05, macro.x + w + halo - 0.05, macro.y + h + halo - 0.05))
    intruders = 0
    for component in layout.components.values():
        if component.status == "UNPLACED" or sizes[component.master][2] == "BLOCK":
            continue
        w, h = sizes[component.master][:2]
        for name, x0, y0, x1, y1 in boxes:
            if component.x < x1 and component.x + w > x0 and component.y < y1 and component.y + h > y0:
                intruders += 1
                if intruders <= 5:
                    print(f"  {component.name} lies within the {halo} um halo of {name}")
    checks.expect(intruders == 0, f"{intruders} cells lie within macro halos")
    unplaced = [c.name for c in layout.components.values() if c.status == "UNPLACED"]
    checks.expect(not unplaced, f"{len(unplaced)} cells are unplaced")

    # Pins and layers
    for pin in layout.pins.values():
        if pin.net in ("VDD", "VSS") or pin.name in ("VDD", "VSS"):
            checks.expect(pin.layer == values.get("supply_pin_layer", "M9"), f"supply pin {pin.name} is on {pin.layer}")
            continue
        side = next((wanted for prefix, wanted in SIDES.items() if pin.name.startswith(prefix)), None)
        checks.expect(pin.placed, f"pin {pin.name} is not placed")
        if side and pin.placed:
            checks.expect(side_of(pin, layout.die) == side, f"pin {pin.name} is on the {side_of(pin, layout.die)} side, not {side}")
        if side == "west" and pin.placed:
            checks.expect(abs(pin.y - (die_bottom + die_top) / 2) < 0.25 * (die_top - die_bottom), f"pin {pin.name} is not in the middle of the west edge")
        number = layer_number(pin.layer)
        checks.expect(number is not None and number <= TOP_SIGNAL_LAYER, f"pin {pin.name} is on {pin.layer}")
    top_setting = layer_number(values["signal_layers"].split("-")[-1])
    checks.expect(top_setting is not None and top_setting <= TOP_SIGNAL_LAYER, f"signal layers {values['signal_layers']} reach above M{TOP_SIGNAL_LAYER}")
    high = sorted(layer for layer in layout.wire_layers if layer_number(layer) > TOP_SIGNAL_LAYER)
    checks.expect(not high, f"signal wires on {' '.join(high)}")

    # Scan chains
    flops = {c.name for c in layout.components.values() if c.master.startswith("SDFH")}
    chains = scan_chains(layout)
    first_stages = reset_first_stages(layout)
    checks.expect(len(chains) == chain_count, f"{len(chains)} scan inputs, not {chain_count}")
    chained = set()
    lengths = []
    for name, (chain, end) in sorted(chains.items()):
        lengths.append(len(chain))
        chained.update(chain)
        checks.expect(end == name.replace("scan_in", "scan_out"), f"chain from {name} ends at {end}, not at its own scan output")
        if chain:
            checks.expect(chain[-1] not in first_stages, f"chain from {name} ends on the synchronizer stage {chain[-1]}")
    if lengths:
        print(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(chained & flops)} of {len(flops)} flops chained")
        checks.expect(max(lengths) <= 1.05 * max(1, min(lengths)), f"chain lengths {min(lengths)} to {max(lengths)} differ by over 5%")
    checks.expect(flops <= chained, f"{len(flops - chained)} scan flops are on no chain")
    scan_en = layout.pins.get("scan_en")
    enable_loads = max((sum(1 for instance, pin in connections if pin == "SE")
                        for connections in layout.nets.values()), default=0)
    print(f"scan enable: at most {enable_loads} SE pins on one net")
    checks.expect(scan_en is not None and enable_loads <= 200, f"scan_en reaches {enable_loads} SE pins on one net, without a buffer tree")

    for fault in checks.faults:
        print(f"  {fault}")
    if checks.faults:
        fail(f"{len(checks.faults)} floorplan or scan targets missed")
    print("PASS: floorplan and scan targets")


if __name__ == "__main__":
    main()
