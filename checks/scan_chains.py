#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py
# Scan chain facts traced from a placed netlist
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HBx\w+)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def bare(name):
    """Instance or net name without Verilog escapes"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), bare(match.group(2))
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            self.cells[name] = cell
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                if not net or net.startswith("{"):
                    continue
                net = bare(net)
                pins[pin] = net
                if self.is_output(cell, pin):
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins
        if not self.cells:
            raise SystemExit(f"scan chains: no instance read from {path}")

    @staticmethod
    def is_output(cell, pin):
        if SCAN_FLOP.match(cell):
            return pin == "QN"
        if CLOCK_GATE.match(cell):
            return pin == "GCLK"
        return pin in ("Y", "QN", "Q", "CON", "SN", "H", "L")

    def passes(self, name):
        """Inversion of a buffer or inverter, None for any other cell"""
        cell = self.cells[name]
        if BUFFER.match(cell):
            return 0
        if INVERTER.match(cell):
            return 1
        return None

    def ends(self, net, inversions=0, seen=None):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters"""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        if re.match(r"^scan_out\[\d+\]$", net):
            found.append(("port", net, inversions))
        for name, pin in self.loads.get(net, []):
            if SCAN_FLOP.match(self.cells[name]) and pin == "SI":
                found.append(("flop", name, inversions))
                continue
            step = self.passes(name) if pin == "A" else None
            if step is not None and "Y" in self.pins[name]:
                found.extend(self.ends(self.pins[name]["Y"], inversions + step, seen))
        return found

    def source(self, net, inversions=0, depth=0):
        """Port behind a net through buffers and inverters, with the inversions on the way"""
        if depth > 64:
            return None, inversions
        drivers = self.drivers.get(net, [])
        if not drivers:
            return net, inversions
        if len(drivers) > 1:
            return None, inversions
        name, _ = drivers[0]
        step = self.passes(name)
        if step is None or "A" not in self.pins[name]:
            return None, inversions
        return self.source(self.pins[name]["A"], inversions + step, depth + 1)


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def trace(netlist, chain, errors, parities=None):
    """Flops of one chain in shift order, and the inversions from scan_in to scan_out"""
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    on_chain = set()
    while True:
        ends = netlist.ends(net)
        if len(ends) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            listed = ", ".join(end[1] for end in ends) or "nothing"
            errors.append(f"chain {chain}: after {where} the scan path reaches {listed}")
            return flops, inversions, False
        kind, name, step = ends[0]
        inversions += step
        if kind == "port":
            if name != f"scan_out[{chain}]":
                errors.append(f"chain {chain}: ends on {name}")
                return flops, inversions, False
            return flops, inversions, True
        if name in on_chain:
            errors.append(f"chain {chain}: loops back to {name}")
            return flops, inversions, False
        on_chain.add(name)
        flops.append(name)
        if parities is not None:
            parities[name] = inversions % 2
        inversions += 1
        net = netlist.pins[name].get("QN")
        if net is None:
            errors.append(f"chain {chain}: {name} has no QN net")
            return flops, inversions, False


