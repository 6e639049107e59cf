# ==============================================================================
# sim.mk
# Simulator runs of the testbench beside sign-off
# ==============================================================================

SIM            ?= poppy sim
SIM_LIST       := tests/xcheck/bench.f
SIM_TOP        := ibiza_gnn_tb
SIM_PERIOD     := +period_ns=0.666
SIM_OUT        := build/tb/sim
SIM_START_SEEDS ?= 7 4 14 67 176

# Unit testbenches
include tools/unit.mk

# bench_passes LOG: the run passed only if its last line is BENCH PASS
bench_passes = test "$$(tail -n 1 $(1))" = "BENCH PASS"

.PHONY: sim-checks sim-xcheck sim-random-start sim-random-start-bad sim-bad-expected sim-spacing-bad sim-queue-order
sim-checks: sim-xcheck sim-random-start sim-random-start-bad sim-bad-expected sim-spacing-bad sim-queue-order sim-macro-clock sim-macro-clock-bad \
    sim-bench-bad sim-port-trace sim-port-trace-bad sim-reset-owed sim-reset-owed-bad \
    unit unit-bad-expected

# ------------------------------------------------------------------------------
# Four-state start, minimum reset, short configured run
# ------------------------------------------------------------------------------

sim-xcheck:
	@mkdir -p $(SIM_OUT)
	@$(SIM) -f $(SIM_LIST) --top $(SIM_TOP) +test=smoke $(SIM_PERIOD) > $(SIM_OUT)/xcheck.log 2>&1; \
	  $(call bench_passes,$(SIM_OUT)/xcheck.log) \
	  && echo "sim-xcheck: pass" \
	  || { tail -n 20 $(SIM_OUT)/xcheck.log; echo "sim-xcheck: FAIL"; exit 1; }

# ------------------------------------------------------------------------------
# Random two-state start of the design
# ------------------------------------------------------------------------------

# Seeds 4, 14, 67 and 176 start with a beat 0 presented and taken as the
# port reset acts, which the age counter in stream_out must not take for an
# owed beat. With the counter forced full, seed 4 must fail.
SIM_START_OUT := $(SIM_OUT)/random_start

sim-random-start:
	@mkdir -p $(SIM_START_OUT)
	@status=0; for seed in $(SIM_START_SEEDS); do \
	    $(SIM) -f $(SIM_LIST) --top $(SIM_TOP) +test=smoke $(SIM_PERIOD) \
	        --two-state=random:$$seed --two-state-module ibiza_gnn > $(SIM_START_OUT)/seed_$$seed.log 2>&1; \
	    $(call bench_passes,$(SIM_START_OUT)/seed_$$seed.log) \
	      || { tail -n 5 $(SIM_START_OUT)/seed_$$seed.log; echo "  seed $$seed failed"; status=1; }; \
	  done; \
	  test $$status -eq 0 && echo "sim-random-start: pass (seeds $(SIM_START_SEEDS))" || { echo "sim-random-start: FAIL"; exit 1; }

sim-random-start-bad:
	@mkdir -p $(SIM_START_OUT)/aged
	@sed 's/^\( *wire *aged *= \)&age;/\11'"'"'b1;/' rtl/stream_out.v > $(SIM_START_OUT)/aged/stream_out.v
	@grep -q "aged *= 1'b1;" $(SIM_START_OUT)/aged/stream_out.v || { echo "sim-random-start-bad: FAIL, counter not forced"; exit 1; }
	@sed -e '/^\/\//d' -e 's|^rtl/stream_out.v$$|$(SIM_START_OUT)/aged/stream_out.v|' rtl/files.f > $(SIM_START_OUT)/aged/files.f
	@sed -e '/^\/\//d' -e 's|^-f rtl/files.f$$|-f $(SIM_START_OUT)/aged/files.f|' $(SIM_LIST) > $(SIM_START_OUT)/aged/bench.f
	@grep -q "^$(SIM_START_OUT)/aged/stream_out.v$$" $(SIM_START_OUT)/aged/files.f || { echo "sim-random-start-bad: FAIL, list"; exit 1; }
	@$(SIM) -f $(SIM_START_OUT)/aged/bench.f --top $(SIM_TOP) +test=smoke $(SIM_PERIOD) \
	    --two-state=random:4 --two-state-module ibiza_gnn > $(SIM_START_OUT)/aged/seed_4.log 2>&1; \
	  if grep -q "^BENCH FAIL: cycle 3: port active in reset or map clear" $(SIM_START_OUT)/aged/seed_4.log \
	      && ! $(call bench_passes,$(SIM_START_OUT)/aged/seed_4.log); then \
	    echo "sim-random-start-bad: pass (seed 4 failed at cycle 3 with the age counter forced full)"; \
	  else \
	    tail -n 5 $(SIM_START_OUT)/aged/seed_4.log; echo "sim-random-start-bad: FAIL"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Wrong expected decisions must fail the bench
