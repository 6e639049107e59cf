# Release 3.1: the compare case, with the bits that each of its decisions
# must carry, run behind the smoke case. Applied by eco/make_tree.py to a copy.

--- a/tests/gen_cases.py	2026-12-26 01:12:13.086438482 +0000
+++ b/tests/gen_cases.py	2026-12-26 01:14:16.750230847 +0000
@@ -48,6 +48,11 @@
 KIND_GATHER_CONFLICT = 0x04
 KIND_HELD = 0x08
 KIND_CYCLES = 0x10
+KIND_LATE = 0x20
+
+# Decision bits that a case can claim for an event, as (beat, bit)
+CLAIM_BITS = {"trigger": (1, 32), "sampled": (1, 33), "compare": (1, 34),
+              "overflow": (0, 48), "unconfigured": (0, 51)}
 
 # Compute cycles of an event whose neighbor lists are complete when its compute
 # starts (specification, sections 7.2 to 7.4): per layer the prefetch, the
@@ -432,6 +437,7 @@
         self.tag = (seed << 24) & model.TAG_MASK
         self.cycles = 0
         self.headers = 0
+        self.claims = []
 
     # ---- stream operations -----------------------------------------------------
 
@@ -469,6 +475,37 @@
         """Result queue entry that the next event header reserves."""
         return self.headers % QUEUE_DEPTH
 
+    def claim(self, label, trigger, sampled, compare, overflow, unconfigured, late=False,
+              lost=False, beat0=None):
+        """Bits that the decision of the last event must carry, and further
+        bits of its beat 0 as {bit: value}. A late claim needs the event
+        marked KIND_LATE, which the testbench checks."""
+        bits = {"trigger": trigger, "sampled": sampled, "compare": compare,
+                "overflow": overflow, "unconfigured": unconfigured}
+        self.claims.append((label, self.tag, bits, late, lost, dict(beat0 or {})))
+
+    def check_claims(self, decisions):
+        """Lines of the claims, each checked against the model's decision"""
+        by_tag = {decision.tag: decision for decision in decisions}
+        assert len(by_tag) == len(decisions), "%s: two decisions of one tag" % self.name
+        lines = []
+        for label, tag, bits, late, lost, beat0 in self.claims:
+            decision = by_tag[tag]
+            beats = (decision.beat0(), decision.beat1())
+            got = {name: beats[beat] >> bit & 1 for name, (beat, bit) in CLAIM_BITS.items()}
+            got_beat0 = {bit: beats[0] >> bit & 1 for bit in beat0}
+            marked = bool(decision.kind & KIND_LATE)
+            assert got == bits and got_beat0 == beat0 and marked == late and decision.lost == lost, \
+                "%s %s: %s, beat 0 %s, late %d, lost %d" % (self.name, label, got, got_beat0, marked,
+                                                           decision.lost)
+            values = [got["trigger"], got["sampled"], got["compare"], got["overflow"],
+                      "1" if late else "-", got["unconfigured"]]
+            extra = ", ".join("bit %d %d" % (bit, beat0[bit]) for bit in sorted(beat0, reverse=True))
+            lines.append("  %-44s %s%s%s" % (label, " ".join("%2s" % value for value in values),
+                                             "  lost" if lost else "",
+                                             "  beat 0 " + extra if extra else ""))
+        return lines
+
     # ---- packets ---------------------------------------------------------------
 
     def next_tag(self):
@@ -1432,6 +1469,209 @@
     return case
 
 
