# ==============================================================================
# ci.mk
# Continuous integration targets
# ==============================================================================

CI := build/ci

.PHONY: ci ci-rtl ci-flow ci-gate ci-checks ci-own-cases

# Order matters: the RTL checks are quickest and fail first. Release 3.1 is
# then built on the layout of release 3.0, with its frozen figures checked
# against it. The rebuild of release 2.0 runs in make signoff-3.0 only.
ci: ci-rtl sim-checks ci-flow ci-gate ci-checks equiv scan-sim ci-eco

# ------------------------------------------------------------------------------
# RTL, testbench, coverage and mutants
# ------------------------------------------------------------------------------

ci-rtl:
	signoff run signoff/ibiza_gnn.toml --only lock,design,bench,coverage,mutants --out $(CI)/rtl

# ------------------------------------------------------------------------------
# Layout from the RTL
# ------------------------------------------------------------------------------

ci-flow: final

# The final database, after the spare track obstructions are removed
ci-gate: $(FLOW)/6_final.odb
	@mkdir -p $(CI)
	@GATE_STAGE=6_final $(PNR) checks/route_gate.tcl > $(CI)/route_gate.log 2>&1 || { tail -n 20 $(CI)/route_gate.log; exit 1; }
	python3 checks/route_gate.py --log $(CI)/route_gate.log --drc $(FLOW)/6_final_drc.rpt

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

ci-checks: check-floorplan check-slvt check-slots check-final check-spares check-spares-bad spare-tracks-bad check-wiring \
    check-clock check-clock-bad check-cases ci-own-cases

# The gate must fail on a report with unrouted nets, a router violation and
# negative slack.
ci-own-cases:
	@mkdir -p $(CI)
	@! python3 checks/route_gate.py --log tests/cases/route_gate_bad.log --drc tests/cases/route_gate_bad_drc.rpt --pending /dev/null > $(CI)/route_gate_bad.txt
	@grep -q "FAIL router_violations: 1" $(CI)/route_gate_bad.txt
	@grep -q "FAIL setup_slack_ss_ps" $(CI)/route_gate_bad.txt
	@echo "ci-own-cases: the route gate failed on its bad case"

# ------------------------------------------------------------------------------
# Release 3.1
# ------------------------------------------------------------------------------

# The patched copy's bench and cases, the metal stage on the rebuilt release
# 3.0 layout, and sign-off's frozen check of its cells, pins and layers
.PHONY: ci-eco
ci-eco: eco-final eco-cases
	signoff run signoff/ibiza_gnn_3_1.toml --only lock,design,bench,coverage,frozen --out $(CI)/eco
	$(MAKE) --no-print-directory eco-expected-diff eco-expected-diff-bad eco-bench eco-bench-on-3-0 \
	    eco-port-trace eco-port-trace-bad