# ------------------------------------------------------------------------------

sim-bad-expected:
	@mkdir -p $(SIM_OUT)
	@$(SIM) -f $(SIM_LIST) --top $(SIM_TOP) +test=smoke $(SIM_PERIOD) \
	    +expected=tests/cases/bad_expected_smoke.hex > $(SIM_OUT)/bad_expected.log 2>&1; \
	  if grep -q "^BENCH FAIL: .*decision 2 beat 1" $(SIM_OUT)/bad_expected.log \
	      && ! $(call bench_passes,$(SIM_OUT)/bad_expected.log); then \
	    echo "sim-bad-expected: pass (the bench failed on the wrong decision)"; \
	  else \
	    tail -n 20 $(SIM_OUT)/bad_expected.log; echo "sim-bad-expected: FAIL"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Header spacing check against a block that accepts every beat
# ------------------------------------------------------------------------------

sim-spacing-bad:
	@mkdir -p $(SIM_OUT)
	@$(SIM) tests/cases/ready_stub.v tb/ibiza_gnn_tb.sv --top $(SIM_TOP) +test=output $(SIM_PERIOD) \
	    > $(SIM_OUT)/spacing_bad.log 2>&1; \
	  if grep -q "^BENCH FAIL: .*headers accepted in two consecutive cycles" $(SIM_OUT)/spacing_bad.log \
	      && ! $(call bench_passes,$(SIM_OUT)/spacing_bad.log); then \
	    echo "sim-spacing-bad: pass (the bench failed on back-to-back headers)"; \
	  else \
	    tail -n 20 $(SIM_OUT)/spacing_bad.log; echo "sim-spacing-bad: FAIL"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Tail before result in every result queue entry
# ------------------------------------------------------------------------------

# The order check reads the result queue inside the design, which sign-off's
# bench runs may not, so it is built here for every run of design.json.
SIM_ORDER_OUT := $(SIM_OUT)/queue_order

sim-queue-order:
	@mkdir -p $(SIM_ORDER_OUT)
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | \
	  { status=0; while read -r args; do \
	      log=$(SIM_ORDER_OUT)/$$(echo "$$args" | tr -d '+' | tr ' =' ',_').log; \
	      $(SIM) -f $(SIM_LIST) --top $(SIM_TOP) +define+CHECK_QUEUE_ORDER $$args $(SIM_PERIOD) > $$log 2>&1; \
	      if $(call bench_passes,$$log) && grep -q "^queue order:" $$log; then \
	        echo "  $$args: $$(grep '^queue order:' $$log)"; \
	      else \
	        tail -n 10 $$log; status=1; \
	      fi; \
	    done; \
	    test $$status -eq 0 && echo "sim-queue-order: pass" || { echo "sim-queue-order: FAIL"; exit 1; }; }

# ------------------------------------------------------------------------------
# Macro clock edges against the chip enable
# ------------------------------------------------------------------------------

# The check is bound into the three SRAM wrappers, which sign-off's bench runs
# may not reach, so it is built here for every run of design.json.
SIM_MACRO_OUT   := $(SIM_OUT)/macro_clock
SIM_MACRO_CHECK := tests/xcheck/macro_clock_check.sv

