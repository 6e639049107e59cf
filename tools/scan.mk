# ==============================================================================
# scan.mk
# Scan shift simulation of the placed or routed netlist
# ==============================================================================

VERIFY_THREADS ?= 4
VERIFY_ROUTER  ?= laypnr -exit -no_splash -threads $(VERIFY_THREADS)
SCAN_SIM       ?= poppy sim

# The final database of the flow and its stitch report
SCAN_DB     ?= $(or $(FLOW),build/flow)/6_final.odb
SCAN_STITCH ?= $(or $(FLOW),build/flow)/scan_chains.tsv
SCAN_OUT    := build/verify/scan$(if $(filter-out ibiza_gnn,$(OUTLINE)),_$(OUTLINE))
SCAN_MODELS := $(SCAN_OUT)/models
SCAN_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# scan_run LIST FACTS LOG: simulates one netlist's shift test
define scan_run
$(SCAN_SIM) -f $(1) --top scan_shift_tb -nospecify --timescale 1ns/1ps \
    --threads $(VERIFY_THREADS) +facts=$(2) > $(3) 2>&1
endef

.PHONY: scan-sim scan-sim-bad scan-netlist scan-models

# ------------------------------------------------------------------------------
# Netlist and chain facts
# ------------------------------------------------------------------------------

# The flow's database and stitch report are copied first, because the flow
# folder can be rebuilt while the test runs.
scan-netlist:
	@mkdir -p $(SCAN_OUT)
	@test -f $(SCAN_DB) || { echo "scan-sim: FAIL, no database $(SCAN_DB)"; exit 1; }
	@test -f $(SCAN_STITCH) || { echo "scan-sim: FAIL, no stitch report $(SCAN_STITCH)"; exit 1; }
	@cp $(SCAN_DB) $(SCAN_OUT)/netlist.odb
	@cp $(SCAN_STITCH) $(SCAN_OUT)/scan_chains.tsv
	@echo "$(SCAN_DB)" > $(SCAN_OUT)/source.txt
	@DB=$(SCAN_OUT)/netlist.odb NETLIST=$(SCAN_OUT)/netlist.v $(VERIFY_ROUTER) checks/write_netlist.tcl \
	    > $(SCAN_OUT)/write_netlist.log 2>&1 || { tail -n 20 $(SCAN_OUT)/write_netlist.log; exit 1; }
	@rm $(SCAN_OUT)/netlist.odb
	@python3 checks/scan_chains.py --netlist $(SCAN_OUT)/netlist.v --stitch $(SCAN_OUT)/scan_chains.tsv \
	    --spares spare_ --facts $(SCAN_OUT)/facts.tsv --memory $(SCAN_OUT)/facts.hex --order $(SCAN_OUT)/order.tsv \
	    > $(SCAN_OUT)/facts.log 2>&1; status=$$?; tail -n 3 $(SCAN_OUT)/facts.log; exit $$status

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit has models of the RVT cells only. The LVT and SLVT cells take
# run-time copies with the suffix renamed. The clock gate and the SRAMs come
# from the project's models, which take precedence over the -v libraries.
scan-models:
	@test -d $(SCAN_CELLS) || { echo "scan-sim: FAIL, no cell models in $(SCAN_CELLS)"; exit 1; }
	@mkdir -p $(SCAN_MODELS)
	@for flavour in L SL; do \
	    for model in $(SCAN_CELLS)/asap7sc7p5t_*.v $(SCAN_CELLS)/empty.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(SCAN_MODELS)/$${flavour}_$$(basename $$model); \
	    done; \
	done
	@{ echo tests/scan/scan_shift_tb.sv; \
	   ls rtl/models/*.v; \
	   for model in $(SCAN_CELLS)/asap7sc7p5t_*.v $(SCAN_CELLS)/empty.v $(SCAN_MODELS)/*.v; do echo "-v $$model"; done; \
	 } > $(SCAN_OUT)/models.f

# ------------------------------------------------------------------------------
# Shift test
# ------------------------------------------------------------------------------

scan-sim: scan-netlist scan-models
	@{ cat $(SCAN_OUT)/models.f; echo $(SCAN_OUT)/netlist.v; } > $(SCAN_OUT)/files.f
	@start=$$(date +%s); \
	  $(call scan_run,$(SCAN_OUT)/files.f,$(SCAN_OUT)/facts.hex,$(SCAN_OUT)/sim.log); status=$$?; \
	  echo "scan-sim: simulated $$(cat $(SCAN_OUT)/source.txt) in $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SCAN_OUT)/sim.log; then \
	    grep "^SCAN PASS" $(SCAN_OUT)/sim.log; echo "scan-sim: pass"; \
	  else \
	    tail -n 24 $(SCAN_OUT)/sim.log; echo "scan-sim: FAIL"; exit 1; \
	  fi

# A copy with one flop of chain 5 bypassed must fail both the chain trace
# and the simulation.
scan-sim-bad: scan-sim
	@python3 tests/cases/break_scan_chain.py $(SCAN_OUT)/netlist.v $(SCAN_OUT)/broken.v \
	    --order $(SCAN_OUT)/order.tsv --chain 5 --position 500
	@{ cat $(SCAN_OUT)/models.f; echo $(SCAN_OUT)/broken.v; } > $(SCAN_OUT)/broken.f
	@if python3 checks/scan_chains.py --netlist $(SCAN_OUT)/broken.v --stitch $(SCAN_OUT)/scan_chains.tsv \
	      --spares spare_ > $(SCAN_OUT)/broken_facts.log 2>&1; then \
	    echo "scan-sim-bad: FAIL, the chain trace passed the broken netlist"; exit 1; \
	  fi
	@grep "ERROR chain 5" $(SCAN_OUT)/broken_facts.log | head -n 1
	@$(call scan_run,$(SCAN_OUT)/broken.f,$(SCAN_OUT)/facts.hex,$(SCAN_OUT)/broken_sim.log); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^SCAN FAIL: 1 of 16 chains" $(SCAN_OUT)/broken_sim.log \
	      && grep -q "^scan: chain  5 .*FAIL$$" $(SCAN_OUT)/broken_sim.log; then \
	    grep "^scan: chain  5 .*FAIL$$\|^SCAN FAIL" $(SCAN_OUT)/broken_sim.log; \
	    echo "scan-sim-bad: pass (the trace and the simulation failed on the broken chain)"; \
	  else \
	    tail -n 24 $(SCAN_OUT)/broken_sim.log; echo "scan-sim-bad: FAIL"; exit 1; \
	  fi
