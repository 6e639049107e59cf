# ==============================================================================
# equiv.mk
# Equivalence of a flow netlist against the RTL
# ==============================================================================

VERIFY_THREADS ?= 4
VERIFY_ROUTER  ?= laypnr -exit -no_splash -threads $(VERIFY_THREADS)
EQUIV_BUDGET   ?= 3600

# NETLIST=FILE on the command line names a netlist (.v) or a database (.odb).
# Otherwise the last database of the flow is taken, after the metal-only ECO.
EQUIV_DEFAULT := build/flow/7_5_metal.odb
EQUIV_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(EQUIV_DEFAULT))
EQUIV_STAGES  ?= build/flow/synth/stages

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder behind build/, with its inputs in in/.
EQUIV_DIR := $(realpath build)/verify/equiv
EQUIV_IN   = $(EQUIV_DIR)/in
EQUIV_BAD := $(realpath build)/verify/equiv_bad

LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS   = $(foreach flavour,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                 $(firstword $(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))))) \
               $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(LIBERTY_DIR)/$(macro).lib)
REF_LIBS     = $(LIBERTY_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
               $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(LIBERTY_DIR)/$(macro).lib)

.PHONY: equiv equiv-inputs equiv-bad equiv-release-bad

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
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_IN) $(EQUIV_DIR)/out
	@echo "$(EQUIV_NETLIST)" > $(EQUIV_DIR)/source.txt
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
	    --findings $(EQUIV_IN)/ref.findings -o $(EQUIV_IN)/ref.v -I rtl $$(cat rtl/files.f) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; echo "equiv: FAIL, no reference"; exit 1; }
	@sed -e "s|@LIBERTY@|$(shell printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')|" \
	     -e "s|@THREADS@|$(VERIFY_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	     tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	@! grep -q "@[A-Z]*@" $(EQUIV_DIR)/job.yaml || { echo "equiv: FAIL, job fields left unfilled"; exit 1; }

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Only exit 0 passes. Exit 2, no answer within the budget, fails like a
# difference, because a real fault can end that way.
equiv: equiv-inputs
	@cd $(EQUIV_DIR) && start=$$(date +%s); \
	  eqcheck --config job.yaml > out/eqcheck.out 2>&1; status=$$?; \
	  echo "equiv: $$(cat source.txt) checked in $$(( $$(date +%s) - start )) s, exit $$status"; \
	  grep "Verdict:" out/eqcheck.out | sed 's/^.*\] //'; \
	  case $$status in \
	    0) echo "equiv: pass" ;; \
	    1) grep "diagnosis" out/eqcheck.out | sed 's/^.*\] //' | head -n 12; echo "equiv: FAIL, not equivalent"; exit 1 ;; \
	    2) grep "diagnosis" out/eqcheck.out | sed 's/^.*\] //' | head -n 12; echo "equiv: FAIL, no answer"; exit 1 ;; \
	    *) tail -n 12 out/eqcheck.out; echo "equiv: FAIL, the check could not run"; exit 1 ;; \
	  esac

# A copy whose m_axis_tvalid buffer is an inverter must be found unequal.
equiv-bad: equiv
	@python3 tests/cases/invert_output.py $(EQUIV_DIR)/source.v $(EQUIV_DIR)/inverted.v --port m_axis_tvalid
	@$(MAKE) --no-print-directory -f tools/equiv.mk equiv NETLIST=$(EQUIV_DIR)/inverted.v EQUIV_DIR=$(EQUIV_BAD) \
	    > $(EQUIV_DIR)/bad.log 2>&1; status=$$?; \
	  grep "^equiv:\|^Verdict:" $(EQUIV_DIR)/bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^equiv: FAIL, not equivalent" $(EQUIV_DIR)/bad.log; then \
	    echo "equiv-bad: pass (the inverted output was found)"; \
	  else \
	    tail -n 20 $(EQUIV_DIR)/bad.log; echo "equiv-bad: FAIL"; exit 1; \
	  fi

# The final netlist of release 1.2 must fail against the RTL of this checkout,
# whose function it lacks: found unequal, or left without an answer while
# eqcheck names points that differ. Any other failure does not count.
EQUIV_RELEASE_BAD := $(realpath build)/verify/equiv_release_bad

equiv-release-bad:
	@mkdir -p $(EQUIV_DIR)
	@$(MAKE) --no-print-directory -f tools/equiv.mk equiv NETLIST=build/release_1_2/build/flow/6_final.odb \
	    EQUIV_DIR=$(EQUIV_RELEASE_BAD) > $(EQUIV_DIR)/release_bad.log 2>&1; status=$$?; \
	  grep "^equiv:\|^Verdict:" $(EQUIV_DIR)/release_bad.log; \
	  grep -m 1 "points that differ" $(EQUIV_DIR)/release_bad.log | sed 's/^.*\] //' | cut -c 1-160; \
	  if [ $$status -ne 0 ] && { grep -q "^equiv: FAIL, not equivalent" $(EQUIV_DIR)/release_bad.log \
	       || { grep -q "^equiv: FAIL, no answer" $(EQUIV_DIR)/release_bad.log \
	            && grep -q "points that differ" $(EQUIV_DIR)/release_bad.log; }; }; then \
	    echo "equiv-release-bad: pass (the release 1.2 netlist fails against the RTL)"; \
	  else \
	    tail -n 20 $(EQUIV_DIR)/release_bad.log; echo "equiv-release-bad: FAIL"; exit 1; \
	  fi