.PHONY: sim-macro-clock sim-macro-clock-bad
sim-macro-clock:
	@mkdir -p $(SIM_MACRO_OUT)
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | \
	  { status=0; while read -r args; do \
	      log=$(SIM_MACRO_OUT)/$$(echo "$$args" | tr -d '+' | tr ' =' ',_').log; \
	      $(SIM) -f $(SIM_LIST) $(SIM_MACRO_CHECK) --top $(SIM_TOP) $$args $(SIM_PERIOD) +macro_clock_report > $$log 2>&1; \
	      reports=$$(grep -c "^macro clock: .* judged" $$log); \
	      if grep -q "^BENCH PASS$$" $$log && ! grep -q "ERROR" $$log && [ "$$reports" -eq 16 ]; then \
	        echo "  $$args: 16 macros, $$(grep '^macro clock: ' $$log | awk '{ edges += $$(NF-1) } END { print edges }') macro clock edges, each cycle judged"; \
	      else \
	        grep -m 5 "ERROR\|BENCH" $$log; echo "  $$args: $$reports macro reports"; status=1; \
	      fi; \
	    done; \
	    test $$status -eq 0 && echo "sim-macro-clock: pass" || { echo "sim-macro-clock: FAIL"; exit 1; }; }

# A clock gate model that never closes must fail the check.
sim-macro-clock-bad:
	@mkdir -p $(SIM_MACRO_OUT)
	@sed 's|^rtl/models/ICGx8DC_ASAP7_75t_L.v$$|tests/cases/ICGx8DC_open.v|' $(SIM_LIST) > $(SIM_MACRO_OUT)/open_gate.f
	@grep -q "^tests/cases/ICGx8DC_open.v$$" $(SIM_MACRO_OUT)/open_gate.f || { echo "sim-macro-clock-bad: FAIL, model not replaced"; exit 1; }
	@$(SIM) -f $(SIM_MACRO_OUT)/open_gate.f $(SIM_MACRO_CHECK) --top $(SIM_TOP) +test=smoke $(SIM_PERIOD) \
	    > $(SIM_MACRO_OUT)/open_gate.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "ERROR: .*macro clock: " $(SIM_MACRO_OUT)/open_gate.log; then \
	    echo "sim-macro-clock-bad: pass (the check failed on a gate that never closes)"; \
	  else \
	    tail -n 10 $(SIM_MACRO_OUT)/open_gate.log; echo "sim-macro-clock-bad: FAIL"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Bad cases of the bench: a late mark and a missing second case
# ------------------------------------------------------------------------------

# A copy of the compare case's expected decisions with the late mark (bit 133,
# KIND_LATE) set on its first decision, which is presented at its release
# cycle, must fail the bench on that mark alone, and a second case that does
# not exist must fail it before the run. The unchanged copy must pass, so that
# the failure comes from the flipped bit.
SIM_BENCH_BAD  := $(SIM_OUT)/bench_bad
SIM_LATE_LINE  := 2
SIM_LATE_BIT   := 133

# sim_flip FILE,LINE,BIT: bit BIT of the decision on line LINE inverted, bit
# 64 + N being bit N of beat 1 and bit 128 + N bit N of the kind. It fails on
# a comment line and where the bit is set already.
sim_flip = python3 -c 'import sys; path, line, bit = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]); \
	lines = open(path).read().splitlines(); text = lines[line - 1]; \
	sys.exit("%s line %d is no decision" % (path, line)) if text.startswith("//") else None; \
	sys.exit("%s line %d has bit %d set already" % (path, line, bit)) if int(text, 16) >> bit & 1 else None; \
	lines[line - 1] = "%036x" % (int(text, 16) ^ 1 << bit); \
	open(path, "w").write("\n".join(lines) + "\n")' $(1) $(2) $(3)

