#!/usr/bin/env python3
# ==============================================================================
# ibiza_model.py
# Bit-exact reference model of Ibiza-GNN decisions
# ==============================================================================

import sys

FEATURES = 16
MAX_NODES = 128
LAYERS = 3
WEIGHT_WORDS = 237
TAG_MASK = (1 << 48) - 1

OP_WEIGHTS = 0x01
OP_REGISTERS = 0x02
OP_COMMIT = 0x03

# Slot offsets in axial coordinates, in slot order
NEIGHBOR_OFFSETS = ((1, 0), (1, -1), (0, -1), (-1, 0), (-1, 1), (0, 1))

# Register bytes of the second and third beats of a registers packet
REGISTER_BEAT2 = ("in_shift", "shift_n1", "shift_s1", "shift_m1",
                  "shift_u1", "shift_n2", "shift_s2", "shift_m2")
REGISTER_BEAT3 = ("shift_u2", "shift_n3", "shift_s3", "shift_m3",
                  "shift_u3", "shift_pool", "shift_out", None)


# ==============================================================================
# Arithmetic
# ==============================================================================

def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def requant(value, shift, width):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return saturate(value, width)


def rq8(value, shift):
    return requant(value, shift, 8)


def rq16(value, shift):
    return requant(value, shift, 16)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def relu(value):
    return value if value > 0 else 0


# ==============================================================================
# Configuration set
# ==============================================================================

class LayerWeights:
    def __init__(self, words, layer):
        base = 64 * layer
        self.w_n = [[signed(words[base + k] >> (8 * o), 8) for k in range(16)]
                    for o in range(16)]
        self.w_s = [[signed(words[base + 16 + k] >> (8 * o), 8) for k in range(16)]
                    for o in range(16)]
        self.w_u = [[signed(words[base + 32 + k] >> (8 * o), 8) for k in range(32)]
                    for o in range(16)]
        bias = 192 + 4 * layer
        self.b_s = ([signed(words[bias] >> (16 * o), 16) for o in range(8)]
                    + [signed(words[bias + 1] >> (16 * o), 16) for o in range(8)])
        self.b_u = ([signed(words[bias + 2] >> (16 * o), 16) for o in range(8)]
                    + [signed(words[bias + 3] >> (16 * o), 16) for o in range(8)])


class ConfigSet:
    def __init__(self, words, registers):
        self.words = list(words)
        self.registers = dict(registers)
        self.layers = [LayerWeights(self.words, layer) for layer in range(LAYERS)]
        self.w_o = [[signed(self.words[204 + k] >> (8 * c), 8) for k in range(32)]
                    for c in range(2)]
        self.b_o = [signed(self.words[236], 16), signed(self.words[236] >> 16, 16)]

    def shift(self, name, layer=None):
        key = name if layer is None else "%s%d" % (name, layer + 1)
        return self.registers[key]


def decode_registers(first, second, third):
    registers = {"threshold": signed(first, 16), "prescale": (first >> 16) & 0xFFFF}
    for index, name in enumerate(REGISTER_BEAT2):
        registers[name] = (second >> (8 * index)) & 0x1F
    for index, name in enumerate(REGISTER_BEAT3):
        if name:
            registers[name] = (third >> (8 * index)) & 0x1F
    return registers


# ==============================================================================
# Graph and network
# ==============================================================================

def neighbor_lists(positions):
    index_of = {position: index for index, position in enumerate(positions)}
    lists = []
    for q, r in positions:
        slots = []
        for dq, dr in NEIGHBOR_OFFSETS:
            nq, nr = q + dq, r + dr
            if 0 <= nq <= 63 and 0 <= nr <= 63 and (nq, nr) in index_of:
                slots.append(index_of[(nq, nr)])
        lists.append(slots)
    return lists


def input_features(pixel, in_shift):
    charge, peak, q, r = pixel
    return [rq8(charge, in_shift), peak - 128, q - 32, r - 32] + [0] * (FEATURES - 4)


