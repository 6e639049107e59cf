#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py
# Testbench input streams and expected decisions
# ==============================================================================

import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import ibiza_model as model  # noqa: E402

CASES_DIR = os.path.join(HERE, "cases")
LANES = 3
LATENCY = 36000 // LANES
RESET_MIN = 8
MAP_CLEAR = 256
GATHER_START = 19
MESSAGE_FIRST = 34
GATHER_LATENCY = 5
QUEUE_DEPTH = 4

# Stream operations, bits 79:72 of an input word
OP_BEAT = 0x00
OP_RESET = 0x01
OP_SYNC = 0x02
OP_IDLE = 0x03
OP_SOURCE = 0x04
OP_SINK = 0x05
OP_WAIT_OUTPUT = 0x06
OP_END = 0x07

# Beat flags, bits 71:64
FLAG_TLAST = 0x01
FLAG_TUSER = 0x02
FLAG_EVENT_END = 0x04
FLAG_EVENT_HEADER = 0x08
FLAG_PIXEL = 0x10
FLAG_STEADY = 0x20
FLAG_NO_GAP = 0x40

# Expected decision kinds, bits 135:128, below the node count
KIND_PARTIAL = 0x01
KIND_GATHER_FREE = 0x02
KIND_GATHER_CONFLICT = 0x04
KIND_HELD = 0x08
KIND_CYCLES = 0x10
KIND_LATE = 0x20

# Decision bits that a case can claim for an event, as (beat, bit)
CLAIM_BITS = {"trigger": (1, 32), "sampled": (1, 33), "compare": (1, 34),
              "overflow": (0, 48), "unconfigured": (0, 51)}

# Compute cycles of an event whose neighbor lists are complete when its compute
# starts (specification, sections 7.2 to 7.4): per layer the prefetch, the
# phase-A groups of 16 cycles and the phase-A drain, the phase-B groups of 50
# cycles plus their gather stalls and the phase-B drain, counted from the first
# column, then the 32 readout columns with their bias cycle and the output
# head's way into the result queue. The prefetch and drain lengths are those of
# the sequencer (PREFETCH_LAST, DRAIN_A_LAST and DRAIN_B_LAST in
# rtl/sequencer.v), and READOUT_CYCLES counts from the readout's first cycle to
# the scores in the queue.
PREFETCH_CYCLES = LANES + 2
DRAIN_A_CYCLES = 9
DRAIN_B_CYCLES = LANES + 9
READOUT_CYCLES = 40

SINK_READY = 0
SINK_RANDOM = 1
SINK_LOW = 2


# ==============================================================================
# Configuration sets
# ==============================================================================

def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


class WeightSet:
    """Weight words and registers of one configuration set."""

    def __init__(self, rng, weight_max=64, bias_max=3000):
        self.words = [0] * model.WEIGHT_WORDS
        for layer in range(model.LAYERS):
            base = 64 * layer
            for k in range(64):
                self.words[base + k] = pack([rng.randint(-weight_max, weight_max)
                                             for _ in range(16)], 8)
            for j in range(4):
                self.words[192 + 4 * layer + j] = pack([rng.randint(-bias_max, bias_max)
                                                        for _ in range(8)], 16)
        for k in range(32):
            self.words[204 + k] = pack([rng.randint(-100, 100) for _ in range(2)], 8)
            self.words[204 + k] |= rng.getrandbits(112) << 16
        self.words[236] = pack([rng.randint(-3000, 3000) for _ in range(2)], 16)
        self.words[236] |= rng.getrandbits(96) << 32
        self.registers = {"in_shift": rng.randint(7, 9), "shift_pool": rng.randint(3, 6),
                          "shift_out": rng.randint(0, 3), "threshold": 0}
        for layer in range(1, 4):
            self.registers["shift_n%d" % layer] = rng.randint(3, 5)
            self.registers["shift_s%d" % layer] = rng.randint(3, 5)
            self.registers["shift_m%d" % layer] = rng.randint(6, 8)
            self.registers["shift_u%d" % layer] = rng.randint(6, 7)

    def config(self):
        return model.ConfigSet(self.words, self.registers)


def extreme_set(rng):
    """A set of extreme weights, biases and shifts, for saturation and for
    rounding at shifts of 0 and above 20."""
    weights = WeightSet(rng)
    extremes8 = (-128, -127, 127, 0, 1, -1)
    extremes16 = (-32768, 32767, -1, 0, 1)
    for layer in range(model.LAYERS):
        for k in range(64):
            weights.words[64 * layer + k] = pack([rng.choice(extremes8 + (rng.randint(-128, 127),))
                                                  for _ in range(16)], 8)
        for j in range(4):
            weights.words[192 + 4 * layer + j] = pack([rng.choice(extremes16) for _ in range(8)], 16)
    weights.words[236] = pack([rng.choice(extremes16) for _ in range(2)], 16)
    for name in weights.registers:
        weights.registers[name] = rng.choice((0, 0, 1, 2, 7, 20, 21, 22, 25, 30, 31))
    weights.registers["threshold"] = rng.choice((-32768, -1, 0, 1, 32767))
    return weights


def with_registers(weights, **registers):
    variant = copy.copy(weights)
    variant.registers = dict(weights.registers, **registers)
    return variant