.PHONY: sim-bench-bad
sim-bench-bad:
	@rm -rf $(SIM_BENCH_BAD) && mkdir -p $(SIM_BENCH_BAD)
	@cp tests/cases/compare.exp.hex $(SIM_BENCH_BAD)/compare.exp.hex
	@cp tests/cases/compare.exp.hex $(SIM_BENCH_BAD)/compare_late.exp.hex
	@$(call sim_flip,$(SIM_BENCH_BAD)/compare_late.exp.hex,$(SIM_LATE_LINE),$(SIM_LATE_BIT)) \
	  || { echo "sim-bench-bad: FAIL, late mark not set"; exit 1; }
	@$(SIM) -f $(SIM_LIST) --top $(SIM_TOP) +test=compare +expected=$(SIM_BENCH_BAD)/compare.exp.hex $(SIM_PERIOD) \
	    > $(SIM_BENCH_BAD)/copy.log 2>&1; \
	  $(call bench_passes,$(SIM_BENCH_BAD)/copy.log) \
	  || { tail -n 5 $(SIM_BENCH_BAD)/copy.log; echo "sim-bench-bad: FAIL, the unchanged copy did not pass"; exit 1; }
	@! $(SIM) -f $(SIM_LIST) --top $(SIM_TOP) +test=compare +expected=$(SIM_BENCH_BAD)/compare_late.exp.hex $(SIM_PERIOD) \
	    > $(SIM_BENCH_BAD)/late.log 2>&1 || { echo "sim-bench-bad: FAIL, the late mark passed"; exit 1; }
	@if grep -q "^BENCH FAIL: .*decision 0 presented at its release cycle .*expects it late" $(SIM_BENCH_BAD)/late.log \
	      && [ $$(grep -c "^BENCH FAIL: cycle " $(SIM_BENCH_BAD)/late.log) -eq 1 ] \
	      && ! $(call bench_passes,$(SIM_BENCH_BAD)/late.log); then \
	    echo "  late mark: $$(grep -m 1 '^BENCH FAIL: cycle ' $(SIM_BENCH_BAD)/late.log)"; \
	  else \
	    grep -m 5 "BENCH" $(SIM_BENCH_BAD)/late.log; echo "sim-bench-bad: FAIL, not failed on the late mark alone"; exit 1; \
	  fi
	@! $(SIM) -f $(SIM_LIST) --top $(SIM_TOP) +test=smoke +then=missing $(SIM_PERIOD) \
	    > $(SIM_BENCH_BAD)/missing.log 2>&1 || { echo "sim-bench-bad: FAIL, a missing second case passed"; exit 1; }
	@if grep -q "^BENCH FAIL: no readable case .*missing.in.hex" $(SIM_BENCH_BAD)/missing.log \
	      && ! $(call bench_passes,$(SIM_BENCH_BAD)/missing.log); then \
	    echo "  missing case: $$(grep -m 1 '^BENCH FAIL: no readable case' $(SIM_BENCH_BAD)/missing.log)"; \
	  else \
	    tail -n 5 $(SIM_BENCH_BAD)/missing.log; echo "sim-bench-bad: FAIL, not failed on the missing case"; exit 1; \
	  fi
	@echo "sim-bench-bad: pass (the bench failed on the late mark and on the missing case)"

# ------------------------------------------------------------------------------
# Output transfers at the start of a reset
# ------------------------------------------------------------------------------

# The reset_owed case releases a decision 1, 2 and 3 cycles after rst_n falls
# with m_axis_tready high throughout, and stalls an owed beat 1 past the map
# clear. The check prints each transfer by its cycle from the fall, and the
# run must show beat 0 and beat 1 at +1 and +2, at +2 and +3, no transfer for
# the release at +3, and a beat 1 after the map clear.
SIM_OWED_OUT    := $(SIM_OUT)/reset_owed
SIM_OWED_CHECK  := tests/xcheck/reset_owed_check.sv
RELEASE_4_1     := 2abf47d
OWED_4_1_FILES  := rtl/reset_sync.v rtl/stream_in.v rtl/stream_out.v rtl/ibiza_gnn.v

# owed_report LOG: the transfers and releases of the run on one line
OWED_EXPECTED := releases at +1 beat 0 transferred at +1 beat 1 transferred at +2 releases at +2 beat 0 transferred at +2 \
                 beat 1 transferred at +3 releases at +3 releases at
owed_report = sed -n 's/^reset owed: reset at [0-9]*, \(beat [01] transferred at [-+0-9]*\).*/\1/p; \
	s/^reset owed: reset at [0-9]* for [0-9]* cycles, last input beat \(releases at [-+0-9]*\)/\1/p' $(1) | tr '\n' ' '

