# ==============================================================================
# sim.mk
# Simulator runs of the testbench beside sign-off
# ==============================================================================

SIM            ?= poppy sim
SIM_LIST       := tests/xcheck/bench.f
SIM_TOP        := ibiza_gnn_tb
SIM_PERIOD     := +period_ns=0.709
SIM_OUT        := build/tb/sim
SIM_START_SEED ?= 7

# Unit testbenches
include tools/unit.mk

# bench_passes LOG: the run passed only if its last line is BENCH PASS
bench_passes = test "$$(tail -n 1 $(1))" = "BENCH PASS"

.PHONY: sim-checks sim-xcheck sim-random-start sim-bad-expected sim-spacing-bad sim-queue-order
sim-checks: sim-xcheck sim-random-start sim-bad-expected sim-spacing-bad sim-queue-order sim-macro-clock sim-macro-clock-bad \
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
