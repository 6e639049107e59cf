#!/usr/bin/env python3
# ==============================================================================
# model_check.py
# Timing model of one corner against flat timing
# ==============================================================================

import argparse
import math
import re

from layout_files import fail
from liberty import curvature_bound, interpolate, pins, read_liberty, slope, table, templates

SLACK_HEADER = ["port", "direction", "setup", "hold"]
SLEW_HEADER = ["port", "direction", "rise", "fall"]
FACT_HEADER = ["kind", "name", "value"]
CLOCK_TOLERANCE = 0.2
PIN_CAP_TOLERANCE = 0.001


def read_table(path, header):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            values = [math.inf if value == "INF" else float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed value: {line}")
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_untimed(path, mode):
    listed = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#") or line.startswith("mode\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in ("setup", "hold"):
            fail(f"{path}:{number}: unparsed line: {line}")
        if fields[0] == mode:
            listed[(fields[1], fields[2])] = fields[3]
    return listed


def sdc_number(text, pattern, what):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"top-level constraints: no {what}")
    return float(match.group(1))


# ------------------------------------------------------------------------------
# Model arcs
# ------------------------------------------------------------------------------

def arcs_of(pin, kinds, early):
    """Timing groups of a pin of the given types; for clock-to-output arcs the
    early one carries an sdf_cond"""
    found = []
    for group in pin.groups("timing"):
        kind = group.attributes.get("timing_type", "").strip('"')
        if kind not in kinds:
            continue
        if kind == "rising_edge" and ("sdf_cond" in group.attributes) != early:
            continue
        found.append(group)
    return found


def arc_terms(groups, library_templates, x, y):
    """Interpolation bound and slope in each axis at the operating point, the
    worst of the rise and fall tables"""
    interp = 0.0
    slope_x = slope_y = 0.0
    for group in groups:
        for child in group.children:
            if child.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                continue
            lut = table(child, library_templates)
            if not lut.index_2:
                interp = max(interp, curvature_bound(lut.index_1, lut.values[0], x))
                slope_x = max(slope_x, abs(slope(lut.index_1, lut.values[0], x)))
                continue
            column = [interpolate(lut.index_2, row, y) for row in lut.values]
            row = [interpolate(lut.index_1, [r[k] for r in lut.values], x) for k in range(len(lut.index_2))]
            interp = max(interp, curvature_bound(lut.index_1, column, x) + curvature_bound(lut.index_2, row, y))
            slope_x = max(slope_x, abs(slope(lut.index_1, column, x)))
            slope_y = max(slope_y, abs(slope(lut.index_2, row, y)))
    return interp, slope_x, slope_y


def driver_terms(cell, library_templates, load):
    """Delay slope per fF, and delay slope per ps of output slew, of the port
    driving cell at the given load and its smallest input slew"""
    delay = transition = 0.0
    for pin in pins(cell):
        for group in pin.groups("timing"):
            for edge in ("rise", "fall"):
                cells = group.groups(f"cell_{edge}")
                slews = group.groups(f"{edge}_transition")
                if not cells or not slews:
                    continue
                delay_table = table(cells[0], library_templates)
                slew_table = table(slews[0], library_templates)
                delay = max(delay, slope(delay_table.index_2, delay_table.values[0], load))
                transition = max(transition, slope(slew_table.index_2, slew_table.values[0], load))
    if delay == 0 or transition == 0:
        fail(f"driving cell {cell.name} has no delay tables")
    return delay, delay / transition


def read_facts(path):
    facts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != FACT_HEADER:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line: {line}")
        facts[(fields[0], fields[1])] = fields[2]
    return facts


def fact_number(facts, kind, name):
    if (kind, name) not in facts:
        fail(f"no {kind} of {name} in the flat facts")
    try:
        return max(float(value) for value in facts[(kind, name)].split("-") if value)
    except ValueError:
        fail(f"unparsed {kind} of {name}: {facts[(kind, name)]}")