def lively_set(rng, sample_pixels):
    """A random set whose features stay alive through the layers, with the
    threshold placed near the sample's score difference."""
    best = None
    for _ in range(12):
        weights = WeightSet(rng)
        config = weights.config()
        positions = [(q, r) for _, _, q, r in sample_pixels]
        neighbors = model.neighbor_lists(positions)
        features = [model.input_features(p, config.shift("in_shift")) for p in sample_pixels]
        alive = []
        for layer in range(model.LAYERS):
            features = model.run_layer(features, neighbors, config.layers[layer], config, layer)
            flat = [x for h in features for x in h]
            alive.append(sum(1 for x in flat if x > 0) / max(1, len(flat)))
        score = min(alive)
        if best is None or score > best[0]:
            best = (score, weights)
        if score > 0.25:
            break
    # The threshold sits at the median score difference of a few event sizes,
    # so that both trigger values occur.
    weights = best[1]
    config = weights.config()
    differences = []
    for size in (0, 2, 6, 20, len(sample_pixels)):
        score0, score1, _ = model.classify(sample_pixels[:size], config)
        differences.append(score1 - score0)
    middle = sorted(differences)[len(differences) // 2]
    weights.registers["threshold"] = max(-32768, min(32767, middle + rng.randint(-50, 50)))
    return weights


# ==============================================================================
# Pixels
# ==============================================================================

def pixel_word(rng, charge, peak, q, r):
    return charge | peak << 16 | q << 24 | r << 32 | rng.getrandbits(24) << 40


def random_pixel_values(rng):
    charge = rng.choice((rng.randint(0, 600), rng.randint(0, 8000), rng.randint(0, 65535)))
    return charge, rng.randint(0, 255)


def cluster_positions(rng, count, spread=1):
    """Distinct in-range positions grown from a random seed position."""
    centre = (rng.randint(8, 55), rng.randint(8, 55))
    positions = [centre]
    taken = {centre}
    while len(positions) < count:
        q, r = rng.choice(positions)
        dq, dr = rng.choice(model.NEIGHBOR_OFFSETS)
        step = rng.randint(1, spread)
        candidate = (q + dq * step, r + dr * step)
        if 0 <= candidate[0] <= 63 and 0 <= candidate[1] <= 63 and candidate not in taken:
            taken.add(candidate)
            positions.append(candidate)
    return positions


def random_event_pixels(rng, count, bad_rate=0.0, repeat_rate=0.0, pair_rate=0.0):
    """Pixel words of one event with dropped pixels mixed in. Once 128 nodes
    are stored only fresh in-range positions follow, so that a pixel is never
    dropped for two reasons at once."""
    pool = cluster_positions(rng, min(count + 8, 400), spread=rng.choice((1, 1, 2, 3)))
    rng.shuffle(pool)
    words, stored = [], []
    while len(words) < count:
        full = len(stored) >= model.MAX_NODES
        roll = rng.random()
        if not full and stored and roll < repeat_rate:
            back = rng.choice((1, 1, 2, 3, len(stored)))
            positions = [stored[-min(back, len(stored))]]
        elif not full and roll < repeat_rate + bad_rate:
            positions = [rng.choice(((rng.randint(64, 255), rng.randint(0, 63)),
                                     (rng.randint(0, 63), rng.randint(64, 255)),
                                     (rng.randint(64, 255), rng.randint(64, 255))))]
        elif len(stored) <= 126 and roll < repeat_rate + bad_rate + pair_rate \
                and len(words) + 2 <= count:
            r = rng.randint(0, 63)
            q = 16 * rng.randint(0, 3) + rng.randint(0, 14)
            positions = [(q, r), (q + 1, r)]
        else:
            fresh = [p for p in pool if p not in stored]
            while not fresh:
                candidate = (rng.randint(0, 63), rng.randint(0, 63))
                fresh = [candidate] if candidate not in stored else []
            positions = fresh[:1]

        for q, r in positions:
            charge, peak = random_pixel_values(rng)
            words.append(pixel_word(rng, charge, peak, q, r))
            if q <= 63 and r <= 63 and (q, r) not in stored and len(stored) < model.MAX_NODES:
                stored.append((q, r))
    return words


def overflow_event_pixels(rng, extra, bad_rate=0.0, repeat_rate=0.0, mixed_rate=0.0):
    """Pixel words that store 128 nodes and then bring extra pixels, most of
    them fresh and next to stored nodes, the others out of range or repeated
    so that they raise both flags."""
    words = random_event_pixels(rng, 200, bad_rate, repeat_rate)
    stored, count = set(), 0
    for index, word in enumerate(words):
        q, r = (word >> 24) & 0xFF, (word >> 32) & 0xFF
        if q <= 63 and r <= 63 and (q, r) not in stored:
            stored.add((q, r))
            if len(stored) == model.MAX_NODES:
                count = index + 1
                break
    assert count, "no 128 stored nodes among the generated pixels"
    words = words[:count]
    while len(words) < count + extra:
        q, r = rng.choice(sorted(stored))
        dq, dr = rng.choice(model.NEIGHBOR_OFFSETS)
        roll = rng.random()
        if roll < mixed_rate / 2:
            words.append(pixel_word(rng, *random_pixel_values(rng), q, r))
        elif roll < mixed_rate:
            words.append(pixel_word(rng, *random_pixel_values(rng), rng.randint(64, 255), r))
        elif 0 <= q + dq <= 63 and 0 <= r + dr <= 63 and (q + dq, r + dr) not in stored:
            words.append(pixel_word(rng, *random_pixel_values(rng), q + dq, r + dr))
    return words


def pixels_of(words):
    """Stored pixels of an event whose pixels are all fresh and in range."""
    return [(w & 0xFFFF, (w >> 16) & 0xFF, (w >> 24) & 0xFF, (w >> 32) & 0xFF) for w in words]


def stored_pixels(words):
    """Pixels that become nodes (specification, section 4.1), and whether a
    pixel arrived with 128 nodes stored."""
    stored, taken, overflow = [], set(), False
    for pixel in pixels_of(words):
        q, r = pixel[2:]
        if len(stored) == model.MAX_NODES:
            overflow = True
        elif q <= 63 and r <= 63 and (q, r) not in taken:
            stored.append(pixel)
            taken.add((q, r))
    return stored, overflow


def distinct_pixels(rng, count):
    return [pixel_word(rng, *random_pixel_values(rng), q, r)
            for q, r in cluster_positions(rng, count)]


def repeat_of(rng, word):
    """A new pixel at the position of an earlier one."""
    return pixel_word(rng, *random_pixel_values(rng), (word >> 24) & 0xFF, (word >> 32) & 0xFF)


# ==============================================================================
# Gather twins
# ==============================================================================

def gather_last_grant(requests, unshared=None):
    """Phase-B cycle of a group's last grant under the specified arbitration,
    or None for a group with no request. unshared names a pair of lanes whose
    same-node requests are not merged, to show that a case depends on it."""
    pending = [list(lane) for lane in requests]
    cycle, last = GATHER_START, None
    while any(pending):
        heads = {}
        for lane, queue in enumerate(pending):
            if queue:
                heads.setdefault(queue[0] % 8, []).append((lane, queue[0]))
        for presented in heads.values():
            first_lane, winner = presented[0]
            for lane, node in presented:
                if node == winner and (lane == first_lane or unshared != (first_lane, lane)):
                    pending[lane].pop(0)
        last = cycle
        cycle += 1
    return last


def group_stalls(positions, lanes=LANES, unshared=None):
    neighbors = model.neighbor_lists(positions)
    stalls = []
    for group in range(0, len(positions), lanes):
        last = gather_last_grant(neighbors[group:group + lanes], unshared)
        stalls.append(0 if last is None else
                      max(0, last + GATHER_LATENCY - 1 - MESSAGE_FIRST))
    return stalls, neighbors


def compute_cycles(positions):
    """Compute cycles of an event with these node positions whose neighbor
    lists are complete when its compute starts."""
    groups = (len(positions) + LANES - 1) // LANES
    if not groups:
        return READOUT_CYCLES
    stalls, _ = group_stalls(positions)
    layer = PREFETCH_CYCLES + 16 * groups + DRAIN_A_CYCLES + 50 * groups + DRAIN_B_CYCLES
    return (model.LAYERS * (layer + sum(stalls)) - PREFETCH_CYCLES + READOUT_CYCLES)


def gather_twins(rng):
    """Two 128-node events with equal neighbor counts per node. In the first
    no group meets a bank conflict; in the second the hubs of group 0 request
    fifteen distinct nodes of bank 0."""
    hubs = [(6 + 8 * index, 6 + 10 * (index % 2)) for index in range(6)]
    rings = [[(q + dq, r + dr) for dq, dr in model.NEIGHBOR_OFFSETS[:5]] for q, r in hubs]
    flower_nodes = set(hubs) | {p for ring in rings for p in ring}
    lattice = [(q, r) for r in range(30, 64, 2) for q in range(0, 64, 2)]
    isolated = [p for p in lattice if p not in flower_nodes][:128 - 36]

    hub_index = [0, 1, 2, 52, 61, 70]
    bank0 = [8 * k for k in range(1, 16)]
    spread = [[8 * k + 4 + flower for k in range(1, 6)] for flower in range(3)]

    def layout(ring_indices):
        slots = [None] * 128
        for flower in range(6):
            slots[hub_index[flower]] = hubs[flower]
            for slot, index in enumerate(ring_indices[flower]):
                slots[index] = rings[flower][slot]
        free = iter(isolated)
        return [p if p is not None else next(free) for p in slots]

    conflict = layout([bank0[0:5], bank0[5:10], bank0[10:15]] + spread)
    free = layout(spread + [bank0[0:5], bank0[5:10], bank0[10:15]])

    free_stalls, free_neighbors = group_stalls(free)
    conflict_stalls, conflict_neighbors = group_stalls(conflict)
    assert [len(n) for n in free_neighbors] == [len(n) for n in conflict_neighbors]
    assert sum(free_stalls) == 0 and conflict_stalls[0] == 3 and sum(conflict_stalls) == 3
    for group in range(0, 128, LANES):
        last = gather_last_grant(free_neighbors[group:group + LANES])
        assert last is None or last <= GATHER_START + 6

    values = [random_pixel_values(rng) for _ in range(128)]
    return ([pixel_word(rng, c, p, q, r) for (c, p), (q, r) in zip(values, free)],
            [pixel_word(rng, c, p, q, r) for (c, p), (q, r) in zip(values, conflict)])


def shared_gather_event(rng):
    """A 128-node event with three groups whose requests all go to one bank
    each, in which two lanes present the same node in the same cycle: lanes 0
    and 1 in group 0, lanes 0 and 2 in group 10 and lanes 1 and 2 in group 20.
    Hub a has its six neighbors, the first in slot 0; hub b, two columns east,
    takes that neighbor in slot 3 as its first of three; hub c has six
    neighbors of its own in the same bank. Each shared read saves its group's
    last grant a cycle, and the last grant falls in phase-B cycle 32, so each
    merge saves one stall cycle in every layer."""
    offsets = model.NEIGHBOR_OFFSETS
    flowers = [  # hub a, group, lanes of hubs a, b, c, bank of the ring nodes
        ((6, 6), 0, (0, 1, 2), 3),
        ((6, 16), 10, (0, 2, 1), 5),
        ((34, 6), 20, (1, 2, 0), 6),
    ]
    hub_nodes = {3 * group + lane for _, group, lanes, _ in flowers for lane in lanes}
    slots = [None] * 128
    for (q, r), group, lanes, bank in flowers:
        hub_a, hub_b, hub_c = (q, r), (q + 2, r), (q + 14, r)
        ring = [(q + dq, r + dr) for dq, dr in offsets]
        ring += [(q + 1, r + 1), (q + 2, r + 1)]
        ring += [(q + 14 + dq, r + dr) for dq, dr in offsets]
        free = [n for n in range(bank, 128, 8) if n not in hub_nodes]
        assert len(free) >= len(ring)
        for lane, hub in zip(lanes, (hub_a, hub_b, hub_c)):
            slots[3 * group + lane] = hub
        for node, position in zip(free, ring):
            slots[node] = position
    lattice = iter((q, r) for r in range(30, 64, 2) for q in range(0, 64, 2))
    positions = [p if p is not None else next(lattice) for p in slots]

    stalls, neighbors = group_stalls(positions)
    for (q, r), group, lanes, bank in flowers:
        requests = neighbors[3 * group:3 * group + 3]
        assert [len(requests[lane]) for lane in lanes] == [6, 3, 6]
        assert all(node % 8 == bank for lane in requests for node in lane)
        assert gather_last_grant(requests) == GATHER_START + 13
    for pair in ((0, 1), (0, 2), (1, 2)):
        unshared, _ = group_stalls(positions, unshared=pair)
        assert sum(unshared) == sum(stalls) + 1, pair
    return [pixel_word(rng, *random_pixel_values(rng), q, r) for q, r in positions]


# ==============================================================================
# Case builder
# ==============================================================================

class Case:
    def __init__(self, name, seed, banner):
        self.name = name
        self.seed = seed
        self.banner = banner
        self.rng = random.Random(seed)
        self.items = []
        self.tag = (seed << 24) & model.TAG_MASK
        self.cycles = 0
        self.headers = 0
        self.claims = []

    # ---- stream operations -----------------------------------------------------

    def beat(self, tuser, tlast, data, flags=0, kind=0, cycles=None):
        self.items.append(["beat", tuser, tlast, data, flags, kind, cycles])

    def reset(self, cycles=RESET_MIN, running=False, owed=False):
        self.items.append(["reset", cycles, running, owed])
        self.cycles += cycles + 300
        self.headers = 0

    def sync(self):
        self.items.append(["sync"])

    def idle(self, cycles):
        self.items.append(["idle", cycles])
        self.cycles += cycles

    def source(self, gap_percent, gap_max=4):
        self.items.append(["source", gap_percent, gap_max])

    def sink(self, mode, percent=100, hold=0):
        self.items.append(["sink", mode, percent, hold])

    def wait_output(self, partial=False):
        self.items.append(["wait", partial])

    def clean_start(self, beats=1):
        """Beats that a source sends after reset, discarded through tlast."""
        for index in range(beats):
            tuser = self.rng.getrandbits(1)
            self.beat(tuser, index == beats - 1, self.rng.getrandbits(64))

    def queue_entry(self):
        """Result queue entry that the next event header reserves."""
        return self.headers % QUEUE_DEPTH

    def claim(self, label, trigger, sampled, compare, overflow, unconfigured, late=False,
              lost=False, beat0=None):
        """Bits that the decision of the last event must carry, and further
        bits of its beat 0 as {bit: value}. A late claim needs the event
        marked KIND_LATE, which the testbench checks."""
        bits = {"trigger": trigger, "sampled": sampled, "compare": compare,
                "overflow": overflow, "unconfigured": unconfigured}
        self.claims.append((label, self.tag, bits, late, lost, dict(beat0 or {})))

    def check_claims(self, decisions):
        """Lines of the claims, each checked against the model's decision"""
        by_tag = {decision.tag: decision for decision in decisions}
        assert len(by_tag) == len(decisions), "%s: two decisions of one tag" % self.name
        lines = []
        for label, tag, bits, late, lost, beat0 in self.claims:
            decision = by_tag[tag]
            beats = (decision.beat0(), decision.beat1())
            got = {name: beats[beat] >> bit & 1 for name, (beat, bit) in CLAIM_BITS.items()}
            got_beat0 = {bit: beats[0] >> bit & 1 for bit in beat0}
            marked = bool(decision.kind & KIND_LATE)
            assert got == bits and got_beat0 == beat0 and marked == late and decision.lost == lost, \
                "%s %s: %s, beat 0 %s, late %d, lost %d" % (self.name, label, got, got_beat0, marked,
                                                           decision.lost)
            values = [got["trigger"], got["sampled"], got["compare"], got["overflow"],
                      "1" if late else "-", got["unconfigured"]]
            extra = ", ".join("bit %d %d" % (bit, beat0[bit]) for bit in sorted(beat0, reverse=True))
            lines.append("  %-44s %s%s%s" % (label, " ".join("%2s" % value for value in values),
                                             "  lost" if lost else "",
                                             "  beat 0 " + extra if extra else ""))
        return lines

    # ---- packets ---------------------------------------------------------------

    def next_tag(self):
        self.tag = (self.tag + self.rng.randint(1, 1000)) & model.TAG_MASK
        return self.tag

    def event(self, pixels, steady=False, full_rate=False, kind=0, exact_cycles=False):
        """One event. exact_cycles asks the testbench to check its compute
        cycles against compute_cycles(), for an event that waits behind the
        compute of a larger one, so that its neighbor lists are complete when
        its own compute starts."""
        header = self.next_tag() | self.rng.getrandbits(16) << 48
        flags = (FLAG_STEADY if steady else 0) | (FLAG_NO_GAP if full_rate else 0)
        cycles = None
        if exact_cycles:
            positions = [(q, r) for _, _, q, r in pixels_of(pixels)]
            assert len(set(positions)) == len(positions) <= model.MAX_NODES
            assert all(q <= 63 and r <= 63 for q, r in positions)
            cycles = compute_cycles(positions)
            kind |= KIND_CYCLES
        self.beat(0, not pixels, header, flags, kind, cycles)
        self.headers += 1
        for index, word in enumerate(pixels):
            self.beat(0, index == len(pixels) - 1, word, FLAG_NO_GAP if full_rate else 0)
        self.cycles += 2 * len(pixels) + 400 + 3 * 66 * ((len(pixels) + 3) // 4)

    def weights(self, start, words, tlast_at=None, extra=None):
        """One weights packet. tlast_at moves tlast to that beat (1-based
        after the first), and extra beats follow when tlast is missing."""
        beats = [model.OP_WEIGHTS << 56 | len(words) << 16 | start]
        for word in words:
            beats += [word & ((1 << 64) - 1), word >> 64]
        if tlast_at is not None:
            beats = beats[:tlast_at + 1]
        self.packet(beats, extra)

    def registers(self, registers, tlast_at=None, extra=None):
        second = [registers[name] | self.rng.getrandbits(3) << 5 for name in model.REGISTER_BEAT2]
        third = [registers[name] | self.rng.getrandbits(3) << 5 if name else
                 self.rng.getrandbits(8) for name in model.REGISTER_BEAT3]
        first = (model.OP_REGISTERS << 56 | (registers.get("prescale", 0) & 0xFFFF) << 16
                 | registers["threshold"] & 0xFFFF)
        beats = [first, pack(second, 8), pack(third, 8)]
        if tlast_at is not None:
            beats = beats[:tlast_at + 1]
        self.packet(beats, extra)

    def commit(self, extra=None):
        self.packet([model.OP_COMMIT << 56], extra)

    def packet(self, beats, extra=None):
        beats = list(beats) + list(extra or [])
        for index, data in enumerate(beats):
            self.beat(1 if index == 0 else self.rng.getrandbits(1),
                      index == len(beats) - 1, data)
        self.cycles += 2 * len(beats)

    def load(self, weights, order=None, chunk_max=40):
        """Every weight word in random packets, then the registers."""
        words = list(range(model.WEIGHT_WORDS)) if order is None else order
        runs, start = [], None
        for index, word in enumerate(words):
            if start is None:
                start = index
            last = index + 1 == len(words) or words[index + 1] != word + 1 \
                or index + 1 - start >= chunk_max
            if last or self.rng.random() < 0.05:
                runs.append(words[start:index + 1])
                start = None
        self.rng.shuffle(runs)
        for run in runs:
            self.weights(run[0], [weights.words[w] for w in run])
        self.registers(weights.registers)

    def configure(self, weights):
        self.load(weights)
        self.commit()

    # ---- output ----------------------------------------------------------------

    def write(self):
        items = [("beat", i[1], i[2], i[3]) if i[0] == "beat" else (i[0],)
                 for i in self.items if i[0] in ("beat", "reset", "sync")]
        decisions, roles = model.run(items)

        # Decisions of events that ended since the last sync are lost at a
        # reset. The one that a wait left presented is still expected, with
        # its beat 0 only or both beats seen before the reset.
        lines, expected = [], []
        role_iter = iter(roles)
        decision_index, synced = 0, 0
        wait_armed = None
        kind = 0
        cycles = None
        for item in self.items:
            if item[0] == "beat":
                role = next(role_iter)
                flags = item[4] | (FLAG_TLAST if item[2] else 0) | (FLAG_TUSER if item[1] else 0)
                if role.startswith("header"):
                    flags |= FLAG_EVENT_HEADER
                    kind = item[5]
                    cycles = item[6]
                if role.startswith("pixel"):
                    flags |= FLAG_PIXEL
                if role.endswith("end"):
                    flags |= FLAG_EVENT_END
                    decision = decisions[decision_index]
                    decision.kind = kind
                    decision.cycles = cycles
                    decision_index += 1
                    if not decision.lost:
                        expected.append(decision)
                lines.append((OP_BEAT, flags, item[3]))
            elif item[0] == "reset":
                next(role_iter)
                lost = [d for d in decisions[synced:decision_index] if d.lost]
                if wait_armed is not None and lost:
                    lost[0].kind |= KIND_PARTIAL if wait_armed else KIND_HELD
                    expected.append(lost[0])
                elif item[3] and lost:
                    expected.append(lost[0])
                wait_armed = None
                synced = decision_index
                lines.append((OP_RESET, 0, item[1] | (1 << 16 if item[2] else 0)
                              | len(expected) << 32))
            elif item[0] == "sync":
                next(role_iter)
                synced = decision_index
                lines.append((OP_SYNC, 0, len(expected)))
            elif item[0] == "idle":
                lines.append((OP_IDLE, 0, item[1]))
            elif item[0] == "source":
                lines.append((OP_SOURCE, 0, item[1] | item[2] << 8))
            elif item[0] == "sink":
                lines.append((OP_SINK, 0, item[1] | item[2] << 8 | item[3] << 16))
            elif item[0] == "wait":
                wait_armed = item[1]
                lines.append((OP_WAIT_OUTPUT, 0, 1 if item[1] else 0))
        limit = 2 * (self.cycles + LATENCY) + 40000
        lines.append((OP_END, 0, len(expected) | limit << 32))

        base = os.path.join(CASES_DIR, self.name)
        with open(base + ".in.hex", "w") as handle:
            handle.write("// Generated by tests/gen_cases.py, seed %d: %s\n"
                         % (self.seed, self.banner))
            for op, flags, data in lines:
                handle.write("%02x%02x%016x\n" % (op, flags, data))
        with open(base + ".exp.hex", "w") as handle:
            handle.write("// Generated by tests/gen_cases.py with the reference model, "
                         "seed %d: expected decisions of %s\n" % (self.seed, self.name))
            for decision in expected:
                # An event checked for its compute cycles carries them in bits
                # 63:48 of beat 1, which the testbench otherwise ignores.
                beat1 = decision.beat1()
                if getattr(decision, "cycles", None) is not None:
                    beat1 |= decision.cycles << 48
                handle.write("%02x%02x%016x%016x\n" % (decision.nodes, decision.kind,
                                                       beat1, decision.beat0()))
        return decisions, expected


# ==============================================================================
# Cases
# ==============================================================================

def sample_event(rng, count=48):
    return pixels_of([pixel_word(rng, *random_pixel_values(rng), q, r)
                      for q, r in cluster_positions(rng, count)])


# Cycles from the transfer of an event's last beat to the cycle in which
# rst_n falls, for a reset that follows it after idle(0)
RELEASE_LEAD = 1


def case_reset_owed():
    case = Case("reset_owed", 53, "resets at the release of a decision, and a beat 1 stalled past "
                "the map clear")
    rng = case.rng
    always = lively_set(rng, sample_event(rng))

    def small_event():
        case.event(random_event_pixels(rng, rng.randint(1, 10)))

    case.reset()
    case.clean_start()
    case.source(0)
    case.sink(SINK_READY)

    # m_axis_tready always high and the release 1, 2 and 3 cycles after rst_n
    # falls: beat 0 transfers before the port reset acts in the first two, and
    # the third is lost unseen
    for offset in (1, 2, 3):
        case.configure(always)
        small_event()
        case.idle(LATENCY - RELEASE_LEAD - offset)
        case.reset(RESET_MIN, owed=offset < 3)
        case.clean_start()

    # Beat 1 owed at a reset and stalled past the reset and the map clear,
    # then a decision of the new epoch behind it
    case.configure(always)
    case.sink(SINK_LOW)
    small_event()
    case.wait_output(partial=True)
    case.reset(RESET_MIN)
    case.idle(MAP_CLEAR + 64)
    case.sink(SINK_READY)
    case.clean_start()
    case.configure(always)
    small_event()
    case.sync()
    return case


def case_smoke():
    case = Case("smoke", 11, "short configured run")
    rng = case.rng
    case.reset()
    case.clean_start()
    case.source(30, 3)
    case.sink(SINK_RANDOM, 70)
    case.event(random_event_pixels(rng, 2))
    case.configure(lively_set(rng, sample_event(rng)))
    for count in (0, 5, 20):
        case.event(random_event_pixels(rng, count))
    return case


def case_workload():
    case = Case("workload", 21, "back-to-back 128-pixel events, gather twins and shared reads")
    rng = case.rng
    case.reset()
    case.clean_start()
    case.source(0)
    case.sink(SINK_RANDOM, 90)
    case.configure(lively_set(rng, sample_event(rng, 128)))
    # Every event after the first waits behind a 128-node compute, so its
    # compute cycles are known exactly from its gather stalls.
    for index in range(6):
        words = [pixel_word(rng, *random_pixel_values(rng), q, r)
                 for q, r in cluster_positions(rng, 128, spread=1 + index % 2)]
        case.event(words, steady=index >= 2, exact_cycles=index >= 1)
    free, conflict = gather_twins(rng)
    case.event(free, steady=True, kind=KIND_GATHER_FREE, exact_cycles=True)
    case.event(conflict, steady=True, kind=KIND_GATHER_CONFLICT, exact_cycles=True)

    # Reads shared by two lanes of one group save a cycle of gather stall
    case.event(shared_gather_event(rng), exact_cycles=True)
    return case


def case_random(seed):
    case = Case("random_%d" % seed, 100 + seed, "random events against the model")
    rng = case.rng

    def some_events(count):
        for _ in range(count):
            size = rng.choice((0, 1, rng.randint(2, 40), rng.randint(2, 130), 129, 130)
                              if rng.random() < 0.5 else (rng.randint(0, 70),))
            case.event(random_event_pixels(rng, size, bad_rate=0.04, repeat_rate=0.05,
                                           pair_rate=0.08),
                       full_rate=rng.random() < 0.3)

    case.reset()
    case.clean_start(rng.randint(1, 3))
    case.source(30, 5)
    case.sink(SINK_RANDOM, 70)
    some_events(2)
    case.configure(lively_set(rng, sample_event(rng)))
    some_events(7)
    case.load(lively_set(rng, sample_event(rng)))
    some_events(2)
    case.event(overflow_event_pixels(rng, rng.randint(1, 2), bad_rate=0.03, repeat_rate=0.03))
    case.commit()
    some_events(4)
    case.event(overflow_event_pixels(rng, rng.randint(1, 2), mixed_rate=0.5), full_rate=True)
    return case


def case_mixed(seed):
    case = Case("mixed_%d" % seed, 200 + seed,
                "events, configuration and stalls in random order")
    rng = case.rng
    sets = [lively_set(rng, sample_event(rng)) for _ in range(3)]

    def malformed():
        choice = rng.randrange(6)
        if choice == 0:
            case.packet([rng.choice((0x00, 0x04, 0x80, 0xFF)) << 56]
                        + [rng.getrandbits(64) for _ in range(rng.randint(0, 3))])
        elif choice == 1:
            start = rng.randint(0, 236)
            case.weights(start, [rng.getrandbits(128)
                                 for _ in range(model.WEIGHT_WORDS - start + rng.randint(1, 3))])
        elif choice == 2:
            start = rng.randint(0, 230)
            words = sets[0].words[start:start + rng.randint(1, 6)]
            case.weights(start, words, tlast_at=rng.randint(0, 2 * len(words) - 1))
        elif choice == 3:
            case.registers(sets[1].registers, tlast_at=rng.randint(0, 1))
        elif choice == 4:
            case.registers(sets[2].registers, extra=[rng.getrandbits(64)])
        else:
            case.commit(extra=[rng.getrandbits(64) for _ in range(rng.randint(1, 2))])

    case.reset()
    case.clean_start(rng.randint(1, 4))
    case.source(25, 6)
    case.sink(SINK_RANDOM, 60)
    for _ in range(36):
        roll = rng.random()
        if roll < 0.05:
            case.event(overflow_event_pixels(rng, rng.randint(1, 3), bad_rate=0.02,
                                             mixed_rate=0.5))
        elif roll < 0.55:
            size = rng.choice((0, 0, 1, 2, rng.randint(3, 20), rng.randint(3, 60),
                               rng.randint(100, 130)))
            case.event(random_event_pixels(rng, size, bad_rate=0.05, repeat_rate=0.05,
                                           pair_rate=0.1), full_rate=rng.random() < 0.3)
        elif roll < 0.65:
            case.load(rng.choice(sets))
        elif roll < 0.72:
            case.load(rng.choice(sets), order=rng.sample(range(model.WEIGHT_WORDS), 200))
        elif roll < 0.82:
            case.commit()
        elif roll < 0.92:
            malformed()
        else:
            case.sink(rng.choice((SINK_READY, SINK_RANDOM)), rng.randint(10, 90),
                      hold=rng.choice((50, 500, 4000, 11000)))
    return case


def case_config():
    case = Case("config", 31, "commit timing and malformed configuration packets")
    rng = case.rng
    sets = [lively_set(rng, sample_event(rng)) for _ in range(7)]

    def small_event():
        case.event(random_event_pixels(rng, rng.randint(0, 12)))

    case.reset()
    case.clean_start()
    case.source(20, 3)
    case.sink(SINK_RANDOM, 80)

    # Rejected packets before any set is written
    case.commit()
    small_event()
    case.packet([0x00 << 56])
    case.packet([0x7F << 56, rng.getrandbits(64), rng.getrandbits(64)])
    small_event()
    case.packet([model.OP_WEIGHTS << 56 | 0 << 16 | 5, rng.getrandbits(64)])
    small_event()
    case.weights(230, sets[0].words[230:237] + [0])
    small_event()
    case.weights(240, [1])
    case.packet([0xFF << 56 | rng.getrandbits(56)])
    small_event()

    # Set 0 through truncated and overlong packets, each flag seen alone
    first = sets[0]
    case.weights(10, first.words[10:14], tlast_at=5)
    small_event()
    case.weights(100, first.words[100:102],
                 extra=[model.OP_COMMIT << 56, rng.getrandbits(64)])
    small_event()
    case.weights(20, first.words[20:22], tlast_at=0)
    small_event()
    case.registers(first.registers, tlast_at=1)
    small_event()
    case.registers(first.registers, tlast_at=0)
    small_event()
    rest = [w for w in range(model.WEIGHT_WORDS) if not 10 <= w <= 13 and w not in (100, 101)]
    case.load(first, order=rest)
    small_event()
    case.commit()
    small_event()

    # Registers that must take no effect, then the missing words and a commit
    case.registers(sets[1].registers, tlast_at=1)
    small_event()
    case.commit()
    small_event()
    case.weights(12, first.words[12:13])
    small_event()
    case.registers(sets[2].registers, extra=[rng.getrandbits(64), rng.getrandbits(64)])
    small_event()
    case.commit()
    small_event()
    case.weights(13, first.words[13:14])
    case.commit()
    small_event()

    # Commit just before a header
    case.load(sets[1])
    case.commit()
    small_event()

    # Commit while an event computes, and the next set straight after it
    case.load(sets[2])
    case.event(random_event_pixels(rng, 128))
    case.commit()
    case.load(sets[3])
    small_event()
    case.commit()
    case.event(random_event_pixels(rng, 60))

    # Commit after every decision is out
    case.load(sets[4])
    case.sync()
    case.commit()
    small_event()

    # Commit of an incomplete set, then of the completed one
    partial = [w for w in range(model.WEIGHT_WORDS) if w != 236]
    case.load(sets[5], order=partial)
    case.commit()
    small_event()
    case.commit()
    case.weights(236, sets[5].words[236:237])
    case.commit()
    small_event()

    # Commit without tlast on its beat
    case.load(sets[6])
    case.commit(extra=[rng.getrandbits(64)])
    small_event()
    case.commit()
    small_event()

    # A commit straight after a commit, and a set right after it with no event
    case.load(sets[0])
    case.commit()
    case.commit()
    case.load(sets[1])
    case.commit()
    small_event()
    return case


def case_output():
    case = Case("output", 41, "output stalls, late decisions and a full result queue")
    rng = case.rng
    case.reset()
    case.clean_start()
    case.source(0)
    case.sink(SINK_READY)
    case.configure(lively_set(rng, sample_event(rng)))

    # Decisions due while the sink holds off
    case.sink(SINK_READY, hold=12000)
    for count in (3, 0, 1, 7):
        case.event(random_event_pixels(rng, count))
    case.sync()

    # Header-only and one-pixel bursts against a full result queue
    case.sink(SINK_READY, hold=16000)
    for index in range(10):
        case.event(random_event_pixels(rng, index % 2), full_rate=True)
    case.sync()

    # Bursts against a random sink
    case.sink(SINK_RANDOM, 40)
    for index in range(8):
        case.event(random_event_pixels(rng, rng.choice((0, 0, 1, 2))), full_rate=True)
    case.sync()
    case.sink(SINK_READY)
    return case


def case_reset():
    case = Case("reset", 51, "resets in every state")
    rng = case.rng
    always = lively_set(rng, sample_event(rng))
    always.registers["threshold"] = -32768

    def small_event():
        case.event(random_event_pixels(rng, rng.randint(0, 10)))

    case.reset()
    case.clean_start(3)
    case.source(10, 2)
    case.sink(SINK_READY)
    small_event()
    case.configure(always)
    small_event()
    case.sync()

    # Minimum reset alone: the set is gone and no trigger follows
    case.reset(RESET_MIN)
    case.clean_start()
    small_event()
    case.sync()

    # Reset inside a weights packet, and words written before it no longer count
    case.weights(0, always.words[0:100])
    case.items = case.items[:-120]
    case.reset(RESET_MIN + 3)
    case.clean_start(2)
    case.load(always, order=list(range(100, model.WEIGHT_WORDS)))
    case.commit()
    small_event()
    case.configure(always)
    small_event()
    case.sync()

    # Reset after pixel 50 of 100 with the source running on
    words = random_event_pixels(rng, 100)
    case.event(words)
    beats = case.items[-50:]
    case.items = case.items[:-50]
    case.reset(RESET_MIN, running=True)
    case.items += beats
    small_event()
    case.sync()

    # Reset while a decision is presented and held
    case.configure(always)
    case.sink(SINK_LOW)
    small_event()
    case.wait_output()
    case.reset(RESET_MIN + 1)
    case.sink(SINK_READY)
    case.clean_start()
    small_event()
    case.sync()

    # Reset between the two beats of a decision
    case.configure(always)
    case.sink(SINK_LOW)
    small_event()
    case.wait_output(partial=True)
    case.reset(RESET_MIN)
    case.sink(SINK_READY)
    case.clean_start()
    case.sync()

    # Reset with events computing and decisions waiting
    case.configure(always)
    for count in (40, 0, 3):
        case.event(random_event_pixels(rng, count))
    case.idle(3000)
    case.reset(20)
    case.clean_start()
    small_event()
    case.configure(always)
    small_event()

    # Resets around an overflow event under a set that compares 0: while it
    # streams, while it computes, while its decision waits behind a held one,
    # and between its two beats. The overflow event behind each reset is
    # unconfigured and keeps trigger 0.
    quiet = with_registers(always, threshold=32767)
    assert not model.classify([], quiet.config())[2]
    case.sync()
    case.configure(quiet)
    case.event(overflow_event_pixels(rng, 6))
    beats = case.items[-3:]
    case.items = case.items[:-3]
    case.reset(RESET_MIN)
    case.items += beats
    case.event(overflow_event_pixels(rng, 2))
    case.sync()

    case.configure(quiet)
    case.event(overflow_event_pixels(rng, 2))
    case.idle(2000)
    case.reset(RESET_MIN)
    case.clean_start()
    case.event(overflow_event_pixels(rng, 2))
    case.sync()

    case.configure(quiet)
    case.sink(SINK_LOW)
    small_event()
    case.event(overflow_event_pixels(rng, 2))
    case.wait_output()
    case.idle(LATENCY + 4000)
    case.reset(RESET_MIN)
    case.sink(SINK_READY)
    case.clean_start()
    case.event(overflow_event_pixels(rng, 2))
    case.sync()

    case.configure(quiet)
    case.sink(SINK_LOW)
    case.event(overflow_event_pixels(rng, 2))
    case.wait_output(partial=True)
    case.reset(RESET_MIN)
    case.sink(SINK_READY)
    case.clean_start()
    case.event(overflow_event_pixels(rng, 2))

    # After the commit, header-only events in every queue entry carry no flag
    # and no trigger left from before the resets
    case.configure(quiet)
    entries = set()
    for _ in range(QUEUE_DEPTH):
        entries.add(case.queue_entry())
        case.event([], full_rate=True)
    assert entries == set(range(QUEUE_DEPTH))
    return case


def case_review():
    case = Case("review", 61, "map forwarding, commit timing, release spacing, rewrites, "
                "wide own-term shifts, admission behind a short compute and behind a map clear")
    rng = case.rng
    base = lively_set(rng, sample_event(rng, 64))
    case.reset()
    case.clean_start()
    case.source(0)
    case.sink(SINK_READY)
    case.configure(base)

    # Adjacent q in one map word and repeated positions at full input rate
    positions = [(16 + q, 7) for q in range(16)] + [(20, 8), (21, 8), (20, 8), (22, 8),
                                                     (22, 8), (23, 8), (21, 8)]
    positions += [(q, 9) for q in (48, 49, 48, 50, 49, 51, 63, 62)]
    words = [pixel_word(rng, *random_pixel_values(rng), q, r) for q, r in positions]
    case.event(words, full_rate=True)
    stored = []
    for q, r in positions:
        if (q, r) not in stored:
            stored.append((q, r))
    pixels = pixels_of([w for w in words])
    unique = [pixels[positions.index(p)] for p in stored]
    config = base.config()
    assert model.classify(unique, config) != model.classify(
        [pixels[i] for i in range(len(positions))], config)
    for _ in range(3):
        case.event(random_event_pixels(rng, rng.randint(20, 60), repeat_rate=0.2,
                                       pair_rate=0.3), full_rate=True)
    case.sync()

    # Commits just before, during and just after an event
    second = lively_set(rng, sample_event(rng))
    third = lively_set(rng, sample_event(rng))
    case.load(second)
    case.commit()
    case.event(random_event_pixels(rng, 30), full_rate=True)
    case.load(third)
    case.event(random_event_pixels(rng, 90))
    case.commit()
    case.event(random_event_pixels(rng, 20))
    case.sync()
    case.load(base)
    case.commit()
    case.event(random_event_pixels(rng, 10))

    # Header-only events back to back, and a short event between two full ones
    for _ in range(6):
        case.event([], full_rate=True)
    case.event(random_event_pixels(rng, 128), full_rate=True)
    case.event(random_event_pixels(rng, 3), full_rate=True)
    case.event(random_event_pixels(rng, 128), full_rate=True)
    case.sync()

    # Trigger compare at the threshold and one above it
    edge = random_event_pixels(rng, 24)
    score0, score1, _ = model.classify(pixels_of(edge), second.config())
    for offset in (0, 1, -1):
        boundary = WeightSet(rng)
        boundary.words = list(second.words)
        threshold = max(-32768, min(32767, score1 - score0 + offset))
        boundary.registers = dict(second.registers, threshold=threshold)
        case.load(boundary)
        case.commit()
        case.event(edge)
    case.event(overflow_event_pixels(rng, 2), full_rate=True)
    case.event(overflow_event_pixels(rng, 2, mixed_rate=1.0), full_rate=True)

    # Extreme weights and shifts
    for _ in range(3):
        case.load(extreme_set(rng))
        case.commit()
        case.event(random_event_pixels(rng, rng.randint(1, 40)))
        case.event([pixel_word(rng, 65535, 255, q, r) for q, r in cluster_positions(rng, 12)])

    # A weight set rewritten into the same memory with fewer ones
    fewer = WeightSet(rng)
    fewer.words = list(base.words)
    fewer.registers = dict(base.registers)
    fewer.words[236] &= 0xF0F0_70F0
    fewer.words[64 + 3] &= rng.getrandbits(128)
    sample = random_event_pixels(rng, 40)
    case.load(second)
    case.commit()
    case.event(sample)
    case.load(fewer)
    case.commit()
    case.event(sample)
    stored = pixels_of(sample)
    assert model.classify(stored, fewer.config()) != model.classify(stored, base.config())

    # Own-term shifts of 16 and more, whose lane sums start from 2^15 to 2^19,
    # or from 2^20 above 21, with projections and messages small enough that
    # the own terms carry into the update
    wide = with_registers(base, shift_n1=12, shift_s1=16, shift_m1=1, shift_n2=13,
                          shift_s2=26, shift_m2=0, shift_n3=12, shift_s3=19, shift_m3=1)
    case.load(wide)
    case.commit()
    for count in (30, 50):
        case.event(random_event_pixels(rng, count))

    # A header-only event on an idle core, with the next header behind it at
    # once: that header waits until the compute of the first has ended
    case.sync()
    case.event([], full_rate=True)
    case.event(random_event_pixels(rng, 3), full_rate=True)

    # An event of 45 nodes or more, then two header-only events: the second
    # waits for the map clear of the first event's copy, which ends after the
    # compute of the header-only event between them. Once in each copy.
    for count in (50, 90):
        case.sync()
        case.event(random_event_pixels(rng, count), full_rate=True)
        case.event([], full_rate=True)
        case.event([], full_rate=True)
    return case


def case_prescale():
    case = Case("prescale", 71, "prescaled sample and overflow trigger")
    rng = case.rng
    mixed = lively_set(rng, sample_event(rng))
    quiet = with_registers(mixed, threshold=32767)
    loud = with_registers(mixed, threshold=-32768)
    config = mixed.config()

    # Every small event compares 0 under the quiet set and 1 under the loud one
    def small_event():
        words = random_event_pixels(rng, rng.randint(0, 8))
        score0, score1, _ = model.classify(pixels_of(words), config)
        assert -32768 <= score1 - score0 < 32767
        case.event(words)

    def dropped_event():
        words = random_event_pixels(rng, rng.randint(2, 6))
        q, r = (words[0] >> 24) & 0xFF, (words[0] >> 32) & 0xFF
        case.event(words + [pixel_word(rng, *random_pixel_values(rng), q, r)])

    case.reset()
    case.clean_start()
    case.source(20, 3)
    case.sink(SINK_RANDOM, 80)

    # Unconfigured events are not counted, whatever the shadow holds
    small_event()
    case.load(with_registers(quiet, prescale=1))
    small_event()
    small_event()
    case.commit()

    # Prescale 1, every event sampled against a compare of 0
    for _ in range(3):
        small_event()

    # Prescale 3 with flagged events in the count
    case.load(with_registers(mixed, prescale=3))
    case.commit()
    small_event()
    case.packet([0x7F << 56, rng.getrandbits(64)])
    small_event()
    dropped_event()
    small_event()
    small_event()
    case.event(overflow_event_pixels(rng, 2))
    small_event()

    # Commit to prescale 2 behind two events of prescale 3, the second sampled
    case.load(with_registers(loud, prescale=2))
    small_event()
    case.event(random_event_pixels(rng, 24))
    case.commit()
    for _ in range(3):
        small_event()

    # Dropped commits, incomplete and without tlast, leave prescale 2 counting
    case.weights(0, loud.words[0:4])
    case.registers(with_registers(loud, prescale=1).registers)
    case.commit()
    small_event()
    small_event()
    case.commit(extra=[rng.getrandbits(64)])
    small_event()
    small_event()

    # Prescale 0 behind registers packets that must not reach the shadow
    case.load(with_registers(mixed, prescale=0))
    bad = with_registers(mixed, prescale=1).registers
    case.registers(bad, tlast_at=1)
    case.registers(bad, tlast_at=0)
    case.registers(bad, extra=[rng.getrandbits(64)])
    case.commit()
    for _ in range(4):
        small_event()

    # A prescale that the run never reaches
    case.configure(with_registers(loud, prescale=0xFFFF))
    for _ in range(3):
        small_event()

    # A lost top bit would leave prescale 2, which samples the second event
    case.configure(with_registers(quiet, prescale=0x8002))
    small_event()
    small_event()

    # Reset at count 2 of prescale 3 before the last pixel of an event. Only
    # that pixel is discarded after the reset, so the next header is the
    # earliest that the block can take. The source waits out the reset,
    # because a beat presented at once can still be taken before the
    # internal reset acts.
    case.configure(with_registers(quiet, prescale=3))
    small_event()
    case.sync()
    case.source(0)
    case.event(random_event_pixels(rng, 30))
    last = case.items.pop()
    case.reset(RESET_MIN)
    case.items.append(last)

    # Enough unconfigured events to show a prescale of 3 kept through the reset
    for _ in range(4):
        small_event()

    # Prescale 2 counted from the first commit after the reset
    case.source(20, 3)
    case.configure(with_registers(quiet, prescale=2))
    for _ in range(3):
        small_event()

    # Second commit after the reset, back to set 0 with set 1 still computing.
    # The weights packet behind it must be held until set 1 is free, because a
    # write into the memory of a computing set is lost.
    fresh = WeightSet(rng)
    rewritten = copy.copy(quiet)
    rewritten.words = quiet.words[:192] + fresh.words[192:]
    rewritten.registers = dict(mixed.registers, prescale=3)
    case.load(with_registers(mixed, prescale=2))
    for _ in range(2):
        case.event(random_event_pixels(rng, rng.randint(30, 50)))
    case.commit()
    case.weights(192, fresh.words[192:])
    small_event()

    # Third commit, to the rewritten biases and readout in set 1
    case.load(rewritten, order=list(range(192)))
    case.commit()
    for _ in range(3):
        words = random_event_pixels(rng, rng.randint(2, 12))
        stored = pixels_of(words)
        assert model.classify(stored, rewritten.config()) != model.classify(stored, config)
        case.event(words)

    # Overflow trigger. Every event below compares 0 under its set, so a
    # trigger of 1 comes from the overflow flag or the sample.
    quiet_config = quiet.config()

    def quiet_event(words, nodes, overflow, full_rate=False):
        stored, overflowed = stored_pixels(words)
        assert len(stored) == nodes and overflowed == overflow
        assert not model.classify(stored, quiet_config)[2]
        case.event(words, full_rate=full_rate)

    def overflow_event(extra=2, mixed_rate=0.0, full_rate=False):
        quiet_event(overflow_event_pixels(rng, extra, mixed_rate=mixed_rate), 128, True,
                    full_rate)

    def quiet_small(full_rate=False):
        words = random_event_pixels(rng, rng.randint(1, 8))
        quiet_event(words, len(words), False, full_rate)

    case.sync()
    case.source(20, 3)
    case.configure(with_registers(quiet, prescale=0))

    # 128 nodes without overflow: exactly 128 pixels, and 129 pixels of which
    # one repeats a position before the 128th node is stored
    quiet_event(distinct_pixels(rng, 128), 128, False)
    twice = distinct_pixels(rng, 128)
    twice.insert(rng.randint(64, 127), repeat_of(rng, twice[rng.randint(0, 63)]))
    quiet_event(twice, 128, False)

    # Overflow alone, then with out-of-range and repeated extra pixels
    overflow_event()
    overflow_event(3, mixed_rate=1.0)

    # A header-only event, then events whose last pixel raises the overflow
    # flag: a fresh 129th pixel, and a 129th that repeats a stored position
    quiet_event([], 0, False)
    quiet_event(distinct_pixels(rng, 129), 128, True)
    last_repeated = distinct_pixels(rng, 128)
    quiet_event(last_repeated + [repeat_of(rng, last_repeated[5])], 128, True)

    # An overflow decision due while the one ahead of it is held, so late
    case.sync()
    case.sink(SINK_READY, hold=LATENCY + 4000)
    small_event()
    overflow_event(1)
    case.sync()
    case.sink(SINK_RANDOM, 80)

    # Prescale 2: overflow events are counted, sampled when due, and the forced
    # trigger leaves the sampled bit at 0
    case.configure(with_registers(quiet, prescale=2))
    small_event()
    overflow_event()
    overflow_event()
    small_event()

    # Commit of another set while an overflow event computes: the event keeps
    # its set and sample number, and the next header is number 1
    other = with_registers(rewritten, threshold=32767, prescale=1)
    case.load(other)
    words = overflow_event_pixels(rng, 2)
    stored, _ = stored_pixels(words)
    assert model.classify(stored, other.config())[:2] != model.classify(stored, quiet_config)[:2]
    quiet_event(words, 128, True)
    case.commit()
    small_event()

    # After a reset, overflow events are unconfigured and keep trigger 0
    case.sync()
    case.reset()
    case.clean_start()
    case.event(overflow_event_pixels(rng, 2))
    case.event(distinct_pixels(rng, 129))

    # Entry reuse: an overflow event, three more events, then a header-only
    # event in the overflow event's queue entry, once in every entry. The
    # header-only event is the shortest from tail to result, and it must
    # carry neither the flag nor the trigger of the event before it.
    case.source(20, 3)
    case.configure(with_registers(quiet, prescale=0))
    reused = set()
    for _ in range(QUEUE_DEPTH):
        entry = case.queue_entry()
        overflow_event()
        for _ in range(QUEUE_DEPTH - 1):
            quiet_small()
        assert case.queue_entry() == entry
        quiet_event([], 0, False, full_rate=True)
        reused.add(entry)
    assert reused == set(range(QUEUE_DEPTH))

    # The same with the output held, so that the queue is full and the
    # header-only event waits for the overflow event's entry
    case.sync()
    case.sink(SINK_READY, hold=2 * LATENCY + 4000)
    entry = case.queue_entry()
    overflow_event()
    for _ in range(QUEUE_DEPTH - 1):
        quiet_small()
    assert case.queue_entry() == entry
    quiet_event([], 0, False, full_rate=True)
    case.sync()
    case.sink(SINK_RANDOM, 80)

    # Back-to-back events at full rate, overflow and not in turn, each as soon
    # as the block admits it
    case.source(0)
    overflow_event(full_rate=True)
    quiet_event([], 0, False, full_rate=True)
    overflow_event(1, full_rate=True)
    quiet_small(full_rate=True)
    quiet_event(distinct_pixels(rng, 129), 128, True, full_rate=True)
    quiet_event(distinct_pixels(rng, 128), 128, False, full_rate=True)
    overflow_event(3, mixed_rate=1.0, full_rate=True)
    quiet_event([], 0, False, full_rate=True)
    case.sync()
    case.source(20, 3)

    # Overflow events before the first accepted commit after a reset: behind a
    # commit dropped as incomplete, so flagged with the configuration error,
    # and with prescale 1 in the shadow set
    case.reset()
    case.clean_start()
    case.weights(0, quiet.words[0:4])
    case.registers(with_registers(quiet, prescale=1).registers)
    case.commit()
    case.event(overflow_event_pixels(rng, 2))
    case.load(with_registers(quiet, prescale=1))
    case.event(overflow_event_pixels(rng, 2))

    # Prescale 1, overflow and sampled together
    case.commit()
    overflow_event()
    quiet_small()
    overflow_event(1)

    # Prescale 3, forced triggers on events 1 and 2, then a sampled overflow
    # event and an unsampled event 4
    case.configure(with_registers(quiet, prescale=3))
    overflow_event()
    overflow_event(1)
    overflow_event()
    quiet_small()

    # 130 pixels, two of them out of range, store 128 nodes without overflow
    outside = distinct_pixels(rng, 128)
    for index in sorted(rng.sample(range(20, 128), 2)):
        outside.insert(index, pixel_word(rng, *random_pixel_values(rng),
                                         rng.randint(64, 255), rng.randint(0, 63)))
    quiet_event(outside, 128, False)
    return case


def compare_of(words, config):
    stored, _ = stored_pixels(words)
    return model.classify(stored, config)[2]


def event_with_compare(rng, config, compare, sizes=(1, 12)):
    """Pixel words of a small event whose compare under the set is as given"""
    for _ in range(200):
        words = random_event_pixels(rng, rng.randint(*sizes))
        if compare_of(words, config) == compare:
            return words
    raise AssertionError("no event of compare %d under the set" % compare)


def swapped_classes(weights):
    """The set with its two output classes swapped, so that every score
    difference changes sign"""
    variant = copy.copy(weights)
    variant.words = list(weights.words)
    variant.registers = dict(weights.registers)
    for k in range(32):
        word = weights.words[204 + k]
        variant.words[204 + k] = word & ~0xFFFF | (word & 0xFF) << 8 | (word >> 8) & 0xFF
    word = weights.words[236]
    variant.words[236] = word & ~0xFFFFFFFF | (word & 0xFFFF) << 16 | (word >> 16) & 0xFFFF
    return variant


def case_compare():
    case = Case("compare", 81, "compare bit beside the trigger table")
    rng = case.rng
    mixed = lively_set(rng, sample_event(rng))
    score0, score1, _ = model.classify([], mixed.config())
    mixed.registers["threshold"] = max(-32768, min(32767, score1 - score0))

    # Under this set small events score within 32767 of each other and large
    # ones far above 0, so events compare 1 at the lowest threshold and, with
    # the classes swapped, 0 at the highest.
    quiet = with_registers(swapped_classes(mixed), threshold=32767)
    loud = with_registers(mixed, threshold=-32768)
    mixed_config, loud_config = mixed.config(), loud.config()

    case.reset()
    case.clean_start()
    case.source(20, 3)
    case.sink(SINK_RANDOM, 80)

    # Unconfigured events
    case.event(random_event_pixels(rng, 5))
    case.claim("unconfigured", 0, 0, 0, 0, 1)
    case.event(overflow_event_pixels(rng, 2))
    case.claim("unconfigured, overflow", 0, 0, 0, 1, 1)
    case.event([])
    case.claim("unconfigured, header only", 0, 0, 0, 0, 1)

    # Ordinary events, and a header-only event whose bias-only score
    # difference equals the threshold
    case.configure(mixed)
    for compare in (1, 0, 0, 1):
        case.event(event_with_compare(rng, mixed_config, compare))
        case.claim("ordinary, compare %d" % compare, compare, 0, compare, 0, 0)
    case.event([])
    case.claim("header only, difference at the threshold", 1, 0, 1, 0, 0)

    # Full queue. The sink holds while four decisions of different compares
    # are released, and the next header waits for an entry. The three behind
    # the first are presented after their release cycle, so late, and all
    # leave in order under a sink ready 30% of cycles. Every entry holds both
    # compares in turn.
    case.sync()
    hold = 2 * LATENCY + 4000
    case.sink(SINK_RANDOM, 30, hold=hold)
    start = case.cycles
    entries = {}
    for index, compare in enumerate((1, 0, 0, 1, 0, 1, 1, 0)):
        entries.setdefault(case.queue_entry(), set()).add(compare)
        late = 0 < index < QUEUE_DEPTH
        case.event(event_with_compare(rng, mixed_config, compare, sizes=(1, 4)),
                   full_rate=True, kind=KIND_LATE if late else 0)
        case.claim("queue %d, compare %d" % (index, compare), compare, 0, compare, 0, 0,
                   late=late)
        if index == QUEUE_DEPTH - 1:
            assert case.cycles - start < hold - LATENCY
    assert all(entries[entry] == {0, 1} for entry in range(QUEUE_DEPTH))
    case.sync()
    case.sink(SINK_RANDOM, 80)

    # Prescale 2 under a set that compares 0, then under one that compares 1
    for name, weights, compare in (("compare 0", quiet, 0), ("compare 1", loud, 1)):
        case.configure(with_registers(weights, prescale=2))
        case.event(event_with_compare(rng, weights.config(), compare))
        case.claim("%s, count 1" % name, compare, 0, compare, 0, 0)
        case.event(event_with_compare(rng, weights.config(), compare))
        case.claim("%s, sampled" % name, 1, 1, compare, 0, 0)
        case.event(overflow_event_pixels(rng, 2))
        case.claim("%s, overflow" % name, 1, 0, compare, 1, 0)
        case.event(overflow_event_pixels(rng, 1, mixed_rate=1.0))
        case.claim("%s, overflow and sampled" % name, 1, 1, compare, 1, 0)
        case.event([])
        case.claim("%s, header only" % name, compare, 0, compare, 0, 0)

    # Commits while a 128-node event computes. The event keeps the set it
    # was accepted under, and the next event takes the new one. The first
    # event below brings the count to 6, so that the event in flight is not
    # sampled.
    changes = ((loud, quiet, 1, 0), (quiet, loud, 0, 1))
    case.event(event_with_compare(rng, loud_config, 1))
    case.claim("compare 1, count 6, sampled", 1, 1, 1, 0, 0)
    for old, new, old_compare, new_compare in changes:
        case.load(with_registers(new, prescale=0))
        words = distinct_pixels(rng, 128)
        assert compare_of(words, old.config()) != compare_of(words, new.config())
        case.event(words)
        case.claim("in flight at a commit, old set", old_compare, 0, old_compare, 0, 0)
        case.commit()
        case.event(event_with_compare(rng, new.config(), new_compare))
        case.claim("after the commit, new set", new_compare, 0, new_compare, 0, 0)

    # Reset inside an event with the source running, while three decisions
    # of compare 1 wait for their release
    case.sync()
    case.source(0)
    for _ in range(3):
        case.event(event_with_compare(rng, loud_config, 1))
        case.claim("waiting at a reset", 1, 0, 1, 0, 0, lost=True)
    case.idle(3000)
    case.event(random_event_pixels(rng, 40))
    beats = case.items[-20:]
    case.items = case.items[:-20]
    case.reset(RESET_MIN, running=True)
    case.items += beats
    case.source(20, 3)
    case.event(random_event_pixels(rng, 6))
    case.claim("after the reset, unconfigured", 0, 0, 0, 0, 1)

    # Header-only events in every entry after the reset
    case.configure(quiet)
    entries = set()
    for _ in range(QUEUE_DEPTH):
        entries.add(case.queue_entry())
        case.event([], full_rate=True)
        case.claim("after the reset, header only", 0, 0, 0, 0, 0)
    assert entries == set(range(QUEUE_DEPTH))

    # Unconfigured overflow events in every entry after a second reset. The
    # block discards the beats after a reset up to a tlast, so a stray beat
    # goes first.
    case.sync()
    case.reset()
    case.clean_start()
    entries = set()
    for _ in range(QUEUE_DEPTH):
        entries.add(case.queue_entry())
        case.event(overflow_event_pixels(rng, 2))
        case.claim("unconfigured, overflow, every entry", 0, 0, 0, 1, 1)
    assert entries == set(range(QUEUE_DEPTH))

    # Prescale 1 under the set that compares 0, so that only the sample
    # forces the trigger, in every entry
    case.configure(with_registers(quiet, prescale=1))
    entries = set()
    for _ in range(QUEUE_DEPTH):
        entries.add(case.queue_entry())
        case.event(event_with_compare(rng, quiet.config(), 0))
        case.claim("compare 0, sampled, every entry", 1, 1, 0, 0, 0)
    assert entries == set(range(QUEUE_DEPTH))
    case.event([])
    case.claim("compare 0, sampled, header only", 1, 1, 0, 0, 0)

    # Every pixel out of range, under the same set without a prescale. The
    # dropped flag alone must not force the trigger.
    case.configure(quiet)
    words = random_event_pixels(rng, 6, bad_rate=1.0)
    assert stored_pixels(words) == ([], False)
    case.event(words)
    case.claim("compare 0, every pixel dropped", 0, 0, 0, 0, 0, beat0={49: 1})

    # Tag bits 34 and 32 against the compare, in two rounds that each fill
    # the queue behind a held sink and then leave back to back under a sink
    # ready 30% of cycles. Output bits 34 and 32 carry the tag in beat 0 and
    # the compare and trigger in beat 1, so they toggle within every decision
    # and between the first two decisions and between the last two. Each
    # entry holds the tag bits at 1 in one round and at 0 in the other.
    case.configure(mixed)
    tag_bits = 1 << 34 | 1 << 32
    entries = {}
    for tags in ((1, 1, 0, 0), (0, 0, 1, 1)):
        case.sync()
        case.sink(SINK_RANDOM, 30, hold=hold)
        start = case.cycles
        for index, tagged in enumerate(tags):
            compare = 1 - tagged
            case.tag = case.tag & ~tag_bits | (tag_bits if tagged else 0)
            entries.setdefault(case.queue_entry(), set()).add(tagged)
            case.event(event_with_compare(rng, mixed_config, compare, sizes=(1, 4)),
                       full_rate=True, kind=KIND_LATE if index else 0)
            case.claim("tag bits %d, compare %d, queue %d" % (tagged, compare, index), compare, 0,
                       compare, 0, 0, late=index > 0, beat0={34: tagged, 32: tagged})
        assert case.cycles - start < hold - LATENCY
    assert all(entries[entry] == {0, 1} for entry in range(QUEUE_DEPTH))
    return case


def score_difference(pixels, config):
    score0, score1, _ = model.classify(pixels, config)
    return score1 - score0


def lost_pixel_events(rng, config, tries=80):
    """Two overflow events, each of 128 stored nodes and fresh in-range lost
    pixels, and a threshold under which the lost pixels alone change the
    compare: the first compares 0 over its stored nodes and would compare 1
    over all its pixels, the second the other way round."""
    below, above = [], []
    for _ in range(tries):
        words = distinct_pixels(rng, model.MAX_NODES + rng.randint(4, 24))
        stored = score_difference(pixels_of(words[:model.MAX_NODES]), config)
        whole = score_difference(pixels_of(words), config)
        if stored == whole:
            continue
        # A threshold in (low, high] separates the two compares.
        (below if stored < whole else above).append((min(stored, whole), max(stored, whole), words))
        for low_a, high_a, words_a in below:
            for low_b, high_b, words_b in above:
                low, high = max(low_a, low_b, -32769), min(high_a, high_b, 32767)
                if low < high:
                    return high, words_a, words_b
    raise AssertionError("no pair of overflow events whose lost pixels change the compare")


def case_forced():
    case = Case("forced", 93, "forced triggers: lost pixels and the compare, forced events across a commit")
    rng = case.rng
    mixed = lively_set(rng, sample_event(rng))
    quiet = with_registers(swapped_classes(mixed), threshold=32767)
    loud = with_registers(mixed, threshold=-32768)

    case.reset()
    case.clean_start()
    case.source(20, 3)
    case.sink(SINK_RANDOM, 80)

    # Overflow events whose lost pixels alone would change the compare. The
    # compare is taken over the 128 stored nodes (specification, section
    # 2.4), so the first counts as rejected by the readout rule although the
    # whole event would pass the threshold, and the second the other way round.
    threshold, rejected, kept = lost_pixel_events(rng, mixed.config())
    lost_set = with_registers(mixed, threshold=threshold)
    config = lost_set.config()
    for words, compare in ((rejected, 0), (kept, 1)):
        assert len(words) > model.MAX_NODES and stored_pixels(words)[1]
        assert compare_of(words, config) == compare
        assert model.classify(pixels_of(words), config)[2] == 1 - compare
    case.configure(lost_set)
    case.event(rejected)
    case.claim("overflow, compare 0, 1 with the lost pixels", 1, 0, 0, 1, 0)
    case.event(kept)
    case.claim("overflow, compare 1, 0 with the lost pixels", 1, 0, 1, 1, 0)
    case.sync()

    # Forced events in flight at an accepted commit, whose own set and new set
    # give opposite compares: an overflow event (sample number 1 of prescale 2)
    # and a sampled one (number 2) accepted before the commit, and the first
    # event of the new set behind it. After the commit a registers packet
    # writes into the old set a threshold that would turn both compares over.
    # It is held until the swap, which follows the compute of both events, and
    # lands before their release. Then the same with the sets exchanged.
    case.configure(with_registers(loud, prescale=2))
    phases = ((loud, quiet, 1, 32767), (quiet, loud, 0, -32768))
    for own, new, compare, flipped in phases:
        own_config, new_config = own.config(), new.config()
        case.load(with_registers(new, prescale=2))
        words = distinct_pixels(rng, model.MAX_NODES + 2)
        while compare_of(words, own_config) != compare or compare_of(words, new_config) == compare:
            words = distinct_pixels(rng, model.MAX_NODES + 2)
        small = event_with_compare(rng, own_config, compare)
        while compare_of(small, new_config) == compare:
            small = event_with_compare(rng, own_config, compare)
        assert compare_of(words, with_registers(own, threshold=flipped).config()) != compare
        assert compare_of(small, with_registers(own, threshold=flipped).config()) != compare
        if own is loud:
            case.event(words)
            case.claim("overflow in flight at a commit, compare %d" % compare, 1, 0, compare, 1, 0)
            case.event(small)
            case.claim("sampled in flight at a commit, compare %d" % compare, 1, 1, compare, 0, 0)
        else:
            case.event(small)
            case.claim("sampled in flight at a commit, compare %d" % compare, 1, 1, compare, 0, 0)
            case.event(words)
            case.claim("overflow in flight at a commit, compare %d" % compare, 1, 0, compare, 1, 0)
        case.commit()
        case.event(event_with_compare(rng, new_config, 1 - compare))
        case.claim("after the commit, new set", 1 - compare, 0, 1 - compare, 0, 0)
        case.registers(with_registers(own, prescale=2, threshold=flipped).registers)
        case.sync()

    # Events whose every pixel is dropped, under a set that compares 1, so
    # that they take the compare of the bias-only scores: sample number 1 of
    # prescale 2, then number 2, which is sampled.
    case.configure(with_registers(loud, prescale=2))
    assert compare_of([], loud.config()) == 1
    for sampled in (0, 1):
        words = random_event_pixels(rng, rng.randint(3, 8), bad_rate=1.0)
        assert stored_pixels(words) == ([], False)
        case.event(words)
        case.claim("compare 1, every pixel dropped%s" % (", sampled" if sampled else ""), 1, sampled,
                   1, 0, 0, beat0={49: 1})
    return case


def bad_expected(smoke_expected):
    """Copy of the smoke case's expected decisions with one score bit flipped."""
    path = os.path.join(CASES_DIR, "bad_expected_smoke.hex")
    with open(path, "w") as handle:
        handle.write("// Generated by tests/gen_cases.py: smoke decisions with score 1 "
                     "of the third decision changed, for a run that must fail\n")
        for index, decision in enumerate(smoke_expected):
            beat1 = decision.beat1() ^ (1 << 20 if index == 2 else 0)
            handle.write("%02x%02x%016x%016x\n" % (decision.nodes, decision.kind, beat1,
                                                   decision.beat0()))


def main():
    os.makedirs(CASES_DIR, exist_ok=True)
    cases = [case_smoke(), case_workload(), case_random(1), case_random(2),
             case_random(3), case_mixed(1), case_mixed(2), case_config(), case_output(),
             case_reset(), case_review(), case_prescale(), case_compare(), case_forced(),
             case_reset_owed()]
    for case in cases:
        decisions, expected = case.write()
        flags = sum(1 for d in expected if d.overflow or d.dropped or d.config_error)
        triggers = sum(d.trigger for d in expected)
        sampled = sum(d.sampled for d in expected)
        compares = sum(d.compare for d in expected)
        print("%-10s %4d beats %3d decisions (%d lost), %d flagged, %d triggered, %d sampled, "
              "%d compare 1, about %d cycles" % (case.name, sum(1 for i in case.items if i[0] == "beat"),
                                                 len(expected), sum(d.lost for d in decisions),
                                                 flags, triggers, sampled, compares,
                                                 case.cycles + LATENCY))
        if case.claims:
            print("  %-44s 32 33 34 48 50 51" % ("bits claimed in " + case.name))
            for line in case.check_claims(decisions):
                print(line)
        if case.name == "smoke":
            bad_expected(expected)
    return 0


if __name__ == "__main__":
    sys.exit(main())
