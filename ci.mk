# ==============================================================================
# ci.mk
# Continuous integration targets
# ==============================================================================

CI := build/ci

.PHONY: ci ci-rtl ci-flow ci-early ci-gate ci-checks ci-own-cases ci-handoff ci-compact

# Order matters: the RTL checks are quickest and fail first. The rebuilds of
# earlier releases run in make signoff only.
ci: ci-rtl sim-checks ci-flow ci-early ci-gate ci-checks ci-handoff equiv scan-sim ci-compact

# ------------------------------------------------------------------------------
# RTL, testbench, coverage and mutants
# ------------------------------------------------------------------------------

ci-rtl:
	signoff run signoff/ibiza_gnn.toml --only lock,design,bench,coverage,mutants --out $(CI)/rtl

# ------------------------------------------------------------------------------
# Layout from the RTL
# ------------------------------------------------------------------------------

ci-flow: final

# Constraints and taps of the placed layout in every mode and corner
ci-early: $(FLOW)/3_place.def
	signoff run signoff/ibiza_gnn.toml --early $(FLOW)/3_place.def --out $(CI)/early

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
# Hand-off
# ------------------------------------------------------------------------------

# The views, their constraints and the timing model check. Their bad cases,
# the shift check (it needs sign-off's shift timing) and the dont_touch check
# run in make signoff only, for the time they take.
ci-handoff: check-handoff check-model

# ------------------------------------------------------------------------------
# Compact outline
# ------------------------------------------------------------------------------

# The compact outline overflows at global route in every arrangement tried,
# so CI builds it through the clock tree, holds its placed database to the
# floorplan, scan and slot targets, and runs the early sign-off on it.
COMPACT := OUTLINE=ibiza_gnn_compact

ci-compact:
	$(MAKE) --no-print-directory $(COMPACT) place-def
	signoff run signoff/ibiza_gnn_compact.toml --early build/flow_compact/3_place.def --out $(CI)/early_compact
	$(MAKE) --no-print-directory $(COMPACT) check-floorplan check-slvt check-slots

