#!/usr/bin/env python3
# ==============================================================================
# route_gate.py
# CI gate on the routed database and router report
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Each fact must reach its bound unless signoff/pending lists its key.
BOUNDS = {
    "unrouted_nets":           ("max", 0),
    "unconnected_supply_pins": ("max", 0),
    "illegal_macros":          ("max", 0),
    "router_violations":       ("max", 0),
    "setup_slack_ss_ps":       ("min", 0.0),
    "hold_slack_ss_ps":        ("min", 0.0),
    "hold_slack_ff_ps":        ("min", 0.0),
}


def read_facts(log_path):
    facts = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"^GATE (\S+) (\S+)\s*$", line)
            if match:
                facts[match.group(1)] = float(match.group(2))
    return facts


def count_violations(drc_path):
    count = 0
    with open(drc_path) as report:
        for line in report:
            if line.startswith("violation type"):
                count += 1
    return count


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    facts = read_facts(args.log)
    facts["router_violations"] = count_violations(args.drc)
    try:
        listed = pending_keys(args.pending)
    except FileNotFoundError:
        listed = set()

    failed = 0
    for name, (kind, bound) in BOUNDS.items():
        key = "route_gate_" + name
        if name not in facts:
            print(f"FAIL {name}: not reported")
            failed += 1
            continue
        value = facts[name]
        good = value <= bound if kind == "max" else value >= bound
        if good:
            print(f"pass {name}: {value:g}")
        elif key in listed:
            print(f"open {name}: {value:g}, listed in {args.pending} as {key}")
        else:
            print(f"FAIL {name}: {value:g}, bound {kind} {bound:g}")
            failed += 1

    print("route gate: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
