# ==============================================================================
# equiv.mk
# Equivalence of a flow netlist against the RTL
# ==============================================================================

VERIFY_THREADS ?= 4
VERIFY_ROUTER  ?= laypnr -exit -no_splash -threads $(VERIFY_THREADS)
EQUIV_BUDGET   ?= 3600

# NETLIST=FILE on the command line names a netlist (.v) or a database (.odb).
# Otherwise the final database of the flow is taken.
EQUIV_DEFAULT := $(or $(FLOW),build/flow)/6_final.odb
EQUIV_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(EQUIV_DEFAULT))

# Reference RTL and synthesis stages
EQUIV_RTL_FILES   ?= rtl/files.f
EQUIV_RTL_INCLUDE ?= rtl
EQUIV_STAGES      ?= build/flow/synth/stages

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder behind build/, with its inputs in in/.
EQUIV_DIR     := $(realpath build)/verify/equiv$(if $(filter-out ibiza_gnn,$(OUTLINE)),_$(OUTLINE))
EQUIV_IN       = $(EQUIV_DIR)/in
EQUIV_BAD      = $(EQUIV_DIR)_bad
EQUIV_PLANTED  = $(EQUIV_DIR)_planted

LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS   = $(foreach flavour,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                 $(firstword $(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))))) \
               $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(LIBERTY_DIR)/$(macro).lib)
REF_LIBS     = $(LIBERTY_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
               $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(LIBERTY_DIR)/$(macro).lib)

.PHONY: equiv equiv-inputs equiv-bad equiv-planted-bad

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The netlist and the stages are copied first, because the flow folder can be
# rebuilt while the check runs. The RTL ties scan_out to 0 and the netlist
# drives it from the chains, so both lose the port.
equiv-inputs:
	@test -n "$(realpath build)" || { echo "equiv: FAIL, no build folder"; exit 1; }
	@test -f $(EQUIV_NETLIST) || { echo "equiv: FAIL, no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -d $(EQUIV_STAGES) || { echo "equiv: FAIL, no synthesis stages $(EQUIV_STAGES)"; exit 1; }
	@test -f $(EQUIV_RTL_FILES) || { echo "equiv: FAIL, no RTL file list $(EQUIV_RTL_FILES)"; exit 1; }
	@test -d $(EQUIV_RTL_INCLUDE) || { echo "equiv: FAIL, no RTL include folder $(EQUIV_RTL_INCLUDE)"; exit 1; }
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_IN) $(EQUIV_DIR)/out
	@echo "$(EQUIV_NETLIST)" > $(EQUIV_DIR)/source.txt
	@echo "$(EQUIV_RTL_FILES)" > $(EQUIV_DIR)/reference.txt
	@cp -r $(EQUIV_STAGES) $(EQUIV_IN)/stages
	@case "$(EQUIV_NETLIST)" in \
	  *.odb) cp $(EQUIV_NETLIST) $(EQUIV_DIR)/source.odb \
	         && DB=$(EQUIV_DIR)/source.odb NETLIST=$(EQUIV_DIR)/source.v $(VERIFY_ROUTER) checks/write_netlist.tcl \
	            > $(EQUIV_DIR)/write_netlist.log 2>&1 \
	         || { tail -n 20 $(EQUIV_DIR)/write_netlist.log; echo "equiv: FAIL, netlist not written"; exit 1; } \
	         && rm $(EQUIV_DIR)/source.odb ;; \
	  *.v)   cp $(EQUIV_NETLIST) $(EQUIV_DIR)/source.v ;; \
	  *)     echo "equiv: FAIL, NETLIST must be a .v or .odb file"; exit 1 ;; \
	esac
	@python3 checks/remove_ports.py $(EQUIV_DIR)/source.v $(EQUIV_IN)/netlist.v --top ibiza_gnn --port scan_out
	@gatesyn ref --top ibiza_gnn $(addprefix --lib ,$(REF_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_IN)/ref.findings -o $(EQUIV_IN)/ref.v \
	    -I $(EQUIV_RTL_INCLUDE) $$(cat $(EQUIV_RTL_FILES)) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; echo "equiv: FAIL, no reference"; exit 1; }
	@sed -e "s|@LIBERTY@|$(shell printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')|" \
	     -e "s|@THREADS@|$(VERIFY_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	     tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	@! grep -q "@[A-Z]*@" $(EQUIV_DIR)/job.yaml || { echo "equiv: FAIL, job fields left unfilled"; exit 1; }

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Only exit 0 passes. Exit 2, no answer within the budget, fails like a
# difference, because a real fault can end that way. The time-out is a guard
# for a checker that overruns its own budget.
equiv: equiv-inputs
	@cd $(EQUIV_DIR) && start=$$(date +%s); \
	  timeout $$(( $(EQUIV_BUDGET) + 300 )) eqcheck --config job.yaml > out/eqcheck.out 2>&1; status=$$?; \
	  echo "equiv: $$(cat source.txt) against $$(cat reference.txt) checked in $$(( $$(date +%s) - start )) s, exit $$status"; \
	  grep "Verdict:" out/eqcheck.out | sed 's/^.*\] //'; \
	  case $$status in \
	    0)   echo "equiv: pass" ;; \
	    1)   grep "Found difference for PO:\|diagnosis" out/eqcheck.out | sed 's/^.*\] //' | head -n 12; \
	         echo "equiv: FAIL, not equivalent"; exit 1 ;; \
	    2)   grep "diagnosis" out/eqcheck.out | sed 's/^.*\] //' | head -n 12; echo "equiv: FAIL, no answer"; exit 1 ;; \
	    124) echo "equiv: FAIL, no answer, stopped after $$(( $(EQUIV_BUDGET) + 300 )) s"; exit 1 ;; \
	    *)   tail -n 12 out/eqcheck.out; echo "equiv: FAIL, the check could not run"; exit 1 ;; \
	  esac

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# equiv_refuted NETLIST DIR NAME [SETTINGS]: runs equiv on a broken copy,
# which must be found unequal with its counterexample, a difference at a port
# in the log and in the trace. Exit 1 without them does not count.
define equiv_refuted
$(MAKE) --no-print-directory -f tools/equiv.mk equiv NETLIST=$(1) EQUIV_DIR=$(2) $(4) \
    > $(EQUIV_DIR)/$(3).log 2>&1; status=$$?; \
  grep "^equiv:\|^Verdict:" $(EQUIV_DIR)/$(3).log; \
  if [ $$status -ne 0 ] && grep -q "^equiv: FAIL, not equivalent" $(EQUIV_DIR)/$(3).log \
     && grep -q "Found difference for PO:" $(2)/out/eqcheck.out \
     && head -n 1 $(2)/out/difference.vcd | grep -q "a difference at"; then \
    echo "$(3): counterexample"; \
    grep "Found difference for PO:" $(2)/out/eqcheck.out | sed 's/^.*\] //'; \
    grep -o '"why":"[^"]*"' $(2)/out/report.json | sed 's/^"why":"\(.*\)"$$/\1/'; \
    head -n 1 $(2)/out/difference.vcd; \
    echo "trace $(2)/out/difference.vcd, $$(grep -c '^#' $(2)/out/difference.vcd) time steps"; \
  else \
    tail -n 20 $(EQUIV_DIR)/$(3).log; \
    test -s $(2)/out/difference.vcd || echo "$(3): no counterexample in $(2)/out"; \
    echo "$(3): FAIL"; exit 1; \
  fi
