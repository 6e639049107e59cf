# ==============================================================================
# ci.mk
# Continuous integration targets
# ==============================================================================

CI := build/ci

.PHONY: ci ci-rtl ci-flow ci-gate ci-frozen ci-checks ci-own-cases

# Order matters: the RTL checks are quickest and fail first. The early
# sign-off of the placement ran on release 1.0, whose placement the ECO keeps,
# so it is not repeated here.
ci: ci-rtl sim-checks ci-flow ci-gate ci-frozen ci-checks equiv scan-sim

# ------------------------------------------------------------------------------
# RTL, testbench, coverage and mutants
# ------------------------------------------------------------------------------

ci-rtl:
	signoff run signoff/ibiza_gnn.toml --only lock,design,bench,coverage,mutants --out $(CI)/rtl

# ------------------------------------------------------------------------------
# Releases 1.0 to 1.2 and the metal-only ECO on them
# ------------------------------------------------------------------------------

ci-flow: eco synth

ci-gate: $(FLOW)/7_5_metal.odb
	@mkdir -p $(CI)
	@GATE_STAGE=7_5_metal $(PNR) checks/route_gate.tcl > $(CI)/route_gate.log 2>&1 || { tail -n 20 $(CI)/route_gate.log; exit 1; }
	python3 checks/route_gate.py --log $(CI)/route_gate.log --drc $(FLOW)/7_5_metal_drc.rpt

# The frozen check against release 1.2, with its figures, and the wires held
ci-frozen: final check-metal
	signoff run signoff/ibiza_gnn.toml --only frozen --out $(CI)/frozen

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

ci-checks: check-floorplan check-slvt check-slots check-cases check-metal-bad ci-own-cases

# The gate must fail on a report with unrouted nets, a router violation and
# negative slack.
ci-own-cases:
	@mkdir -p $(CI)
	@! python3 checks/route_gate.py --log tests/cases/route_gate_bad.log --drc tests/cases/route_gate_bad_drc.rpt --pending /dev/null > $(CI)/route_gate_bad.txt
	@grep -q "FAIL router_violations: 1" $(CI)/route_gate_bad.txt
	@grep -q "FAIL setup_slack_ss_ps" $(CI)/route_gate_bad.txt
	@echo "ci-own-cases: the route gate failed on its bad case"