def run_layer(features, neighbors, weights, config, layer):
    shift_n = config.shift("shift_n", layer)
    shift_s = config.shift("shift_s", layer)
    shift_m = config.shift("shift_m", layer)
    shift_u = config.shift("shift_u", layer)

    projections, own_terms = [], []
    for h in features:
        projections.append([rq16(sum(weights.w_n[o][k] * h[k] for k in range(16)), shift_n)
                            for o in range(16)])
        own_terms.append([rq16(sum(weights.w_s[o][k] * h[k] for k in range(16))
                               + weights.b_s[o], shift_s) for o in range(16)])

    updated = []
    for i, h in enumerate(features):
        message = [rq8(sum(relu(projections[j][o] + own_terms[i][o]) for j in neighbors[i]),
                       shift_m) for o in range(16)]
        operand = h + message
        updated.append([relu(rq8(sum(weights.w_u[o][k] * operand[k] for k in range(32))
                                 + weights.b_u[o], shift_u)) for o in range(16)])
    return updated


def classify(pixels, config):
    """Scores and trigger of one event's stored pixels under one set."""
    positions = [(q, r) for _, _, q, r in pixels]
    neighbors = neighbor_lists(positions)
    features = [input_features(pixel, config.shift("in_shift")) for pixel in pixels]
    for layer in range(LAYERS):
        features = run_layer(features, neighbors, config.layers[layer], config, layer)

    pooled = [rq8(sum(h[o] for h in features), config.shift("shift_pool")) for o in range(16)]
    pooled += [max([h[o] for h in features], default=0) for o in range(16)]
    scores = [rq16(sum(config.w_o[c][k] * pooled[k] for k in range(32)) + config.b_o[c],
                   config.shift("shift_out")) for c in range(2)]
    trigger = 1 if scores[1] - scores[0] >= config.registers["threshold"] else 0
    return scores[0], scores[1], trigger


# ==============================================================================
# Decisions
# ==============================================================================

class Decision:
    def __init__(self, tag, overflow, dropped, unconfigured, config_error,
                 score0, score1, trigger, sampled=0):
        self.tag = tag
        self.overflow = overflow
        self.dropped = dropped
        self.unconfigured = unconfigured
        self.config_error = config_error
        self.score0 = score0
        self.score1 = score1
        # The classifier's compare, before the trigger table forces the trigger
        self.compare = trigger
        # An overflow event is seen only in part, so it triggers unless unconfigured
        self.trigger = trigger | sampled | (overflow & (1 - unconfigured))
        self.sampled = sampled
        self.lost = False
        self.nodes = 0

    def beat0(self):
        return (self.tag | self.overflow << 48 | self.dropped << 49
                | self.unconfigured << 51 | self.config_error << 52)

    def beat1(self):
        return ((self.score0 & 0xFFFF) | (self.score1 & 0xFFFF) << 16 | self.trigger << 32
                | self.sampled << 33 | self.compare << 34)

    def __repr__(self):
        return "%016x %016x" % (self.beat0(), self.beat1())


# ==============================================================================
# Input stream
# ==============================================================================