def read_stitch(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "length", "first", "last"]:
            raise SystemExit(f"scan chains: unexpected header in {path}: {' '.join(header)}")
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"scan chains: unparsed line in {path}: {line.rstrip()}")
            rows[int(fields[0])] = (int(fields[1]), bare(fields[2]), bare(fields[3]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and compare them with the stitch report.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch", required=True, help="chain table written by the scan stitch")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--reset", default="rst_n", help="asynchronous reset port, whose first flop ends no chain")
    parser.add_argument("--facts", help="table of the traced chains")
    parser.add_argument("--memory", help="per chain, length times two plus parity, for the testbench")
    parser.add_argument("--order", help="flops of every chain in shift order")
    parser.add_argument("--spares", help="name prefix of spare flops, which belong to no chain")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    stitch = read_stitch(args.stitch)
    errors = []

    # Chains
    traced = []
    parities = {}
    for chain in range(args.chains):
        flops, inversions, complete = trace(netlist, chain, errors, parities)
        traced.append((chain, flops, inversions, complete))
        if chain not in stitch:
            errors.append(f"chain {chain}: missing from the stitch report")
            continue
        length, first, last = stitch[chain]
        if complete and len(flops) != length:
            errors.append(f"chain {chain}: {len(flops)} flops in the netlist, {length} in the stitch report")
        if flops and (flops[0] != first or flops[-1] != last):
            errors.append(f"chain {chain}: runs from {flops[0]} to {flops[-1]}, the stitch report says {first} to {last}")
    # A chain that ends on the reset synchronizer's first stage would carry
    # the asynchronous reset straight to a scan output.
    for chain, flops, _, _ in traced:
        if flops:
            port, _ = netlist.source(netlist.pins[flops[-1]].get("D", ""))
            if port == args.reset:
                errors.append(f"chain {chain}: ends on {flops[-1]}, the first stage behind {args.reset}")
    if sorted(stitch) != list(range(args.chains)):
        errors.append(f"stitch report lists chains {sorted(stitch)}")

    # Every scan flop on one chain
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    spares = {name for name in scan_flops if args.spares and name.startswith(args.spares)}
    scan_flops -= spares
    chained = [name for _, flops, _, _ in traced for name in flops]
    if len(chained) != len(set(chained)):
        errors.append("some flops are on more than one chain")
    if spares & set(chained):
        errors.append(f"spare flops on a chain, such as {sorted(spares & set(chained))[0]}")
    left_out = scan_flops - set(chained)
    if left_out:
        errors.append(f"{len(left_out)} scan flops on no chain, such as {sorted(left_out)[0]}")
    plain = [name for name, cell in netlist.cells.items() if re.match(r"^(DFF|DHL|DLL)", cell)]
    if plain:
        errors.append(f"{len(plain)} flops or latches are not scan flops, such as {plain[0]}")

    # Scan enable of flops and clock gates
    for name, cell in sorted(netlist.cells.items()):
        if not (SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell)) or name in spares:
            continue
        port, inversions = netlist.source(netlist.pins[name].get("SE", ""))
        if port != "scan_en" or inversions % 2:
            errors.append(f"{name}: SE is not driven by scan_en through buffers")

    # Reports
    rows = [(chain, len(flops), inversions, inversions % 2, flops[0] if flops else "-", flops[-1] if flops else "-")
            for chain, flops, inversions, _ in traced]
    if args.facts:
        with open(args.facts, "w") as handle:
            handle.write("chain\tlength\tinversions\tparity\tfirst\tlast\n")
            for row in rows:
                handle.write("\t".join(str(value) for value in row) + "\n")
    if args.memory:
        with open(args.memory, "w") as handle:
            for chain, length, _, parity, _, _ in rows:
                handle.write(f"{2 * length + parity:05x} // chain {chain}\n")
    if args.order:
        with open(args.order, "w") as handle:
            handle.write("chain\tposition\tflop\tinverted\n")
            for chain, flops, _, _ in traced:
                for position, name in enumerate(flops):
                    handle.write(f"{chain}\t{position}\t{name}\t{parities[name]}\n")

    lengths = sorted({row[1] for row in rows})
    print(f"scan chains: {len(rows)} chains traced, {len(chained)} of {len(scan_flops)} scan flops, lengths {lengths}, "
          f"{len(spares)} spare flops on no chain")
    for row in rows:
        print(f"scan chains: chain {row[0]:2d}  length {row[1]:5d}  inversions {row[2]:5d}  parity {row[3]}")
    for error in errors:
        print(f"scan chains: ERROR {error}")
    if errors:
        print(f"scan chains: FAIL, {len(errors)} errors")
        sys.exit(1)
    print("scan chains: pass")


if __name__ == "__main__":
    main()
