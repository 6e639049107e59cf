#!/usr/bin/env python3
# ==============================================================================
# core_vectors.py
# Events and expected results for the core testbench
# ==============================================================================
"""Writes hex files for gnn_core_tb: two weight sets, register sets, and per
event the input features, neighbor lists and the expected features, projections
and scores, computed here from the arithmetic of the specification."""

import random
import sys
from pathlib import Path

EVENT_WORDS = 128

# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------


def requant(value, shift, width):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def relu(value):
    return value if value > 0 else 0


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------


class Config:
    def __init__(self, rng, shifts=None):
        self.w_n = [[[rng.randint(-128, 127) for _ in range(16)] for _ in range(16)] for _ in range(3)]
        self.w_s = [[[rng.randint(-128, 127) for _ in range(16)] for _ in range(16)] for _ in range(3)]
        self.w_u = [[[rng.randint(-128, 127) for _ in range(32)] for _ in range(16)] for _ in range(3)]
        self.b_s = [[rng.randint(-32768, 32767) for _ in range(16)] for _ in range(3)]
        self.b_u = [[rng.randint(-32768, 32767) for _ in range(16)] for _ in range(3)]
        self.w_o = [[rng.randint(-128, 127) for _ in range(32)] for _ in range(2)]
        self.b_o = [rng.randint(-32768, 32767) for _ in range(2)]
        if shifts is None:
            shifts = {
                "in": rng.randint(0, 8),
                "layers": [(rng.randint(3, 8), rng.randint(5, 9), rng.randint(8, 12), rng.randint(9, 13))
                           for _ in range(3)],
                "pool": rng.randint(3, 8),
                "out": rng.randint(2, 8),
            }
        self.shifts = shifts
        self.threshold = rng.randint(-3000, 3000)

    def words(self):
        words = [0] * 256
        for layer in range(3):
            base = 64 * layer
            for k in range(16):
                words[base + k] = sum(to_unsigned(self.w_n[layer][o][k], 8) << (8 * o) for o in range(16))
                words[base + 16 + k] = sum(to_unsigned(self.w_s[layer][o][k], 8) << (8 * o) for o in range(16))
            for k in range(32):
                words[base + 32 + k] = sum(to_unsigned(self.w_u[layer][o][k], 8) << (8 * o) for o in range(16))
            for half in range(2):
                words[192 + 4 * layer + half] = sum(
                    to_unsigned(self.b_s[layer][8 * half + o], 16) << (16 * o) for o in range(8))
                words[194 + 4 * layer + half] = sum(
                    to_unsigned(self.b_u[layer][8 * half + o], 16) << (16 * o) for o in range(8))
        for k in range(32):
            words[204 + k] = to_unsigned(self.w_o[0][k], 8) | (to_unsigned(self.w_o[1][k], 8) << 8)
        words[236] = to_unsigned(self.b_o[0], 16) | (to_unsigned(self.b_o[1], 16) << 16)
        return words

    def packed(self):
        value = self.shifts["in"]
        for layer, fields in enumerate(self.shifts["layers"]):
            for index, shift in enumerate(fields):
                value |= shift << (5 + 20 * layer + 5 * index)
        value |= self.shifts["pool"] << 65
        value |= self.shifts["out"] << 70
        value |= to_unsigned(self.threshold, 16) << 75
        return value


# ------------------------------------------------------------------------------
# Network
# ------------------------------------------------------------------------------