.PHONY: sim-reset-owed sim-reset-owed-bad
sim-reset-owed:
	@mkdir -p $(SIM_OWED_OUT)
	@$(SIM) -f $(SIM_LIST) $(SIM_OWED_CHECK) --top $(SIM_TOP) +test=reset_owed $(SIM_PERIOD) \
	    > $(SIM_OWED_OUT)/run.log 2>&1; \
	  $(call owed_report,$(SIM_OWED_OUT)/run.log) > $(SIM_OWED_OUT)/report.txt; \
	  late=$$(sed -n 's/^reset owed: .*beat 1 transferred at +\([0-9]*\), map clear ends at +\([0-9]*\)$$/\1 \2/p' \
	      $(SIM_OWED_OUT)/run.log | awk '$$1 > $$2' | wc -l); \
	  if $(call bench_passes,$(SIM_OWED_OUT)/run.log) \
	      && grep -qF "$(OWED_EXPECTED) " $(SIM_OWED_OUT)/report.txt \
	      && [ "$$(grep -c 'm_axis_tready low at times' $(SIM_OWED_OUT)/run.log)" -eq 1 ] && [ "$$late" -eq 1 ]; then \
	    echo "sim-reset-owed: pass (releases at +1 and +2 completed, +3 lost, beat 1 stalled past the map clear completed)"; \
	  else \
	    cat $(SIM_OWED_OUT)/report.txt; echo; grep -m 5 "BENCH" $(SIM_OWED_OUT)/run.log; \
	    echo "sim-reset-owed: FAIL"; exit 1; \
	  fi

# Release 4.1's reset path, which clears the ports one edge after the
# internal reset asserts and drops an owed beat 1, must fail the case on both,
# and its transfers must not match the report above.
sim-reset-owed-bad:
	@rm -rf $(SIM_OWED_OUT)/release_4_1 && mkdir -p $(SIM_OWED_OUT)/release_4_1
	@for file in $(OWED_4_1_FILES); do \
	    git show $(RELEASE_4_1):$$file > $(SIM_OWED_OUT)/release_4_1/$$(basename $$file) \
	      || { echo "sim-reset-owed-bad: FAIL, $$file of $(RELEASE_4_1) missing"; exit 1; }; \
	  done
	@sed -e '/^\/\//d' $(foreach file,$(OWED_4_1_FILES),-e 's|^$(file)$$|$(SIM_OWED_OUT)/release_4_1/$(notdir $(file))|') \
	    rtl/files.f > $(SIM_OWED_OUT)/release_4_1/files.f
	@test "$$(grep -c '^$(SIM_OWED_OUT)/release_4_1/' $(SIM_OWED_OUT)/release_4_1/files.f)" -eq 4 \
	  || { echo "sim-reset-owed-bad: FAIL, release 4.1 files not all in the list"; exit 1; }
	@sed -e '/^\/\//d' -e 's|^-f rtl/files.f$$|-f $(SIM_OWED_OUT)/release_4_1/files.f|' $(SIM_LIST) \
	    > $(SIM_OWED_OUT)/release_4_1/bench.f
	@$(SIM) -f $(SIM_OWED_OUT)/release_4_1/bench.f $(SIM_OWED_CHECK) --top $(SIM_TOP) +test=reset_owed $(SIM_PERIOD) \
	    > $(SIM_OWED_OUT)/release_4_1/run.log 2>&1; \
	  log=$(SIM_OWED_OUT)/release_4_1/run.log; \
	  $(call owed_report,$$log) > $(SIM_OWED_OUT)/release_4_1/report.txt; \
	  if ! $(call bench_passes,$$log) && grep -q "^BENCH FAIL: .*port active in reset or map clear: .*m_axis_tvalid 1" $$log \
	      && grep -q "^BENCH FAIL: .*lost its beat 1 at the reset after its beat 0 transferred" $$log \
	      && grep -q "releases at +3 beat 0 transferred at +3" $(SIM_OWED_OUT)/release_4_1/report.txt \
	      && ! grep -qF "$(OWED_EXPECTED) " $(SIM_OWED_OUT)/release_4_1/report.txt; then \
	    echo "sim-reset-owed-bad: pass (release 4.1 failed on a live port and on a lost beat 1, and its transfers differ)"; \
	  else \
	    grep -m 5 "BENCH" $$log; cat $(SIM_OWED_OUT)/release_4_1/report.txt; echo; echo "sim-reset-owed-bad: FAIL"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Port traces against release 3.1
# ------------------------------------------------------------------------------