def clock_and_pins(args, label, model_pins, library_templates, load, derate, sdc):
    """Clock tree arcs, pin capacitances and port limits of the model"""
    errors = []
    facts = read_facts(args.facts)
    early_step = 1 - sdc_number(sdc, r"^set_timing_derate\s+-early\s+(\S+)\s+-cell_delay\s*$", "early cell derate")

    # Clock tree arcs at the views' own conditions: no driver, so no slew at clk
    arcs = {}
    for group in model_pins["clk"].groups("timing"):
        kind = group.attributes.get("timing_type", "").strip('"')
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            rise = table(group.groups("cell_rise")[0], library_templates)
            arcs[kind] = interpolate(rise.index_1, rise.values[0], 0.0)
    if sorted(arcs) != ["max_clock_tree_path", "min_clock_tree_path"]:
        errors.append("the model has no min and max clock tree arcs")
        return errors
    flat_early = fact_number(facts, "clock", "views_early")
    flat_late = fact_number(facts, "clock", "views_late")
    underated_early = fact_number(facts, "clock", "underated_early")
    underated_late = fact_number(facts, "clock", "underated_late")
    driver_early = fact_number(facts, "clock", "driver_early")
    driver_late = fact_number(facts, "clock", "driver_late")
    sinks = int(fact_number(facts, "clock", "views_sinks"))
    # The arcs are written without the derates, as the clock-to-output arcs are.
    for name, arc, scale, flat_value, underated in (
            ("min", arcs["min_clock_tree_path"], 1 - early_step, flat_early, underated_early),
            ("max", arcs["max_clock_tree_path"], 1 + derate, flat_late, underated_late)):
        difference = arc * scale - flat_value
        print(f"model check {label}: clock tree {name} arc {arc:.2f} ps, derated {arc * scale:.2f} ps, flat "
              f"{flat_value:.2f} ps over {sinks} sinks ({difference:+.2f}); without derates flat {underated:.2f} ps")
        if abs(difference) > CLOCK_TOLERANCE:
            errors.append(f"clock tree {name} arc {arc * scale:.2f} ps derated against {flat_value:.2f} ps flat")
    print(f"model check {label}: terms the flat figures add: derate {flat_early - underated_early:+.2f} ps early, "
          f"{flat_late - underated_late:+.2f} ps late; clk driver {driver_early - flat_early:+.2f} ps early, "
          f"{driver_late - flat_late:+.2f} ps late")

    # Pin capacitance against the netlist and SPEF, and the limits
    cell_limits = {}
    default_transition = None
    for path in args.cell_lib:
        cell_library = read_liberty(path)
        value = cell_library.number("default_max_transition")
        default_transition = value if default_transition is None else min(default_transition, value)
        for cell in cell_library.groups("cell"):
            for pin in pins(cell):
                if pin.attributes.get("direction") == "output" and "max_capacitance" in pin.attributes:
                    cell_limits[cell.name] = pin.number("max_capacitance")
    if default_transition is None:
        fail("the driver libraries set no default_max_transition")
    worst_cap = worst_transition = worst_load = 0.0
    for port, pin in sorted(model_pins.items()):
        direction = pin.attributes.get("direction")
        wire = fact_number(facts, "wire_capacitance", port)
        flat_cap = wire if direction == "output" else wire + fact_number(facts, "pin_capacitance", port)
        model_cap = pin.number("capacitance")
        worst_cap = max(worst_cap, abs(model_cap - flat_cap))
        if abs(model_cap - flat_cap) > PIN_CAP_TOLERANCE:
            errors.append(f"{port}: capacitance {model_cap:.4f} fF in the model, {flat_cap:.4f} fF flat")
        transition = pin.number("max_transition")
        if transition is None or transition > default_transition + 1e-6:
            errors.append(f"{port}: max_transition {transition} ps against the block's {default_transition} ps")
        else:
            worst_transition = max(worst_transition, transition)
        if direction == "output":
            driver = facts.get(("output_driver", port))
            if driver not in cell_limits:
                errors.append(f"{port}: no max_capacitance of its driver {driver}")
                continue
            internal = fact_number(facts, "pin_capacitance", port) - load
            limit = cell_limits[driver] - wire - internal
            capacitance = pin.number("max_capacitance")
            if capacitance is None or capacitance > limit + PIN_CAP_TOLERANCE:
                errors.append(f"{port}: max_capacitance {capacitance} fF in the model, {limit:.2f} fF left by "
                              f"its driver {driver}")
            else:
                worst_load = max(worst_load, limit - capacitance)
    print(f"model check {label}: {len(model_pins)} pin capacitances compared, largest difference {worst_cap:.4f} fF; "
          f"max_transition at most {worst_transition:.2f} ps (block {default_transition:.0f} ps); "
          f"output max_capacitance within {worst_load:.2f} fF under the drivers' limits")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Compare port slacks of the timing model with flat timing.")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lib", required=True, help="timing model of the corner")
    parser.add_argument("--driver-lib", required=True, help="Liberty of the port driving cell")
    parser.add_argument("--sdc", required=True, help="top-level constraints of both runs")
    parser.add_argument("--flat", required=True, help="port slacks of the netlist and SPEF")
    parser.add_argument("--model", required=True, help="port slacks of the model")
    parser.add_argument("--flat-slews", required=True)
    parser.add_argument("--model-slews", required=True)
    parser.add_argument("--untimed", required=True, help="port checks that may have no slack")
    parser.add_argument("--facts", required=True, help="flat clock arrivals and port loads")
    parser.add_argument("--cell-lib", action="append", required=True, help="Liberty of the output drivers")
    parser.add_argument("--cell", default="ibiza_gnn")
    parser.add_argument("--detail", help="table of every comparison")
    args = parser.parse_args()
    label = f"{args.mode} {args.corner}"

    library = read_liberty(args.lib)
    library_templates = templates(library)
    cells = [cell for cell in library.groups("cell") if cell.name == args.cell]
    if len(cells) != 1:
        fail(f"{args.lib}: no cell {args.cell}")
    model_pins = {pin.name: pin for pin in pins(cells[0])}

    try:
        sdc = open(args.sdc).read()
    except OSError as error:
        fail(f"{args.sdc}: {error.strerror}")
    load = sdc_number(sdc, r"^set_load\s+(\S+)\s+\[all_outputs\]", "output load")
    derate = sdc_number(sdc, r"^set_timing_derate\s+-late\s+(\S+)\s+-cell_delay\s*$", "late cell derate") - 1
    driver_name = re.search(r"^set_driving_cell\s+-lib_cell\s+(\S+)", sdc, re.M)
    if not driver_name:
        fail(f"{args.sdc}: no driving cell")
    driver_library = read_liberty(args.driver_lib)
    driver_cells = [cell for cell in driver_library.groups("cell") if cell.name == driver_name.group(1)]
    if len(driver_cells) != 1:
        fail(f"{args.driver_lib}: no cell {driver_name.group(1)}")
    driver_templates = templates(driver_library)

    flat = read_table(args.flat, SLACK_HEADER)
    model = read_table(args.model, SLACK_HEADER)
    flat_slews = read_table(args.flat_slews, SLEW_HEADER)
    model_slews = read_table(args.model_slews, SLEW_HEADER)
    untimed = read_untimed(args.untimed, args.mode)
    errors = []
    if sorted(flat) != sorted(model):
        errors.append(f"port lists differ: {sorted(set(flat) ^ set(model))[:5]}")

    def slew_step(port):
        if port not in flat_slews or port not in model_slews:
            fail(f"no slew of {port}")
        return max(abs(a - b) for a, b in zip(flat_slews[port][1], model_slews[port][1]))

    def model_slew(port):
        return max(model_slews[port][1])

    clock = model_pins.get("clk")
    if clock is None:
        fail(f"{args.lib}: no pin clk")
    clock_slew = model_slew("clk")
    clock_step = slew_step("clk")
    clock_load = clock.number("capacitance")
    clock_delay_slope, clock_ratio = driver_terms(driver_cells[0], driver_templates, clock_load)

    compared = {"setup": 0, "hold": 0}
    rows = []
    used = set()
    for port in sorted(set(flat) & set(model)):
        direction, flat_values = flat[port]
        model_values = model[port][1]
        pin = model_pins.get(port)
        if pin is None:
            errors.append(f"{port}: no pin in the model")
            continue
        for check, want, got in zip(("setup", "hold"), flat_values, model_values):
            if math.isinf(want) or math.isinf(got):
                if (port, check) in untimed:
                    used.add((port, check))
                    continue
                errors.append(f"{port} {check}: no slack ({want} flat, {got} model) and not in {args.untimed}")
                continue
            if (port, check) in untimed:
                errors.append(f"{port} {check}: listed in {args.untimed} but timed ({want:.2f} flat, {got:.2f} model)")
                continue

            # What the model leaves out: its tables are interpolated, and its
            # pins show the port driver a lumped capacitance, so the port and
            # clock slews differ and the driver's delay with them.
            if direction == "input":
                kinds = ("setup_rising",) if check == "setup" else ("hold_rising",)
                groups = arcs_of(pin, kinds, early=False)
                interp, clock_sense, port_sense = arc_terms(groups, library_templates, clock_slew, model_slew(port))
                step = slew_step(port)
                capacitance = pin.number("capacitance")
                port_delay_slope, port_ratio = driver_terms(driver_cells[0], driver_templates, capacitance)
                slew_term = (port_ratio + port_sense) * step + (clock_ratio + clock_sense) * clock_step
                derate_term = derate * (port_delay_slope * capacitance + clock_delay_slope * clock_load)
            else:
                groups = arcs_of(pin, ("rising_edge",), early=(check == "hold"))
                interp, clock_sense, _ = arc_terms(groups, library_templates, clock_slew, load)
                interp *= 1 + derate
                slew_term = (clock_ratio + clock_sense) * clock_step
                derate_term = derate * clock_delay_slope * clock_load
            if not groups:
                errors.append(f"{port} {check}: no arc in the model")
                continue
            tolerance = interp + slew_term + derate_term + 0.01
            difference = got - want
            compared[check] += 1
            terms = {"interpolation": interp, "port and clock slew": slew_term, "driver derate": derate_term}
            cause = max(terms, key=terms.get)
            rows.append((abs(difference), port, check, want, got, difference, tolerance, interp, slew_term,
                         derate_term, cause))
            if abs(difference) > tolerance:
                errors.append(f"{port} {check}: {got:.2f} ps in the model, {want:.2f} ps flat, "
                              f"{difference:+.2f} ps beyond {tolerance:.2f} ps")
    for key in sorted(set(untimed) - used):
        if key[0] in flat:
            continue
        errors.append(f"{key[0]} {key[1]}: listed in {args.untimed} but no such port")

    errors += clock_and_pins(args, label, model_pins, library_templates, load, derate, sdc)

    if args.detail:
        with open(args.detail, "w") as handle:
            handle.write("port\tcheck\tflat\tmodel\tdifference\ttolerance\tinterpolation\tslew\tderate\n")
            for row in sorted(rows, key=lambda row: (row[1], row[2])):
                handle.write("\t".join([row[1], row[2]] + [f"{value:.3f}" for value in row[3:10]]) + "\n")

    rows.sort(reverse=True)
    worst = rows[0] if rows else None
    print(f"model check {label}: {compared['setup']} setup and {compared['hold']} hold port slacks compared, "
          f"{len(used)} listed without slack")
    for row in rows[:5]:
        print(f"model check {label}: {row[1]} {row[2]} {row[5]:+.2f} ps (tolerance {row[6]:.2f}: "
              f"interpolation {row[7]:.2f}, slew {row[8]:.2f}, derate {row[9]:.2f}; largest term {row[10]})")
    if worst is None:
        errors.append("no port slack compared")
    for error in errors[:30]:
        print(f"model check {label}: ERROR {error}")
    if errors:
        fail(f"{len(errors)} errors in the model check at {label}")
    print(f"model check {label}: pass")


if __name__ == "__main__":
    main()