class Block:
    """Packet parser and configuration state, in input order."""

    def __init__(self):
        self.decisions = []
        self.synced = 0
        self.reset()

    def reset(self):
        for decision in self.decisions[self.synced:]:
            decision.lost = True
        self.synced = len(self.decisions)
        self.discarding = True
        self.in_force = None
        self.sample_count = 0
        self.shadow_words = [0] * WEIGHT_WORDS
        self.words_written = [False] * WEIGHT_WORDS
        self.shadow_registers = None
        self.config_error = 0
        self.packet = None

    def sync(self):
        self.synced = len(self.decisions)

    # ---- beats -----------------------------------------------------------------

    def beat(self, tuser, tlast, data):
        if self.discarding:
            self.discarding = not tlast
            return "discard"
        if self.packet is None:
            return self.first_beat(tuser, tlast, data)
        return self.next_beat(tlast, data)

    def first_beat(self, tuser, tlast, data):
        if not tuser:
            event = {"kind": "event", "tag": data & TAG_MASK, "pixels": [],
                     "positions": set(), "overflow": 0, "dropped": 0,
                     "config": self.in_force, "config_error": self.config_error,
                     "sampled": self.count_header()}
            self.config_error = 0
            self.packet = event
            if tlast:
                self.end_event()
                return "header end"
            return "header"

        opcode = data >> 56
        if opcode == OP_WEIGHTS:
            start, count = data & 0xFF, (data >> 16) & 0xFF
            if count == 0 or start + count > WEIGHT_WORDS:
                return self.malformed(tlast)
            if tlast:
                self.config_error = 1
                return "config"
            self.packet = {"kind": "weights", "start": start, "count": count,
                           "beat": 0, "low": 0}
        elif opcode == OP_REGISTERS:
            if tlast:
                self.config_error = 1
                return "config"
            self.packet = {"kind": "registers", "beat": 0, "beats": [data]}
        elif opcode == OP_COMMIT:
            if not tlast:
                return self.malformed(tlast)
            self.commit()
        else:
            return self.malformed(tlast)
        return "config"

    def next_beat(self, tlast, data):
        packet = self.packet
        kind = packet["kind"]

        if kind == "event":
            self.add_pixel(data)
            if tlast:
                self.end_event()
                return "pixel end"
            return "pixel"

        if kind == "discard":
            if tlast:
                self.packet = None
            return "config"

        packet["beat"] += 1
        if kind == "weights":
            last_beat = packet["beat"] == 2 * packet["count"]
            if packet["beat"] % 2:
                packet["low"] = data
            else:
                word = packet["start"] + packet["beat"] // 2 - 1
                self.shadow_words[word] = packet["low"] | data << 64
                self.words_written[word] = True
            if tlast and not last_beat:
                self.config_error = 1
                self.packet = None
            elif last_beat:
                self.finish_config(tlast)
            return "config"

        packet["beats"].append(data)
        if tlast and packet["beat"] < 2:
            self.config_error = 1
            self.packet = None
        elif packet["beat"] == 2:
            if tlast:
                self.shadow_registers = decode_registers(*packet["beats"])
            self.finish_config(tlast)
        return "config"

    def finish_config(self, tlast):
        if tlast:
            self.packet = None
        else:
            self.config_error = 1
            self.packet = {"kind": "discard"}

    def malformed(self, tlast):
        self.config_error = 1
        self.packet = None if tlast else {"kind": "discard"}
        return "config"

    def commit(self):
        if all(self.words_written) and self.shadow_registers is not None:
            self.in_force = ConfigSet(self.shadow_words, self.shadow_registers)
            self.words_written = [False] * WEIGHT_WORDS
            self.shadow_registers = None
            self.sample_count = 0
        else:
            self.config_error = 1

    def count_header(self):
        if self.in_force is None:
            return 0
        self.sample_count += 1
        prescale = self.in_force.registers["prescale"]
        return 1 if prescale and self.sample_count % prescale == 0 else 0

    # ---- events ----------------------------------------------------------------

    def add_pixel(self, data):
        event = self.packet
        charge, peak = data & 0xFFFF, (data >> 16) & 0xFF
        q, r = (data >> 24) & 0xFF, (data >> 32) & 0xFF
        stored = True
        if len(event["pixels"]) >= MAX_NODES:
            event["overflow"] = 1
            stored = False
        if q > 63 or r > 63 or (q, r) in event["positions"]:
            event["dropped"] = 1
            stored = False
        if stored:
            event["pixels"].append((charge, peak, q, r))
            event["positions"].add((q, r))

    def end_event(self):
        event = self.packet
        self.packet = None
        config = event["config"]
        if config is None:
            scores = (0, 0, 0)
        else:
            scores = classify(event["pixels"], config)
        decision = Decision(event["tag"], event["overflow"], event["dropped"],
                            1 if config is None else 0, event["config_error"], *scores,
                            sampled=event["sampled"])
        decision.nodes = len(event["pixels"])
        self.decisions.append(decision)


def run(items):
    """Decisions of a list of items: ("beat", tuser, tlast, data), ("reset",)
    or ("sync",). A reset loses the decisions of events that ended after the
    last sync. Returns the decisions and the role of each item."""
    block = Block()
    roles = []
    for item in items:
        if item[0] == "beat":
            roles.append(block.beat(*item[1:4]))
        else:
            if item[0] == "reset":
                block.reset()
            elif item[0] == "sync":
                block.sync()
            roles.append(item[0])
    return block.decisions, roles