# The ports must match release 3.1 on every cycle of every run of
# design.json, the +then runs included, but where the reset path of release
# 4.2 differs on purpose: at the first cycle of the internal reset, while a
# beat 1 owed at a reset stays presented, and before the first reset has
# acted where release 3.1 is unknown (checks/trace_compare.py,
# --reset-window). Release 3.1's RTL is the rtl/ of its release commit with
# that commit's eco/rtl.patch applied, extracted into a tree of its own. Both
# trees run the working tree's bench and cases. Release 3.1 fails that bench
# at those cycles, so its runs must end and fail on nothing else.
TRACE_3_1_FAILS := port active in reset or map clear|lost its beat 1 at the reset after its beat 0 transferred|[0-9]+ errors in test
TRACE_OUT     := build/trace
TRACE_CHECK   := tests/xcheck/port_trace.sv
TRACE_COMPARE := python3 checks/trace_compare.py
RELEASE_3_1   := b13a979
RELEASE_3_1_PATCH := eco/rtl.patch
RELEASE_3_0   := 6605c74
TRACE_3_1     := $(TRACE_OUT)/release_3_1

# trace_runs: the bench runs of design.json, one a line
trace_runs = python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))"

# trace_tree COMMIT,DIR: the commit's RTL and bench file list, extracted into DIR
trace_tree = git cat-file -e "$(1)^{commit}" 2>/dev/null \
	  || { echo "$@: FAIL, commit $(1) is missing from the repository"; exit 1; }; \
	rm -rf $(2) && mkdir -p $(2) && git archive $(1) rtl tests/xcheck | tar -x -C $(2)

# trace_patch COMMIT,PATCH,DIR: the commit's PATCH applied to DIR with patch -p1.
# A hunk that does not apply, or a patch applied already, fails.
trace_patch = git cat-file -e "$(1):$(2)" 2>/dev/null \
	  || { echo "$@: FAIL, commit $(1) holds no $(2)"; exit 1; }; \
	git show "$(1):$(2)" > $(3)/$(notdir $(2)) \
	  && patch -p1 --batch --forward --no-backup-if-mismatch -d $(3) < $(3)/$(notdir $(2)) > $(3)/patch.log 2>&1 \
	  && ! find $(3) -name '*.rej' | grep -q . \
	  || { cat $(3)/patch.log; echo "$@: FAIL, $(2) of $(1) does not apply"; exit 1; }

# trace_list TREE,DIR: the tree's own bench.f with its design paths moved into
# TREE, written to DIR/bench.f. Any design path left outside TREE would quietly
# take the working tree's file, so the list is refused then.
trace_list = mkdir -p $(2) \
	&& sed -e '/^\/\//d' -e 's|^rtl/|$(1)/rtl/|' $(1)/rtl/files.f > $(2)/files.f \
	&& sed -e '/^\/\//d' -e 's|^-I rtl$$|-I $(1)/rtl|' -e 's|^-f rtl/files.f$$|-f $(2)/files.f|' \
	       -e 's|^rtl/|$(1)/rtl/|' $(1)/tests/xcheck/bench.f > $(2)/bench.f \
	&& awk -v tree="$(1)/" -v own="$(2)/files.f" '{ path = $$NF } path == own { next } path !~ /^tb\// && index(path, tree) != 1 \
	       { print FILENAME ": " $$0 " lies outside the tree"; bad = 1 } \
	       $$1 !~ /^-/ && system("test -f " path) != 0 { print FILENAME ": " path " is missing"; bad = 1 } \
	       END { exit bad }' $(2)/bench.f $(2)/files.f

# trace_run LIST,ARGS,NAME: one bench run of the list with the trace bound in
trace_run = $(SIM) -f $(1) $(TRACE_CHECK) --top $(SIM_TOP) $(2) $(SIM_PERIOD) \
	+port_trace=$(3).trace > $(3).log 2>&1

