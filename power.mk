# ==============================================================================
# power.mk
# Power breakdown, macro access shares and idle power
# ==============================================================================

include tools/power_sim.mk

POWER_OUT         := build/power
SIGNOFF_POWER_DIR ?= build/signoff/ibiza_gnn/power
REPORT            ?= $(SIGNOFF_POWER_DIR)/../report.json
POWER_NETLIST     ?= build/flow/6_final.v
POWER_SPEF        ?= $(SIGNOFF_POWER_DIR)/../parasitics/TT.spef
POWER_STA         ?= sta -no_splash -exit -threads 4
POWER_PERIOD_NS   := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

BREAKDOWN_ARGS = --report $(REPORT) --access $(POWER_OUT)/access.log \
                 --spef $(POWER_SPEF) --sta "$(POWER_STA)"

.PHONY: power-access power-breakdown power-breakdown-bad power-idle

# ------------------------------------------------------------------------------
# Macro access shares in the workload run
# ------------------------------------------------------------------------------

power-access:
	@mkdir -p $(POWER_OUT)
	@start=$$(date +%s); \
	  $(SIM) -f tests/power/access.f --top ibiza_gnn_tb +test=workload +period_ns=$(POWER_PERIOD_NS) \
	    > $(POWER_OUT)/access.log 2>&1; status=$$?; \
	  macros=$$(grep -c "^access " $(POWER_OUT)/access.log); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $(POWER_OUT)/access.log && [ $$macros -gt 0 ]; then \
	    grep "^access " $(POWER_OUT)/access.log | sed "s/^access ibiza_gnn_tb\.dut\./  /; s/\.u_access_monitor//"; \
	    echo "power-access: pass ($$macros macros, $$(( $$(date +%s) - start )) s)"; \
	  else \
	    tail -n 20 $(POWER_OUT)/access.log; echo "power-access: FAIL"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Breakdown of sign-off's per-instance table
# ------------------------------------------------------------------------------

power-breakdown: power-access
	@start=$$(date +%s); \
	  if python3 flow/power_breakdown.py --instances $(SIGNOFF_POWER_DIR)/instances.tsv --netlist $(POWER_NETLIST) \
	      $(BREAKDOWN_ARGS) --out $(POWER_OUT)/breakdown; then \
	    echo "power-breakdown: pass ($(POWER_OUT)/breakdown.tsv, $$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "power-breakdown: FAIL"; exit 1; \
	  fi

# A truncated table, one without the leakage column, one with a garbled value
# and a netlist with a loop that feeds nothing must each stop the breakdown.
POWER_BAD := $(POWER_OUT)/bad

