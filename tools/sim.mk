# ==============================================================================
# sim.mk
# Simulator runs of the testbench beside sign-off
# ==============================================================================

SIM            ?= poppy sim
SIM_LIST       := tests/xcheck/bench.f
SIM_TOP        := ibiza_gnn_tb
SIM_PERIOD     := +period_ns=0.666
SIM_OUT        := build/tb/sim
SIM_START_SEED ?= 7

# Unit testbenches
include tools/unit.mk

# bench_passes LOG: the run passed only if its last line is BENCH PASS
bench_passes = test "$$(tail -n 1 $(1))" = "BENCH PASS"

.PHONY: sim-checks sim-xcheck sim-random-start sim-bad-expected sim-spacing-bad sim-queue-order
sim-checks: sim-xcheck sim-random-start sim-bad-expected sim-spacing-bad sim-queue-order sim-macro-clock sim-macro-clock-bad \
    sim-port-trace sim-port-trace-bad \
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

sim-random-start:
	@mkdir -p $(SIM_OUT)
	@$(SIM) -f $(SIM_LIST) --top $(SIM_TOP) +test=smoke $(SIM_PERIOD) \
	    --two-state=random:$(SIM_START_SEED) --two-state-module ibiza_gnn \
	    > $(SIM_OUT)/random_start.log 2>&1; \
	  $(call bench_passes,$(SIM_OUT)/random_start.log) \
	  && echo "sim-random-start: pass" \
	  || { tail -n 20 $(SIM_OUT)/random_start.log; echo "sim-random-start: FAIL"; exit 1; }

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
# Port traces against release 1.3
# ------------------------------------------------------------------------------

# Release 3.0 changes no RTL and release 2.0 changed only the SRAM macro
# clocks, so the ports must match release 2.0 on every cycle of every run of
# design.json. Both trees run the working tree's testbench, which must still
# equal release 2.0's.
TRACE_OUT     := build/trace
TRACE_CHECK   := tests/xcheck/port_trace.sv
TRACE_COMPARE := python3 checks/trace_compare.py
RELEASE_2_0   := 288d282
RELEASE_1_3   := f92cb2a
RELEASE_1_2   := 7fa0137

# trace_tree COMMIT,DIR: the commit's RTL and bench file list, extracted into DIR
trace_tree = git cat-file -e "$(1)^{commit}" 2>/dev/null \
	  || { echo "$@: FAIL, commit $(1) is missing from the repository"; exit 1; }; \
	rm -rf $(2) && mkdir -p $(2) && git archive $(1) rtl tests/xcheck | tar -x -C $(2)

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
	@$(call trace_tree,$(RELEASE_2_0),$(TRACE_OUT)/release_2_0)
	@git diff --quiet $(RELEASE_2_0) -- tb/ibiza_gnn_tb.sv \
	  || { echo "sim-port-trace: FAIL, tb/ibiza_gnn_tb.sv differs from release 2.0's"; exit 1; }
	@$(call trace_list,$(TRACE_OUT)/release_2_0,$(TRACE_OUT)/release_2_0/list)
	@$(call trace_list,.,$(TRACE_OUT)/current/list)
	@rm -rf $(TRACE_OUT)/runs && mkdir -p $(TRACE_OUT)/runs
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | \
	  { status=0; runs=0; while read -r args; do \
	      runs=$$((runs + 1)); \
	      name=$(TRACE_OUT)/runs/$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
	      for release in release_2_0 current; do \
	        $(call trace_run,$(TRACE_OUT)/$$release/list/bench.f,$$args,$$name.$$release); \
	        if [ $$? -ne 0 ] || ! grep -q "^BENCH PASS$$" $$name.$$release.log; then \
	          grep -m 3 "BENCH\|rror" $$name.$$release.log; \
	          echo "  $$args: $$release did not pass the bench"; status=1; \
	        fi; \
	      done; \
	      $(TRACE_COMPARE) --run "  $$args" --labels 2.0 3.0 $$name.release_2_0.trace $$name.current.trace || status=1; \
	    done; \
	    test $$runs -gt 0 || { echo "  design.json lists no bench runs"; status=1; }; \
	    test $$status -eq 0 && echo "sim-port-trace: pass" || { echo "sim-port-trace: FAIL"; exit 1; }; }