.PHONY: sim-port-trace sim-port-trace-bad
sim-port-trace:
	@$(call trace_tree,$(RELEASE_3_1),$(TRACE_3_1))
	@$(call trace_patch,$(RELEASE_3_1),$(RELEASE_3_1_PATCH),$(TRACE_3_1))
	@$(call trace_list,$(TRACE_3_1),$(TRACE_3_1)/list)
	@$(call trace_list,.,$(TRACE_OUT)/current/list)
	@rm -rf $(TRACE_OUT)/runs && mkdir -p $(TRACE_OUT)/runs
	@$(trace_runs) | \
	  { status=0; runs=0; while read -r args; do \
	      runs=$$((runs + 1)); \
	      name=$(TRACE_OUT)/runs/$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
	      $(call trace_run,$(TRACE_OUT)/current/list/bench.f,$$args,$$name.current); \
	      if [ $$? -ne 0 ] || ! grep -q "^BENCH PASS$$" $$name.current.log; then \
	        grep -m 3 "BENCH\|rror" $$name.current.log; \
	        echo "  $$args: the working tree did not pass the bench"; status=1; \
	      fi; \
	      $(call trace_run,$(TRACE_OUT)/release_3_1/list/bench.f,$$args,$$name.release_3_1); \
	      if ! grep -qE "^BENCH (PASS$$|FAIL: [0-9]+ errors in test)" $$name.release_3_1.log \
	          || grep "^BENCH FAIL" $$name.release_3_1.log | grep -qvE "$(TRACE_3_1_FAILS)"; then \
	        grep -m 3 "BENCH\|rror" $$name.release_3_1.log; \
	        echo "  $$args: release 3.1 failed the bench on more than its reset path"; status=1; \
	      fi; \
	      $(TRACE_COMPARE) --reset-window --run "  $$args" --labels 3.1 4.2 $$name.release_3_1.trace $$name.current.trace \
	        || status=1; \
	    done; \
	    test $$runs -gt 0 || { echo "  design.json lists no bench runs"; status=1; }; \
	    test $$status -eq 0 && echo "sim-port-trace: pass ($$runs runs against release 3.1)" || { echo "sim-port-trace: FAIL"; exit 1; }; }

# One flipped bit of m_axis_tvalid on one cycle must fail the comparison, and
# release 3.0, which leaves the compare bit at 0, must differ from the working
# tree on the smoke run, whose decisions 1 and 3 compare 1, in bit 34 of
# m_axis_tdata alone. The reset window must leave out s_axis_tready at the
# first cycle of the internal reset (edge 4 of the smoke run) and no later.
TRACE_BAD_OUT  := $(TRACE_OUT)/bad
TRACE_BAD_EDGE := 1000
TRACE_BAD_RUN  := smoke