def run_network(config, features, neighbors):
    """Returns the features after layers 2 and 3, the layer-3 projections and
    the scores and trigger."""
    count = len(features)
    h = [list(row) for row in features]
    after = []
    projections = []
    for layer in range(3):
        shift_n, shift_s, shift_m, shift_u = config.shifts["layers"][layer]
        n = [[requant(sum(config.w_n[layer][o][k] * h[i][k] for k in range(16)), shift_n, 16)
              for o in range(16)] for i in range(count)]
        s = [[requant(sum(config.w_s[layer][o][k] * h[i][k] for k in range(16)) + config.b_s[layer][o],
                      shift_s, 16) for o in range(16)] for i in range(count)]
        m = [[requant(sum(relu(n[j][o] + s[i][o]) for j in neighbors[i]), shift_m, 8)
              for o in range(16)] for i in range(count)]
        h = [[relu(requant(sum(config.w_u[layer][o][k] * h[i][k] for k in range(16))
                           + sum(config.w_u[layer][o][16 + k] * m[i][k] for k in range(16))
                           + config.b_u[layer][o], shift_u, 8)) for o in range(16)] for i in range(count)]
        after.append(h)
        projections.append(n)
    pooled = [requant(sum(h[i][o] for i in range(count)), config.shifts["pool"], 8) for o in range(16)]
    pooled += [max([h[i][o] for i in range(count)], default=0) for o in range(16)]
    scores = [requant(sum(config.w_o[c][k] * pooled[k] for k in range(32)) + config.b_o[c],
                      config.shifts["out"], 16) for c in range(2)]
    trigger = 1 if scores[1] - scores[0] >= config.threshold else 0
    return after, projections, scores, trigger


# ------------------------------------------------------------------------------
# Graphs
# ------------------------------------------------------------------------------

SLOTS = [(1, 0), (1, -1), (0, -1), (-1, 0), (-1, 1), (0, 1)]


def hex_graph(rng, count, span):
    cells = [(q, r) for q in range(20, 20 + span) for r in range(20, 20 + span)]
    positions = rng.sample(cells, count)
    index = {position: i for i, position in enumerate(positions)}
    lists = []
    for q, r in positions:
        slots = []
        for dq, dr in SLOTS:
            slots.append(index.get((q + dq, r + dr)))
        lists.append((slots, q, r))
    return lists


def list_word(slots, q=0, r=0):
    word = 0
    for s, node in enumerate(slots):
        if node is not None:
            word |= (0x80 | node) << (8 * s)
    return word | (q << 48) | (r << 56)