power-breakdown-bad: power-access
	@mkdir -p $(POWER_BAD)
	@head -n 150000 $(SIGNOFF_POWER_DIR)/instances.tsv > $(POWER_BAD)/truncated.tsv
	@cut -f 1-4,6 $(SIGNOFF_POWER_DIR)/instances.tsv > $(POWER_BAD)/no_leakage.tsv
	@sed '1000s/\t[^\t]*$$/\tn\/a/' $(SIGNOFF_POWER_DIR)/instances.tsv > $(POWER_BAD)/garbled.tsv
	@sed '$$d' $(POWER_NETLIST) > $(POWER_BAD)/loop.v
	@printf '%s\n' ' // loop that feeds nothing, added by power.mk' \
	    ' INVx1_ASAP7_75t_R loop_a (.A(loop_net_b), .Y(loop_net_a));' \
	    ' INVx1_ASAP7_75t_R loop_b (.A(loop_net_a), .Y(loop_net_b));' 'endmodule' >> $(POWER_BAD)/loop.v
	@status=0; \
	  for case in "truncated:sums to" "no_leakage:lacks the column" "garbled:not a number" \
	      "loop:cannot be classified"; do \
	    name=$${case%%:*}; expected=$${case#*:}; table=$(SIGNOFF_POWER_DIR)/instances.tsv; netlist=$(POWER_NETLIST); \
	    if [ $$name = loop ]; then netlist=$(POWER_BAD)/loop.v; else table=$(POWER_BAD)/$$name.tsv; fi; \
	    python3 flow/power_breakdown.py --instances $$table $(BREAKDOWN_ARGS) --netlist $$netlist \
	        --out $(POWER_BAD)/$$name > $(POWER_BAD)/$$name.log 2>&1; result=$$?; \
	    if [ $$result -ne 0 ] && grep -q "FAIL, .*$$expected" $(POWER_BAD)/$$name.log; then \
	      echo "  $$name: $$(grep 'FAIL, ' $(POWER_BAD)/$$name.log)"; \
	    else \
	      echo "  $$name: not refused as expected"; tail -n 5 $(POWER_BAD)/$$name.log; status=1; \
	    fi; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "power-breakdown-bad: pass (every bad input failed)"; \
	  else echo "power-breakdown-bad: FAIL"; exit 1; fi

# ------------------------------------------------------------------------------
# Idle power of the netlist
# ------------------------------------------------------------------------------

IDLE_OUT     := $(POWER_OUT)/idle
IDLE_NETLIST ?= $(POWER_NETLIST)
IDLE_SPEF    ?= $(POWER_SPEF)
IDLE_WINDOW  ?= 2000
IDLE_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The kit has models of the RVT cells only. The LVT and SLVT cells take
# copies with the suffix renamed. The clock gates and the SRAMs come from the
# project's models, which take precedence over the -v libraries.
power-idle:
	@mkdir -p $(IDLE_OUT)/models
	@test -f $(IDLE_NETLIST) || { echo "power-idle: FAIL, no netlist $(IDLE_NETLIST)"; exit 1; }
	@test -d $(IDLE_CELLS) || { echo "power-idle: FAIL, no cell models in $(IDLE_CELLS)"; exit 1; }
	@for flavour in L SL; do \
	    for model in $(IDLE_CELLS)/asap7sc7p5t_*.v $(IDLE_CELLS)/empty.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(IDLE_OUT)/models/$${flavour}_$$(basename $$model); \
	    done; \
	done
	@{ echo "// generated by power.mk"; echo tests/power/idle_tb.sv; ls rtl/models/*.v; \
	   for model in $(IDLE_CELLS)/asap7sc7p5t_*.v $(IDLE_CELLS)/empty.v $(IDLE_OUT)/models/*.v; do echo "-v $$model"; done; \
	   echo $(IDLE_NETLIST); } > $(IDLE_OUT)/files.f
	@rm -f $(IDLE_OUT)/idle.vcd $(IDLE_OUT)/idle.txt
	@start=$$(date +%s); \
	  $(SIM) -f $(IDLE_OUT)/files.f --top idle_tb $(POWER_GATE_OPTIONS) +period_ns=$(POWER_PERIOD_NS) \
	    +window=$(IDLE_WINDOW) +vcd=$(IDLE_OUT)/idle.vcd > $(IDLE_OUT)/sim.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^IDLE PASS" $(IDLE_OUT)/sim.log || [ ! -s $(IDLE_OUT)/idle.vcd ]; then \
	    tail -n 20 $(IDLE_OUT)/sim.log; echo "power-idle: FAIL in the idle simulation"; exit 1; \
	  fi; \
	  echo "power-idle: $$(grep '^IDLE PASS' $(IDLE_OUT)/sim.log), $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	  IDLE_NETLIST=$(IDLE_NETLIST) IDLE_SPEF=$(IDLE_SPEF) IDLE_VCD=$(IDLE_OUT)/idle.vcd IDLE_SCOPE=idle_tb/dut \
	  IDLE_OUT=$(IDLE_OUT)/idle $(POWER_STA) flow/power_idle.tcl > $(IDLE_OUT)/sta.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ -s $(IDLE_OUT)/idle.txt ]; then \
	    cat $(IDLE_OUT)/idle.txt; \
	    echo "power-idle: pass ($(IDLE_OUT)/idle.txt, $$(( $$(date +%s) - start )) s)"; \
	  else \
	    grep -v "^Warning" $(IDLE_OUT)/sta.log | tail -n 20; echo "power-idle: FAIL in the power analysis"; exit 1; \
	  fi