sim-port-trace-bad:
	@rm -rf $(TRACE_BAD_OUT)
	@$(call trace_list,.,$(TRACE_BAD_OUT)/current)
	@$(call trace_run,$(TRACE_BAD_OUT)/current/bench.f,+test=$(TRACE_BAD_RUN),$(TRACE_BAD_OUT)/$(TRACE_BAD_RUN)) \
	  && grep -q "^BENCH PASS$$" $(TRACE_BAD_OUT)/$(TRACE_BAD_RUN).log \
	  || { tail -n 5 $(TRACE_BAD_OUT)/$(TRACE_BAD_RUN).log; echo "sim-port-trace-bad: FAIL, $(TRACE_BAD_RUN) run"; exit 1; }
	@awk -v edge=$(TRACE_BAD_EDGE) '$$1 == edge && !/^#/ { if ($$12 !~ /^[01]$$/) exit 1; $$12 = 1 - $$12; done = 1 } \
	    { print } END { exit !done }' $(TRACE_BAD_OUT)/$(TRACE_BAD_RUN).trace > $(TRACE_BAD_OUT)/flipped.trace \
	  || { echo "sim-port-trace-bad: FAIL, m_axis_tvalid of cycle $(TRACE_BAD_EDGE) not flipped"; exit 1; }
	@$(TRACE_COMPARE) --run $(TRACE_BAD_RUN) --labels traced flipped $(TRACE_BAD_OUT)/$(TRACE_BAD_RUN).trace \
	    $(TRACE_BAD_OUT)/flipped.trace > $(TRACE_BAD_OUT)/flipped.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^$(TRACE_BAD_RUN): cycle $(TRACE_BAD_EDGE): m_axis_tvalid " $(TRACE_BAD_OUT)/flipped.log \
	      && grep -q "^$(TRACE_BAD_RUN): differing cycles: 1$$" $(TRACE_BAD_OUT)/flipped.log; then \
	    echo "  flipped bit: $$(grep -m 1 ': cycle ' $(TRACE_BAD_OUT)/flipped.log)"; \
	  else \
	    cat $(TRACE_BAD_OUT)/flipped.log; echo "sim-port-trace-bad: FAIL, flipped bit not found"; exit 1; \
	  fi
	@for edge in 4 5; do \
	    awk -v edge=$$edge '$$1 == edge && !/^#/ { if ($$8 !~ /^[01]$$/) exit 1; $$8 = 1 - $$8; done = 1 } \
	        { print } END { exit !done }' $(TRACE_BAD_OUT)/$(TRACE_BAD_RUN).trace > $(TRACE_BAD_OUT)/window_$$edge.trace \
	      || { echo "sim-port-trace-bad: FAIL, s_axis_tready of cycle $$edge not flipped"; exit 1; }; \
	    $(TRACE_COMPARE) --reset-window --run $(TRACE_BAD_RUN) --labels flipped traced $(TRACE_BAD_OUT)/window_$$edge.trace \
	        $(TRACE_BAD_OUT)/$(TRACE_BAD_RUN).trace > $(TRACE_BAD_OUT)/window_$$edge.log; echo "$$edge $$?"; \
	  done > $(TRACE_BAD_OUT)/window.status; \
	  if [ "$$(tr '\n' ' ' < $(TRACE_BAD_OUT)/window.status)" = "4 0 5 1 " ] \
	      && grep -q "^$(TRACE_BAD_RUN): cycle 5: s_axis_tready " $(TRACE_BAD_OUT)/window_5.log; then \
	    echo "  reset window: s_axis_tready flipped at cycle 4 left out, at cycle 5 found"; \
	  else \
	    cat $(TRACE_BAD_OUT)/window.status $(TRACE_BAD_OUT)/window_*.log; echo "sim-port-trace-bad: FAIL, reset window"; exit 1; \
	  fi
	@$(call trace_tree,$(RELEASE_3_0),$(TRACE_BAD_OUT)/release_3_0)
	@$(call trace_list,$(TRACE_BAD_OUT)/release_3_0,$(TRACE_BAD_OUT)/release_3_0/list)
	@ones=$$(python3 -c 'import sys; print(sum(1 for line in open(sys.argv[1]) \
	    if not line.startswith("//") and int(line, 16) >> 98 & 1))' tests/cases/$(TRACE_BAD_RUN).exp.hex); \
	  test "$$ones" -gt 0 2>/dev/null \
	    || { echo "sim-port-trace-bad: FAIL, no decision of $(TRACE_BAD_RUN) compares 1"; exit 1; }; \
	  $(call trace_run,$(TRACE_BAD_OUT)/release_3_0/list/bench.f,+test=$(TRACE_BAD_RUN),$(TRACE_BAD_OUT)/$(TRACE_BAD_RUN).3_0); \
	  $(TRACE_COMPARE) --reset-window --run $(TRACE_BAD_RUN) --labels 3.0 4.2 --shown 1000000 $(TRACE_BAD_OUT)/$(TRACE_BAD_RUN).3_0.trace \
	    $(TRACE_BAD_OUT)/$(TRACE_BAD_RUN).trace > $(TRACE_BAD_OUT)/release_3_0.log; status=$$?; \
	  others=0; lines=0; \
	  while read -r _ _ _ port _ first _ second; do \
	    lines=$$((lines + 1)); \
	    [ "$$port" = m_axis_tdata ] && (( (0x$$first ^ 0x$$second) == 1 << 34 )) || others=$$((others + 1)); \
	  done < <(grep "^$(TRACE_BAD_RUN): cycle " $(TRACE_BAD_OUT)/release_3_0.log); \
	  cycles=$$(sed -n 's/^$(TRACE_BAD_RUN): differing cycles: \([0-9]*\)$$/\1/p' $(TRACE_BAD_OUT)/release_3_0.log); \
	  if [ $$status -eq 1 ] && [ $$lines -gt 0 ] && [ $$others -eq 0 ] && [ "$$cycles" = "$$lines" ] \
	      && ! grep -q "unequal lengths\|FAIL," $(TRACE_BAD_OUT)/release_3_0.log; then \
	    echo "  release 3.0: $$(grep -m 1 ': cycle ' $(TRACE_BAD_OUT)/release_3_0.log), $$cycles cycles differ, each in bit 34 of m_axis_tdata alone ($$ones decisions compare 1)"; \
	  else \
	    head -n 20 $(TRACE_BAD_OUT)/release_3_0.log; \
	    echo "  $$lines differing ports, $$others not bit 34 of m_axis_tdata alone"; \
	    echo "sim-port-trace-bad: FAIL, release 3.0 not told apart on bit 34 alone"; exit 1; \
	  fi
	@echo "sim-port-trace-bad: pass (the comparison failed on a flipped bit, past the reset window and on release 3.0's bit 34)"