def spread_lists(count, sizes, lanes=4):
    """Lists whose requests never meet in a bank: lane k's i-th request goes to
    bank k + 4 (i mod 2)."""
    lists = []
    for i in range(count):
        lane = i % lanes
        slots = []
        for step in range(6):
            if step < sizes[i]:
                bank = (lane + 4 * (step % 2)) % 8
                slots.append(bank + 8 * ((i // 8 + step) % (count // 8)))
            else:
                slots.append(None)
        lists.append(slots)
    return lists


# ------------------------------------------------------------------------------
# Events
# ------------------------------------------------------------------------------


def features_for(rng, count, sparse):
    rows = []
    for _ in range(count):
        if sparse:
            row = [rng.randint(-128, 127) for _ in range(4)] + [0] * 12
        else:
            row = [rng.randint(-128, 127) for _ in range(16)]
        rows.append(row)
    return rows


def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)

    configs = [Config(rng), Config(rng)]
    # Set 1 gets extreme shifts once, to cover zero and large shifts, and every
    # third seed puts shifts at the widths of the sums into set 0.
    configs[1].shifts["layers"][1] = (0, 31, 13, 0)
    if seed % 3 == 0:
        configs[0].shifts["layers"] = [(21, 1, 20, 2), (22, 0, 21, 31), (2, 3, 1, 4)]
        configs[0].shifts["pool"] = 0
        configs[0].shifts["out"] = 31

    events = []

    def add(count, config_index, copy, lists, configured=1, sparse=False, lists_delay=0, twin=0):
        features = features_for(rng, count, sparse)
        neighbors = [[node for node in slots if node is not None] for slots in lists]
        words = [list_word(slots) for slots in lists]
        if configured:
            after, n3, scores, trigger = run_network(configs[config_index], features, neighbors)
            h1, h2, h3 = after
        else:
            h1, h2, h3, n3, scores, trigger = [], [], [], None, [0, 0], 0
        events.append(dict(count=count, set=config_index, copy=copy, configured=configured,
                           features=features, lists=words, h1=h1, h2=h2, h3=h3, n3=n3, scores=scores,
                           trigger=trigger, lists_delay=lists_delay, twin=twin))

    def geometric(count, span):
        return [slots for slots, _, _ in hex_graph(rng, count, span)]

    add(0, 0, 0, [])
    add(1, 0, 1, [[None] * 6])
    add(5, 1, 0, geometric(5, 3), lists_delay=900)
    add(37, 0, 1, geometric(37, 8), sparse=True)
    add(37, 1, 0, geometric(37, 7), configured=0)
    add(128, 1, 1, geometric(128, 13))
    add(128, 0, 0, geometric(128, 12), lists_delay=2000)

    # Twins: every group conflict-free, then the same with group 0's fifteen
    # requests in distinct nodes of bank 0.
    sizes = [4, 4, 4, 3] * 32
    free = spread_lists(128, sizes)
    add(128, 0, 1, free, twin=1)
    crowded = [list(slots) for slots in free]
    bank_nodes = iter(range(8, 128, 8))
    for lane in range(4):
        crowded[lane] = [next(bank_nodes) if step < sizes[lane] else None for step in range(6)]
    add(128, 0, 0, crowded, twin=2)

    # Every group with six requests a lane, all in bank 0, ordered so that no
    # two lanes ever present one node together: 24 grants in a row, the worst
    # case of the stall rule.
    serial = [[1, 2, 3, 4, 5, 6], [7, 1, 2, 3, 4, 5], [8, 1, 2, 3, 4, 5], [9, 1, 2, 3, 4, 5]]
    worst = [[8 * index for index in serial[i % 4]] for i in range(128)]
    add(128, 0, 1, worst, twin=3)

    # ------------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------------

    with open(out / "weights.hex", "w") as handle:
        for config in configs:
            for word in config.words():
                handle.write(f"{word:032x}\n")
    with open(out / "config.hex", "w") as handle:
        for config in configs:
            handle.write(f"{config.packed():023x}\n")
    with open(out / "events.hex", "w") as handle:
        for event in events:
            info = (event["count"] | (event["configured"] << 8) | (event["set"] << 9) | (event["copy"] << 10)
                    | (event["twin"] << 12) | (to_unsigned(event["scores"][0], 16) << 16)
                    | (to_unsigned(event["scores"][1], 16) << 32) | (event["trigger"] << 48)
                    | (event["lists_delay"] << 52))
            handle.write(f"{info:020x}\n")
    with open(out / "features.hex", "w") as handle, open(out / "lists.hex", "w") as lists_handle, \
            open(out / "expected.hex", "w") as expected_handle, open(out / "banks.hex", "w") as bank_handle:
        for event in events:
            for i in range(EVENT_WORDS):
                row = event["features"][i] if i < event["count"] else [0] * 16
                handle.write(f"{sum(to_unsigned(v, 8) << (8 * o) for o, v in enumerate(row)):032x}\n")
                lists_handle.write(f"{event['lists'][i] if i < event['count'] else 0:016x}\n")
                for table in ("h2", "h3"):
                    row = event[table][i] if i < len(event[table]) else [0] * 16
                    expected_handle.write(f"{sum(to_unsigned(v, 8) << (8 * o) for o, v in enumerate(row)):032x}\n")
                for layer in range(3):
                    rows = event["n3"][layer] if event["n3"] else []
                    row = rows[i] if i < len(rows) else [0] * 16
                    bank_handle.write(f"{sum(to_unsigned(v, 16) << (16 * o) for o, v in enumerate(row)):064x}\n")
    with open(out / "layer1.txt", "w") as handle:
        for number, event in enumerate(events):
            for i, row in enumerate(event["h1"]):
                handle.write(f"{number} {i} {sum(to_unsigned(v, 8) << (8 * o) for o, v in enumerate(row)):032x}\n")
    with open(out / "count.hex", "w") as handle:
        handle.write(f"{len(events):08x}\n")
    print(f"{len(events)} events written to {out}")


if __name__ == "__main__":
    main()