+def compare_of(words, config):
+    stored, _ = stored_pixels(words)
+    return model.classify(stored, config)[2]
+
+
+def event_with_compare(rng, config, compare, sizes=(1, 12)):
+    """Pixel words of a small event whose compare under the set is as given"""
+    for _ in range(200):
+        words = random_event_pixels(rng, rng.randint(*sizes))
+        if compare_of(words, config) == compare:
+            return words
+    raise AssertionError("no event of compare %d under the set" % compare)
+
+
+def swapped_classes(weights):
+    """The set with its two output classes swapped, so that every score
+    difference changes sign"""
+    variant = copy.copy(weights)
+    variant.words = list(weights.words)
+    variant.registers = dict(weights.registers)
+    for k in range(32):
+        word = weights.words[204 + k]
+        variant.words[204 + k] = word & ~0xFFFF | (word & 0xFF) << 8 | (word >> 8) & 0xFF
+    word = weights.words[236]
+    variant.words[236] = word & ~0xFFFFFFFF | (word & 0xFFFF) << 16 | (word >> 16) & 0xFFFF
+    return variant
+
+
+def case_compare():
+    case = Case("compare", 81, "compare bit beside the trigger table")
+    rng = case.rng
+    mixed = lively_set(rng, sample_event(rng))
+    score0, score1, _ = model.classify([], mixed.config())
+    mixed.registers["threshold"] = max(-32768, min(32767, score1 - score0))
+
+    # Under this set small events score within 32767 of each other and large
+    # ones far above 0, so events compare 1 at the lowest threshold and, with
+    # the classes swapped, 0 at the highest.
+    quiet = with_registers(swapped_classes(mixed), threshold=32767)
+    loud = with_registers(mixed, threshold=-32768)
+    mixed_config, loud_config = mixed.config(), loud.config()
+
+    case.reset()
+    case.clean_start()
+    case.source(20, 3)
+    case.sink(SINK_RANDOM, 80)
+
+    # Unconfigured events
+    case.event(random_event_pixels(rng, 5))
+    case.claim("unconfigured", 0, 0, 0, 0, 1)
+    case.event(overflow_event_pixels(rng, 2))
+    case.claim("unconfigured, overflow", 0, 0, 0, 1, 1)
+    case.event([])
+    case.claim("unconfigured, header only", 0, 0, 0, 0, 1)
+
+    # Ordinary events, and a header-only event whose bias-only score
+    # difference equals the threshold
+    case.configure(mixed)
+    for compare in (1, 0, 0, 1):
+        case.event(event_with_compare(rng, mixed_config, compare))
+        case.claim("ordinary, compare %d" % compare, compare, 0, compare, 0, 0)
+    case.event([])
+    case.claim("header only, difference at the threshold", 1, 0, 1, 0, 0)
+
+    # Full queue. The sink holds while four decisions of different compares
+    # are released, and the next header waits for an entry. The three behind
+    # the first are presented after their release cycle, so late, and all
+    # leave in order under a sink ready 30% of cycles. Every entry holds both
+    # compares in turn.
+    case.sync()
+    hold = 2 * LATENCY + 4000
+    case.sink(SINK_RANDOM, 30, hold=hold)
+    start = case.cycles
+    entries = {}
+    for index, compare in enumerate((1, 0, 0, 1, 0, 1, 1, 0)):
+        entries.setdefault(case.queue_entry(), set()).add(compare)
+        late = 0 < index < QUEUE_DEPTH
+        case.event(event_with_compare(rng, mixed_config, compare, sizes=(1, 4)),
+                   full_rate=True, kind=KIND_LATE if late else 0)
+        case.claim("queue %d, compare %d" % (index, compare), compare, 0, compare, 0, 0,
+                   late=late)
+        if index == QUEUE_DEPTH - 1:
+            assert case.cycles - start < hold - LATENCY
+    assert all(entries[entry] == {0, 1} for entry in range(QUEUE_DEPTH))
+    case.sync()
+    case.sink(SINK_RANDOM, 80)
+
+    # Prescale 2 under a set that compares 0, then under one that compares 1
+    for name, weights, compare in (("compare 0", quiet, 0), ("compare 1", loud, 1)):
+        case.configure(with_registers(weights, prescale=2))
+        case.event(event_with_compare(rng, weights.config(), compare))
+        case.claim("%s, count 1" % name, compare, 0, compare, 0, 0)
+        case.event(event_with_compare(rng, weights.config(), compare))
+        case.claim("%s, sampled" % name, 1, 1, compare, 0, 0)
+        case.event(overflow_event_pixels(rng, 2))
+        case.claim("%s, overflow" % name, 1, 0, compare, 1, 0)
+        case.event(overflow_event_pixels(rng, 1, mixed_rate=1.0))
+        case.claim("%s, overflow and sampled" % name, 1, 1, compare, 1, 0)
+        case.event([])
+        case.claim("%s, header only" % name, compare, 0, compare, 0, 0)
+
+    # Commits while a 128-node event computes. The event keeps the set it
+    # was accepted under, and the next event takes the new one. The first
+    # event below brings the count to 6, so that the event in flight is not
+    # sampled.
+    changes = ((loud, quiet, 1, 0), (quiet, loud, 0, 1))
+    case.event(event_with_compare(rng, loud_config, 1))
+    case.claim("compare 1, count 6, sampled", 1, 1, 1, 0, 0)
+    for old, new, old_compare, new_compare in changes:
+        case.load(with_registers(new, prescale=0))
+        words = distinct_pixels(rng, 128)
+        assert compare_of(words, old.config()) != compare_of(words, new.config())
+        case.event(words)
+        case.claim("in flight at a commit, old set", old_compare, 0, old_compare, 0, 0)
+        case.commit()
+        case.event(event_with_compare(rng, new.config(), new_compare))
+        case.claim("after the commit, new set", new_compare, 0, new_compare, 0, 0)
+
+    # Reset inside an event with the source running, while three decisions
+    # of compare 1 wait for their release
+    case.sync()
+    case.source(0)
+    for _ in range(3):
+        case.event(event_with_compare(rng, loud_config, 1))
+        case.claim("waiting at a reset", 1, 0, 1, 0, 0, lost=True)
+    case.idle(3000)
+    case.event(random_event_pixels(rng, 40))
+    beats = case.items[-20:]
+    case.items = case.items[:-20]
+    case.reset(RESET_MIN, running=True)
+    case.items += beats
+    case.source(20, 3)
+    case.event(random_event_pixels(rng, 6))
+    case.claim("after the reset, unconfigured", 0, 0, 0, 0, 1)
+
+    # Header-only events in every entry after the reset
+    case.configure(quiet)
+    entries = set()
+    for _ in range(QUEUE_DEPTH):
+        entries.add(case.queue_entry())
+        case.event([], full_rate=True)
+        case.claim("after the reset, header only", 0, 0, 0, 0, 0)
+    assert entries == set(range(QUEUE_DEPTH))
+
+    # Unconfigured overflow events in every entry after a second reset. The
+    # block discards the beats after a reset up to a tlast, so a stray beat
+    # goes first.
+    case.sync()
+    case.reset()
+    case.clean_start()
+    entries = set()
+    for _ in range(QUEUE_DEPTH):
+        entries.add(case.queue_entry())
+        case.event(overflow_event_pixels(rng, 2))
+        case.claim("unconfigured, overflow, every entry", 0, 0, 0, 1, 1)
+    assert entries == set(range(QUEUE_DEPTH))
+
+    # Prescale 1 under the set that compares 0, so that only the sample
+    # forces the trigger, in every entry
+    case.configure(with_registers(quiet, prescale=1))
+    entries = set()
+    for _ in range(QUEUE_DEPTH):
+        entries.add(case.queue_entry())
+        case.event(event_with_compare(rng, quiet.config(), 0))
+        case.claim("compare 0, sampled, every entry", 1, 1, 0, 0, 0)
+    assert entries == set(range(QUEUE_DEPTH))
+    case.event([])
+    case.claim("compare 0, sampled, header only", 1, 1, 0, 0, 0)
+
+    # Every pixel out of range, under the same set without a prescale. The
+    # dropped flag alone must not force the trigger.
+    case.configure(quiet)
+    words = random_event_pixels(rng, 6, bad_rate=1.0)
+    assert stored_pixels(words) == ([], False)
+    case.event(words)
+    case.claim("compare 0, every pixel dropped", 0, 0, 0, 0, 0, beat0={49: 1})
+
+    # Tag bits 34 and 32 against the compare, in two rounds that each fill
+    # the queue behind a held sink and then leave back to back under a sink
+    # ready 30% of cycles. Output bits 34 and 32 carry the tag in beat 0 and
+    # the compare and trigger in beat 1, so they toggle within every decision
+    # and between the first two decisions and between the last two. Each
+    # entry holds the tag bits at 1 in one round and at 0 in the other.
+    case.configure(mixed)
+    tag_bits = 1 << 34 | 1 << 32
+    entries = {}
+    for tags in ((1, 1, 0, 0), (0, 0, 1, 1)):
+        case.sync()
+        case.sink(SINK_RANDOM, 30, hold=hold)
+        start = case.cycles
+        for index, tagged in enumerate(tags):
+            compare = 1 - tagged
+            case.tag = case.tag & ~tag_bits | (tag_bits if tagged else 0)
+            entries.setdefault(case.queue_entry(), set()).add(tagged)
+            case.event(event_with_compare(rng, mixed_config, compare, sizes=(1, 4)),
+                       full_rate=True, kind=KIND_LATE if index else 0)
+            case.claim("tag bits %d, compare %d, queue %d" % (tagged, compare, index), compare, 0,
+                       compare, 0, 0, late=index > 0, beat0={34: tagged, 32: tagged})
+        assert case.cycles - start < hold - LATENCY
+    assert all(entries[entry] == {0, 1} for entry in range(QUEUE_DEPTH))
+    return case
+
+
 def bad_expected(smoke_expected):
     """Copy of the smoke case's expected decisions with one score bit flipped."""
     path = os.path.join(CASES_DIR, "bad_expected_smoke.hex")