# ==============================================================================
# Case files and self-test
# ==============================================================================

def read_case(path):
    """Items of a testbench input file (80-bit words: op, flags, data)."""
    items = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            word = int(line, 16)
            op, flags, data = word >> 72, (word >> 64) & 0xFF, word & ((1 << 64) - 1)
            if op == 0:
                items.append(("beat", (flags >> 1) & 1, flags & 1, data))
            elif op == 1:
                items.append(("reset",))
            elif op == 2:
                items.append(("sync",))
    return items


def self_test():
    cases = [
        (rq8(-3, 1), -1), (rq8(3, 1), 2), (rq8(-1, 1), 0), (rq8(1, 1), 1),
        (rq8(-2, 2), 0), (rq8(-3, 2), -1), (rq8(-6, 2), -1), (rq8(-7, 2), -2),
        (rq8(127, 0), 127), (rq8(128, 0), 127), (rq8(-128, 0), -128),
        (rq8(-129, 0), -128), (rq8(255, 1), 127), (rq8(-257, 1), -128),
        (rq8(-256, 1), -128), (rq8(253, 1), 127), (rq8(-255, 1), -127),
        (rq16(1 << 20, 4), 32767), (rq16(-(1 << 20), 4), -32768),
        (rq16(-(1 << 20), 5), -32768), (rq16(-(1 << 20) - 1, 5), -32768),
        (rq16(40000, 0), 32767), (rq16(-40000, 0), -32768), (rq16(1234, 0), 1234),
        (rq8(1 << 20, 31), 0), (rq8(1 << 30, 31), 1), (rq8(-(1 << 30), 31), 0),
        (rq8(-(1 << 30) - 1, 31), -1), (rq16(-(1 << 21), 6), -32768),
        (rq8(0, 0), 0), (rq8(0, 5), 0), (rq8(-16, 5), 0), (rq8(-17, 5), -1),
    ]
    failures = [(index, got, want) for index, (got, want) in enumerate(cases) if got != want]
    for index, got, want in failures:
        print("self-test case %d: got %d, expected %d" % (index, got, want))

    # Unconfigured empty event, then a dropped commit flagged on the next event
    items = [("beat", 0, 1, 0), ("beat", 0, 1, 0xABC),
             ("beat", 1, 1, OP_COMMIT << 56), ("beat", 0, 1, 0xDEF)]
    decisions, _ = run(items)
    expected = ["0008000000000abc 0000000000000000", "0018000000000def 0000000000000000"]
    if [repr(d) for d in decisions] != expected:
        failures.append("stream")
        print("self-test stream: got %s" % decisions)

    # Prescale 2 under a threshold that no empty event meets
    items = [("beat", 0, 1, 0), ("beat", 1, 0, OP_WEIGHTS << 56 | WEIGHT_WORDS << 16)]
    items += [("beat", 0, beat == 2 * WEIGHT_WORDS - 1, 0) for beat in range(2 * WEIGHT_WORDS)]
    items += [("beat", 1, 0, OP_REGISTERS << 56 | 2 << 16 | 1), ("beat", 0, 0, 0),
              ("beat", 0, 1, 0), ("beat", 1, 1, OP_COMMIT << 56)]
    items += [("beat", 0, 1, tag) for tag in (1, 2, 3)]
    decisions, _ = run(items)
    expected = ["0000000000000001 0000000000000000", "0000000000000002 0000000300000000",
                "0000000000000003 0000000000000000"]
    if [repr(d) for d in decisions] != expected:
        failures.append("prescale")
        print("self-test prescale: got %s" % decisions)

    print("self-test %s" % ("FAIL" if failures else "PASS"))
    return not failures


def main(argv):
    if len(argv) < 2 or argv[1] in ("-h", "--help"):
        print("usage: ibiza_model.py --self-test | CASE.in.hex")
        return 2
    if argv[1] == "--self-test":
        return 0 if self_test() else 1
    decisions, _ = run(read_case(argv[1]))
    for decision in decisions:
        print("%s%s" % (decision, "  lost" if decision.lost else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