# One flipped bit of m_axis_tvalid on one cycle must fail the comparison, and
# release 1.2, whose overflow events trigger otherwise, must differ from 1.3.
TRACE_BAD_OUT  := $(TRACE_OUT)/bad
TRACE_BAD_EDGE := 1000

sim-port-trace-bad:
	@rm -rf $(TRACE_BAD_OUT)
	@$(call trace_list,.,$(TRACE_BAD_OUT)/current)
	@$(call trace_run,$(TRACE_BAD_OUT)/current/bench.f,+test=smoke,$(TRACE_BAD_OUT)/smoke) \
	  || { tail -n 5 $(TRACE_BAD_OUT)/smoke.log; echo "sim-port-trace-bad: FAIL, smoke run"; exit 1; }
	@awk -v edge=$(TRACE_BAD_EDGE) '$$1 == edge && !/^#/ { if ($$12 !~ /^[01]$$/) exit 1; $$12 = 1 - $$12; done = 1 } \
	    { print } END { exit !done }' $(TRACE_BAD_OUT)/smoke.trace > $(TRACE_BAD_OUT)/smoke_flipped.trace \
	  || { echo "sim-port-trace-bad: FAIL, m_axis_tvalid of cycle $(TRACE_BAD_EDGE) not flipped"; exit 1; }
	@$(TRACE_COMPARE) --run smoke --labels traced flipped $(TRACE_BAD_OUT)/smoke.trace \
	    $(TRACE_BAD_OUT)/smoke_flipped.trace > $(TRACE_BAD_OUT)/flipped.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^smoke: cycle $(TRACE_BAD_EDGE): m_axis_tvalid " $(TRACE_BAD_OUT)/flipped.log \
	      && grep -q "^smoke: differing cycles: 1$$" $(TRACE_BAD_OUT)/flipped.log; then \
	    echo "  flipped bit: $$(grep -m 1 ': cycle ' $(TRACE_BAD_OUT)/flipped.log)"; \
	  else \
	    cat $(TRACE_BAD_OUT)/flipped.log; echo "sim-port-trace-bad: FAIL, flipped bit not found"; exit 1; \
	  fi
	@$(call trace_tree,$(RELEASE_1_2),$(TRACE_BAD_OUT)/release_1_2)
	@$(call trace_tree,$(RELEASE_1_3),$(TRACE_BAD_OUT)/release_1_3)
	@$(call trace_list,$(TRACE_BAD_OUT)/release_1_2,$(TRACE_BAD_OUT)/release_1_2/list)
	@$(call trace_list,$(TRACE_BAD_OUT)/release_1_3,$(TRACE_BAD_OUT)/release_1_3/list)
	@for release in 1_2 1_3; do \
	  $(call trace_run,$(TRACE_BAD_OUT)/release_$$release/list/bench.f,+test=prescale,$(TRACE_BAD_OUT)/prescale.$$release); \
	done; \
	grep -q "^BENCH PASS$$" $(TRACE_BAD_OUT)/prescale.1_3.log \
	  || { echo "sim-port-trace-bad: FAIL, release 1.3 did not pass the prescale bench"; exit 1; }; \
	$(TRACE_COMPARE) --run prescale --labels 1.2 1.3 $(TRACE_BAD_OUT)/prescale.1_2.trace \
	    $(TRACE_BAD_OUT)/prescale.1_3.trace > $(TRACE_BAD_OUT)/release_1_2.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^prescale: cycle [0-9]*: m_axis_" $(TRACE_BAD_OUT)/release_1_2.log; then \
	    echo "  release 1.2: $$(grep -m 1 ': cycle ' $(TRACE_BAD_OUT)/release_1_2.log)"; \
	  else \
	    cat $(TRACE_BAD_OUT)/release_1_2.log; echo "sim-port-trace-bad: FAIL, release 1.2 not told apart"; exit 1; \
	  fi
	@echo "sim-port-trace-bad: pass (the comparison failed on a flipped bit and on release 1.2)"