@@ -1448,16 +1688,22 @@
     os.makedirs(CASES_DIR, exist_ok=True)
     cases = [case_smoke(), case_workload(), case_random(1), case_random(2),
              case_random(3), case_mixed(1), case_mixed(2), case_config(), case_output(),
-             case_reset(), case_review(), case_prescale()]
+             case_reset(), case_review(), case_prescale(), case_compare()]
     for case in cases:
         decisions, expected = case.write()
         flags = sum(1 for d in expected if d.overflow or d.dropped or d.config_error)
         triggers = sum(d.trigger for d in expected)
         sampled = sum(d.sampled for d in expected)
+        compares = sum(d.compare for d in expected)
         print("%-10s %4d beats %3d decisions (%d lost), %d flagged, %d triggered, %d sampled, "
-              "about %d cycles" % (case.name, sum(1 for i in case.items if i[0] == "beat"),
-                                   len(expected), sum(d.lost for d in decisions),
-                                   flags, triggers, sampled, case.cycles + LATENCY))
+              "%d compare 1, about %d cycles" % (case.name, sum(1 for i in case.items if i[0] == "beat"),
+                                                 len(expected), sum(d.lost for d in decisions),
+                                                 flags, triggers, sampled, compares,
+                                                 case.cycles + LATENCY))
+        if case.claims:
+            print("  %-44s 32 33 34 48 50 51" % ("bits claimed in " + case.name))
+            for line in case.check_claims(decisions):
+                print(line)
         if case.name == "smoke":
             bad_expected(expected)
     return 0
--- a/design.json	2026-12-26 01:12:13.089769266 +0000
+++ b/design.json	2026-12-26 01:12:13.099669157 +0000
@@ -62,7 +62,7 @@
       "+test=output",
       "+test=reset",
       "+test=review",
-      "+test=smoke",
+      "+test=smoke +then=compare",
       "+test=prescale"
     ]
   },