endef

# A copy whose m_axis_tvalid buffer is an inverter
equiv-bad: equiv
	@python3 tests/cases/invert_output.py $(EQUIV_DIR)/source.v $(EQUIV_DIR)/inverted.v --port m_axis_tvalid
	@$(call equiv_refuted,$(EQUIV_DIR)/inverted.v,$(EQUIV_BAD),equiv-bad)
	@echo "equiv-bad: pass (the inverted output was refuted)"

# A copy with one gate swapped before a register inside the logic. The check
# compares from reset, so a fault that shows late is slow to refute (the gate
# before u_queue.full needed 547 cycles and 1,045 s on F13). The map clear
# counter runs from reset with no input. On F13 the gate before its bit 0 is
# the reset AND, and as an OR it holds the bit at 1. The clear then writes odd
# addresses only, which differ at the map macros' pins from frame 10, and it
# ends 128 cycles early, as does the first rise of s_axis_tready.
EQUIV_PLANTED_REGISTER ?= u_builder.clear_index[0]
EQUIV_PLANTED_BUDGET   ?= 1500

equiv-planted-bad: equiv
	@python3 tests/cases/plant_difference.py $(EQUIV_DIR)/source.v $(EQUIV_DIR)/planted.v \
	    --register '$(EQUIV_PLANTED_REGISTER)' > $(EQUIV_DIR)/planted.txt 2>&1; status=$$?; \
	  cat $(EQUIV_DIR)/planted.txt; \
	  test $$status -eq 0 || { echo "equiv-planted-bad: FAIL, nothing planted"; exit 1; }
	@$(call equiv_refuted,$(EQUIV_DIR)/planted.v,$(EQUIV_PLANTED),equiv-planted-bad,EQUIV_BUDGET=$(EQUIV_PLANTED_BUDGET))
	@echo "equiv-planted-bad: pass (the swapped gate before $(EQUIV_PLANTED_REGISTER) was refuted)"
