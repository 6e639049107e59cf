# ==============================================================================
# unit.mk
# Unit testbenches of requantization and the compute core
# ==============================================================================

# The build command is set here and not in tools.mk, because tools.mk is an
# input of the synthesis hash. SIM_VERILATE=verilator builds the same benches
# in the open Verilator, in a folder of its own.
SIM_VERILATE  ?= poppy verilate
UNIT_LANES    ?= 3
UNIT_SEED     ?= 1
UNIT_PLUSARGS ?= $(PLUSARGS)
UNIT_TOOL     := $(notdir $(firstword $(SIM_VERILATE)))
UNIT_OUT       = build/unit/$(UNIT_TOOL)/lanes_$(UNIT_LANES)

# Build options
UNIT_FLAGS      := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style
UNIT_CORE_FLAGS  = --trace -Irtl -GLANES=$(UNIT_LANES)

# Sources
UNIT_REQUANT_FILES := tests/unit/requant_tb.sv rtl/requant.v
UNIT_CORE_FILES    := tests/unit/gnn_core_tb.sv \
    rtl/gnn_core.v rtl/sequencer.v rtl/weight_broadcast.v \
    rtl/node_lane.v rtl/mac.v rtl/requant.v \
    rtl/gather_arbiter.v rtl/gather_crossbar.v rtl/gather_accumulate.v \
    rtl/bank_write.v rtl/pool.v rtl/output_head.v \
    rtl/sram_64x256.v rtl/sram_256x128.v rtl/sram_128x64.v \
    rtl/clock_gate.v $(sort $(wildcard rtl/models/*.v))

# Line 513 of expected.hex holds the layer-2 features of node 0 in event 2,
# which every seed checks. Its lowest bit is flipped.
UNIT_BAD_LINE    := 513
UNIT_BAD_MESSAGE := ^event 2: node 0 layer-2 features

.PHONY: unit unit-requant unit-core unit-bad-expected

unit: unit-requant unit-core

# ------------------------------------------------------------------------------
# Requantization
# ------------------------------------------------------------------------------

unit-requant:
	@mkdir -p $(UNIT_OUT)
	@rm -f $(UNIT_OUT)/requant.log $(UNIT_OUT)/requant_run.log
	@echo "unit-requant: $(SIM_VERILATE), $(UNIT_OUT)/requant"
	@$(SIM_VERILATE) $(UNIT_FLAGS) --top-module requant_tb --Mdir $(UNIT_OUT)/requant -o requant_tb \
	    $(UNIT_REQUANT_FILES) > $(UNIT_OUT)/requant.log 2>&1 \
	  || { tail -n 30 $(UNIT_OUT)/requant.log; echo "unit-requant: FAIL, build"; exit 1; }

	@$(UNIT_OUT)/requant/requant_tb > $(UNIT_OUT)/requant_run.log 2>&1; status=$$?; \
	  cat $(UNIT_OUT)/requant_run.log; \
	  test $$status -eq 0 && grep -qx "REQUANT PASS" $(UNIT_OUT)/requant_run.log \
	  && echo "unit-requant: pass" \
	  || { echo "unit-requant: FAIL"; exit 1; }

# ------------------------------------------------------------------------------
# Compute core
# ------------------------------------------------------------------------------

unit-core:
	@mkdir -p $(UNIT_OUT)
	@rm -f $(UNIT_OUT)/build.log $(UNIT_OUT)/run.log
	@echo "unit-core: $(SIM_VERILATE), LANES $(UNIT_LANES), seed $(UNIT_SEED), $(UNIT_OUT)/obj"
	@python3 tests/unit/core_vectors.py $(UNIT_OUT)/vectors $(UNIT_SEED)

	@$(SIM_VERILATE) $(UNIT_FLAGS) $(UNIT_CORE_FLAGS) --top-module gnn_core_tb --Mdir $(UNIT_OUT)/obj -o gnn_core_tb \
	    $(UNIT_CORE_FILES) > $(UNIT_OUT)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_OUT)/build.log; echo "unit-core: FAIL, build"; exit 1; }

	@(cd $(UNIT_OUT) && ./obj/gnn_core_tb +vectors=$(abspath $(UNIT_OUT))/vectors $(UNIT_PLUSARGS) > run.log 2>&1); status=$$?; \
	  cat $(UNIT_OUT)/run.log; \
	  test $$status -eq 0 && grep -qx "CORE PASS" $(UNIT_OUT)/run.log \
	  && echo "unit-core: pass" \
	  || { echo "unit-core: FAIL"; exit 1; }

# ------------------------------------------------------------------------------
# Wrong expected vector
# ------------------------------------------------------------------------------

# The run passes only if the core run fails on the flipped vector itself.
unit-bad-expected: unit-core
	@rm -rf $(UNIT_OUT)/bad_vectors $(UNIT_OUT)/bad_expected.log
	@cp -r $(UNIT_OUT)/vectors $(UNIT_OUT)/bad_vectors
	@awk 'NR == $(UNIT_BAD_LINE) { n = index("0123456789abcdef", substr($$0, length($$0))) - 1; \
	      $$0 = substr($$0, 1, length($$0) - 1) substr("1032547698badcfe", n + 1, 1) } { print }' \
	    $(UNIT_OUT)/vectors/expected.hex > $(UNIT_OUT)/bad_vectors/expected.hex
	@! cmp -s $(UNIT_OUT)/vectors/expected.hex $(UNIT_OUT)/bad_vectors/expected.hex \
	  || { echo "unit-bad-expected: FAIL, the vector was not changed"; exit 1; }

	@(cd $(UNIT_OUT) && ./obj/gnn_core_tb +vectors=$(abspath $(UNIT_OUT))/bad_vectors > bad_expected.log 2>&1); \
	  if ! grep -q "^CORE PASS" $(UNIT_OUT)/bad_expected.log \
	      && grep -q "$(UNIT_BAD_MESSAGE)" $(UNIT_OUT)/bad_expected.log \
	      && grep -q "^CORE FAIL" $(UNIT_OUT)/bad_expected.log; then \
	    grep -E "$(UNIT_BAD_MESSAGE)|^CORE FAIL" $(UNIT_OUT)/bad_expected.log; \
	    echo "unit-bad-expected: pass (the core run failed on the wrong vector)"; \
	  else \
	    tail -n 20 $(UNIT_OUT)/bad_expected.log; echo "unit-bad-expected: FAIL"; exit 1; \
	  fi
