# ==============================================================================
# checks.mk
# Release 3.1: own checks and hand-off views
# ==============================================================================
# The checks read the files of the metal stage and of release 3.0 as they
# stand. No rule of either layout is among their prerequisites, so that a check
# never starts a rebuild of a layout, and a missing input fails the check.
# This file is read ahead of ECO_BASE, which is therefore used in recipes only.

ECO_FINAL         := $(ECO_FLOW)/7_final
ECO_SPEF          := $(ECO_FLOW)/7_5_metal.spef
ECO_CHECKS        := $(ECO_FLOW)/checks
ECO_CHECK_LOGS    := $(ECO_CHECKS)/logs
ECO_VIEWS         := $(ECO_FLOW)/views
ECO_CHECK_THREADS ?= 4

# Inputs, which a bad case may replace on the command line
ECO_CHECK_DEF ?= $(ECO_FINAL).def
ECO_CHECK_DB  ?= $(ECO_FINAL).odb

# eco_need TARGET,FILES: the first missing input fails the target
eco_need = for file in $(2); do test -e $$file || { echo "$(1): FAIL, no $$file"; exit 1; }; done

# eco_verdict TARGET: the pass or fail line after a check's command
eco_verdict = && echo "$(1): pass" || { echo "$(1): FAIL"; exit 1; }

# eco_link FILE,LINK: a link relative to the link's folder
eco_link = ln -sfn $$(realpath -m --relative-to=$(dir $(2)) $(1)) $(2)

.PHONY: eco-check-clock eco-check-clock-bad eco-check-slots eco-check-metal eco-check-metal-bad eco-check-wiring \
    eco-scan-sim eco-spares-view eco-spares-view-bad eco-views eco-views-lef-diff eco-views-lef-diff-bad

# ------------------------------------------------------------------------------
# Databases under the flow's stage names
# ------------------------------------------------------------------------------
# The clock report and the view script read $build/STAGE.odb with the
# parasitics beside it, and views.tcl reads 6_final alone. Each link folder
# serves one layout to them under those names, so that no 6_final file stands
# in the 3.1 folder itself. Without parasitics the clock report falls back to
# placement estimates, which move the sinks of 7_final by up to 30 ps, so a
# missing SPEF stops the rule.

ECO_LINKS      := $(ECO_FLOW)/links
ECO_BASE_LINKS := $(ECO_CHECKS)/base_3_0
ECO_BASE_VIEWS := $(ECO_BASE_LINKS)/views

$(ECO_LINKS)/source.hash: FORCE
	@$(call eco_need,links,$(ECO_FINAL).odb $(ECO_SPEF))
	@mkdir -p $(ECO_LINKS) $(ECO_VIEWS)
	@for stage in 6_final 7_final; do \
	    $(call eco_link,$(ECO_FINAL).odb,$(ECO_LINKS)/$$stage.odb); \
	    $(call eco_link,$(ECO_SPEF),$(ECO_LINKS)/$$stage.spef); \
	  done
	@$(call eco_link,$(ECO_VIEWS),$(ECO_LINKS)/views)
	$(call hash,$@,$(ECO_FINAL).odb $(ECO_SPEF))

$(ECO_BASE_LINKS)/source.hash: FORCE
	@$(call eco_need,links,$(ECO_BASE).odb $(ECO_BASE).spef)
	@mkdir -p $(ECO_BASE_VIEWS)
	@$(call eco_link,$(ECO_BASE).odb,$(ECO_BASE_LINKS)/6_final.odb)
	@$(call eco_link,$(ECO_BASE).spef,$(ECO_BASE_LINKS)/6_final.spef)
	$(call hash,$@,$(ECO_BASE).odb $(ECO_BASE).spef)

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

ECO_CLOCK_BEFORE := $(ECO_CHECKS)/clock/6_final_ss.tsv
ECO_CLOCK_AFTER  := $(ECO_CHECKS)/clock/7_final_ss.tsv
ECO_CLOCK_LIMIT  ?= 1.0

# eco_clock_table FOLDER,STAGE: the SS clock table of a stage
define eco_clock_table
	@mkdir -p $(@D)
	@FLOW_BUILD=$(1) CLOCK_STAGE=$(2) CLOCK_CORNER=ss CLOCK_REPORT=$@.new $(PNR) flow/clock_report.tcl \
	    > $(@D)/$(2)_ss.log 2>&1 || { tail -n 20 $(@D)/$(2)_ss.log; exit 1; }
	@mv $@.new $@
endef

$(ECO_CLOCK_BEFORE): $(ECO_BASE_LINKS)/source.hash flow/clock_report.tcl
	$(call eco_clock_table,$(ECO_BASE_LINKS),6_final)

$(ECO_CLOCK_AFTER): $(ECO_LINKS)/source.hash flow/clock_report.tcl
	$(call eco_clock_table,$(ECO_LINKS),7_final)

# Every clock sink of release 3.0 kept, its SS arrivals within ECO_CLOCK_LIMIT ps
eco-check-clock: $(ECO_CLOCK_BEFORE) $(ECO_CLOCK_AFTER)
	@python3 eco/clock_moves.py --before $(ECO_CLOCK_BEFORE) --after $(ECO_CLOCK_AFTER) --limit $(ECO_CLOCK_LIMIT) \
	    $(call eco_verdict,eco-check-clock)

# The 3.1 table with its first register 2 ps later
eco-check-clock-bad: $(ECO_CLOCK_BEFORE) $(ECO_CLOCK_AFTER)
	@awk 'BEGIN { FS = OFS = "\t" } !done && $$2 == "register" { $$3 += 2; $$4 += 2; done = 1; print $$1 > "/dev/stderr" } \
	    { print }' $(ECO_CLOCK_AFTER) > $(ECO_CHECKS)/clock/shifted_ss.tsv 2> $(ECO_CHECKS)/clock/shifted_pin.txt
	@! python3 eco/clock_moves.py --before $(ECO_CLOCK_BEFORE) --after $(ECO_CHECKS)/clock/shifted_ss.tsv \
	    --limit $(ECO_CLOCK_LIMIT) > $(ECO_CHECKS)/clock/shifted.out \
	    || { echo "eco-check-clock-bad: FAIL, the shifted register passed"; exit 1; }
	@grep -F "FAIL: register $$(cat $(ECO_CHECKS)/clock/shifted_pin.txt) late arrival moved +2." $(ECO_CHECKS)/clock/shifted.out \
	    $(call eco_verdict,eco-check-clock-bad)

# ------------------------------------------------------------------------------
# Register slots
# ------------------------------------------------------------------------------

# Every scripted register of release 3.0 within slot_tolerance of its slot
eco-check-slots:
	@$(call eco_need,eco-check-slots,$(ECO_CHECK_DEF) $(FLOW)/slots.tsv)
	@python3 checks/slots.py --def $(ECO_CHECK_DEF) --slots $(FLOW)/slots.tsv --settings $(SETTINGS) \
	    $(call eco_verdict,eco-check-slots)

# ------------------------------------------------------------------------------
# Wires and vias against release 3.0
# ------------------------------------------------------------------------------

ECO_NETS       := $(ECO_FLOW)/7_5_metal_nets.tsv
ECO_METAL_CASE := $(ECO_CHECKS)/metal_bad

# Every wire and via of release 3.0 kept but on the changed nets, and those
# changed on the fix's layers alone
eco-check-metal:
	@$(call eco_need,eco-check-metal,$(ECO_BASE).def $(ECO_CHECK_DEF) $(ECO_NETS))
	@mkdir -p $(ECO_CHECKS)
	@python3 flow/route_diff.py --before $(ECO_BASE).def --after $(ECO_CHECK_DEF) --tech-lef $(TECH_LEF) \
	    --nets $(ECO_NETS) --allowed-layers $(ECO_FIX_LAYERS) --out $(ECO_CHECKS)/metal_changes.tsv \
	    $(call eco_verdict,eco-check-metal)

# The final DEF with the first vertical M3 wire of a held net moved east by one
# track (36 DEF units)
eco-check-metal-bad:
	@$(call eco_need,eco-check-metal-bad,$(ECO_BASE).def $(ECO_FINAL).def $(ECO_NETS))
	@mkdir -p $(ECO_METAL_CASE)
	@awk -v moved=$(ECO_METAL_CASE)/net.txt 'NR == FNR { changed[$$1] = 1; next } \
	    /^NETS / { nets = 1 } nets && /^ *- / { net = $$2 } \
	    nets && !done && !(net in changed) && /^ *\+ ROUTED M3 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ \
	        { $$5 += 36; done = 1; print net > moved } \
	    { print }' $(ECO_NETS) $(ECO_FINAL).def > $(ECO_METAL_CASE)/wire_moved.def
	@! python3 flow/route_diff.py --before $(ECO_BASE).def --after $(ECO_METAL_CASE)/wire_moved.def \
	    --tech-lef $(TECH_LEF) --nets $(ECO_NETS) --allowed-layers $(ECO_FIX_LAYERS) \
	    --out $(ECO_METAL_CASE)/changes.tsv > $(ECO_METAL_CASE)/wire_moved.out \
	    || { echo "eco-check-metal-bad: FAIL, the moved wire passed"; exit 1; }
	@grep -F "FAIL: NETS $$(tr -d '\\' < $(ECO_METAL_CASE)/net.txt) changed its wiring" $(ECO_METAL_CASE)/wire_moved.out \
	    $(call eco_verdict,eco-check-metal-bad)

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

# No open, dead end or ring in the final database. Start wires that the fix
# cut back can keep dead ends on layers above the fix's, and a failure lists
# every fault by net and layer.
eco-check-wiring:
	@$(call eco_need,eco-check-wiring,$(ECO_CHECK_DB))
	@mkdir -p $(ECO_CHECK_LOGS)
	@WIRING_DB=$(ECO_CHECK_DB) $(PNR) checks/wiring.tcl > $(ECO_CHECK_LOGS)/wiring.log 2>&1; status=$$?; \
	  grep "^wiring: \|^PASS\|^FAIL" $(ECO_CHECK_LOGS)/wiring.log; \
	  if [ $$status -ne 0 ]; then \
	    WIRING_DB=$(ECO_CHECK_DB) $(PNR) eco/wiring_faults.tcl > $(ECO_CHECK_LOGS)/wiring_faults.log 2>&1; \
	    grep "^wiring faults: " $(ECO_CHECK_LOGS)/wiring_faults.log; \
	    echo "eco-check-wiring: FAIL"; exit 1; \
	  fi; \
	  echo "eco-check-wiring: pass"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

ECO_SCAN        := $(ECO_FLOW)/scan
ECO_SCAN_CHAINS := $(shell sed -n 's/^set scan_chains *\([0-9]*\).*/\1/p' $(SETTINGS))

# The shift test on a netlist written from the final database, with the stitch
# report of release 3.0. The spares that the fix joins are no scan flops, and
# the netlist must hold the fix's nets.
eco-scan-sim:
	@$(call eco_need,eco-scan-sim,$(ECO_CHECK_DB) $(FLOW)/scan_chains.tsv)
	@$(MAKE) --no-print-directory scan-sim SCAN_DB=$(ECO_CHECK_DB) SCAN_STITCH=$(FLOW)/scan_chains.tsv SCAN_OUT=$(ECO_SCAN) \
	    || { echo "eco-scan-sim: FAIL"; exit 1; }
	@test "$$(cat $(ECO_SCAN)/source.txt)" = "$(ECO_CHECK_DB)" && grep -q "eco31_" $(ECO_SCAN)/netlist.v \
	    && grep -q "^SCAN PASS: $(ECO_SCAN_CHAINS) chains" $(ECO_SCAN)/sim.log $(call eco_verdict,eco-scan-sim)

# ------------------------------------------------------------------------------
# Spares view
# ------------------------------------------------------------------------------
# The view takes the fix's spares with --used, which marks them used with the
# net they drive. The patch table's rows without a spare are pin moves and are
# left out. No start cell of release 3.0 was freed to join the spares, so the
# reused table is empty, as for release 3.0. The view follows the patch table
# alone, so the pool check holds it against the layout's netlist as well.

ECO_SPARES_USED := $(ECO_CHECKS)/spares_used.tsv
ECO_SPARE_POOL  := $(ECO_FLOW)/spare_pool.tsv

# Spares view of 3.1 and the free cells of each group
eco-spares-view:
	@$(call eco_need,eco-spares-view,$(ECO_CHECK_DEF) $(ECO_CHECK_DEF:.def=.v) $(SPARE_PLAN) $(ECO_FLOW)/metal_patch.tsv)
	@mkdir -p $(ECO_VIEWS) $(ECO_CHECK_LOGS)
	@printf 'cell\tmaster\ttie\n' > $(ECO_CHECKS)/spares_reused.tsv
	@awk -F '\t' '/^#/ || $$2 != "-"' $(ECO_FLOW)/metal_patch.tsv > $(ECO_SPARES_USED)
	@python3 flow/spare_view.py --def $(ECO_CHECK_DEF) --plan $(SPARE_PLAN) --reused $(ECO_CHECKS)/spares_reused.tsv \
	    --used $(ECO_SPARES_USED) --out $(ECO_VIEWS)/ibiza_gnn_spares.tsv.new > $(ECO_CHECK_LOGS)/spares.log 2>&1 \
	    || { tail -n 5 $(ECO_CHECK_LOGS)/spares.log; echo "eco-spares-view: FAIL"; exit 1; }
	@sed '1s/make views/make eco-spares-view/' $(ECO_VIEWS)/ibiza_gnn_spares.tsv.new > $(ECO_VIEWS)/ibiza_gnn_spares.tsv
	@rm $(ECO_VIEWS)/ibiza_gnn_spares.tsv.new
	@cat $(ECO_CHECK_LOGS)/spares.log
	@python3 eco/spare_pool.py --view $(ECO_VIEWS)/ibiza_gnn_spares.tsv --used $(ECO_SPARES_USED) \
	    --netlist $(ECO_CHECK_DEF:.def=.v) --out $(ECO_SPARE_POOL) $(call eco_verdict,eco-spares-view)

# The 3.1 view with the first used spare set back to free
eco-spares-view-bad: eco-spares-view
	@awk 'BEGIN { FS = OFS = "\t" } !done && $$6 == "used" { $$6 = "spare"; $$12 = "-"; done = 1; print $$5 > "/dev/stderr" } \
	    { print }' $(ECO_VIEWS)/ibiza_gnn_spares.tsv > $(ECO_CHECKS)/spares_freed.tsv 2> $(ECO_CHECKS)/spares_freed.txt
	@! python3 eco/spare_pool.py --view $(ECO_CHECKS)/spares_freed.tsv --used $(ECO_SPARES_USED) \
	    --netlist $(ECO_FINAL).v --out $(ECO_CHECKS)/spare_pool_freed.tsv > $(ECO_CHECKS)/spares_freed.out \
	    || { echo "eco-spares-view-bad: FAIL, the freed spare passed"; exit 1; }
	@grep "^FAIL: $$(cat $(ECO_CHECKS)/spares_freed.txt) is spare driving -" $(ECO_CHECKS)/spares_freed.out \
	    $(call eco_verdict,eco-spares-view-bad)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The views of release 3.1 are made as make views makes those of release 3.0,
# from 7_final.odb and 7_5_metal.spef through the link folder, one session at
# a time. The SLACK_REPORT tables of the resolved constraints go to their own
# folder beside the views. views.tcl copies the parasitics with Tcl's file
# copy, which copies a link as a link, so the SS rule puts the file itself in
# its place.

ECO_HANDOFF      := $(ECO_FLOW)/handoff
ECO_VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/ibiza_gnn_$(corner).lib)
ECO_BASE_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(ECO_BASE_VIEWS)/ibiza_gnn_$(corner).lib)
ECO_VIEW_FILES   := $(ECO_VIEW_LIBS) \
                    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/ibiza_gnn_$(mode)_$(corner).sdc)) \
                    $(ECO_VIEWS)/ibiza_gnn_scan_order.tsv $(ECO_VIEWS)/ibiza_gnn_ports.tsv

$(ECO_VIEWS)/func_views.sdc $(ECO_BASE_VIEWS)/func_views.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(ECO_VIEWS)/ibiza_gnn_%.lib: $(ECO_LINKS)/source.hash $(ECO_VIEWS)/func_views.sdc flow/views.tcl
	@mkdir -p $(ECO_CHECK_LOGS)
	@FLOW_BUILD=$(ECO_LINKS) VIEW_CORNER=$* $(PNR) flow/views.tcl > $(ECO_CHECK_LOGS)/views_$*.log 2>&1 \
	    || { tail -n 30 $(ECO_CHECK_LOGS)/views_$*.log; exit 1; }
	@if [ $* = ss ]; then cp --remove-destination $(ECO_SPEF) $(ECO_VIEWS)/ibiza_gnn.spef; fi

# Release 3.0's views are made again from F13 for the comparison, because
# build/flow/views may stem from an earlier layout. The comparison needs no
# parasitics, so their copy is dropped.
$(ECO_BASE_VIEWS)/ibiza_gnn_%.lib: $(ECO_BASE_LINKS)/source.hash $(ECO_BASE_VIEWS)/func_views.sdc flow/views.tcl
	@mkdir -p $(ECO_CHECK_LOGS)
	@FLOW_BUILD=$(ECO_BASE_LINKS) VIEW_CORNER=$* $(PNR) flow/views.tcl > $(ECO_CHECK_LOGS)/base_views_$*.log 2>&1 \
	    || { tail -n 30 $(ECO_CHECK_LOGS)/base_views_$*.log; exit 1; }
	@rm -f $(ECO_BASE_VIEWS)/ibiza_gnn.spef

define eco_view_sdc
$(ECO_VIEWS)/ibiza_gnn_$(1)_$(2).sdc: $(ECO_VIEWS)/ibiza_gnn_ss.lib constraints/$(1).sdc flow/resolve_sdc.tcl flow/view_design.tcl
	@mkdir -p $(ECO_HANDOFF) $(ECO_CHECK_LOGS)
	@SDC_MODE=$(1) VIEW_CORNER=$(2) VIEWS=$(ECO_VIEWS) SLACK_REPORT=$(ECO_HANDOFF)/$(1)_$(2)_source.tsv \
	    sta -no_splash -exit flow/resolve_sdc.tcl > $(ECO_CHECK_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	    || { tail -n 30 $(ECO_CHECK_LOGS)/sdc_$(1)_$(2).log; exit 1; }
	@sed -i '1s/make views/make eco-views/' $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_sdc,$(mode),$(corner)))))

$(ECO_VIEWS)/ibiza_gnn_ports.tsv: $(ECO_VIEW_LIBS) flow/port_figures.py
	@python3 flow/port_figures.py --lef $(ECO_VIEWS)/ibiza_gnn.lef \
	    $(foreach corner,$(VIEW_CORNERS),--lib $(ECO_VIEWS)/ibiza_gnn_$(corner).lib) \
	    --netlist $(ECO_VIEWS)/ibiza_gnn.v --out $@ > $(ECO_CHECK_LOGS)/views_ports.log 2>&1 \
	    || { tail -n 20 $(ECO_CHECK_LOGS)/views_ports.log; exit 1; }

$(ECO_VIEWS)/ibiza_gnn_scan_order.tsv: $(ECO_VIEWS)/ibiza_gnn_ss.lib checks/scan_chains.py
	@$(call eco_need,$@,$(FLOW)/scan_chains.tsv)
	@python3 checks/scan_chains.py --netlist $(ECO_VIEWS)/ibiza_gnn.v --stitch $(FLOW)/scan_chains.tsv \
	    --spares spare_ --facts $(ECO_VIEWS)/ibiza_gnn_scan_chains.tsv --order $@.new > $(ECO_CHECK_LOGS)/views_scan.log 2>&1 \
	    || { tail -n 20 $(ECO_CHECK_LOGS)/views_scan.log; exit 1; }
	@mv $@.new $@

# Hand-off views of 3.1: LEF, Liberty per corner, constraints per mode and
# corner, ports, scan order and spares
eco-views: $(ECO_VIEW_FILES) eco-spares-view
	@echo "eco-views: pass, $(words $(ECO_VIEW_FILES) $(ECO_VIEWS)/ibiza_gnn.lef $(ECO_VIEWS)/ibiza_gnn_spares.tsv) views in $(ECO_VIEWS)"

# Abstract of 3.1 against that of 3.0, which must agree in outline and pins,
# and the change of every port timing table at each corner
eco-views-lef-diff: $(ECO_VIEW_LIBS) $(ECO_BASE_LIBS)
	@python3 eco/view_diff.py --lef $(ECO_BASE_VIEWS)/ibiza_gnn.lef $(ECO_VIEWS)/ibiza_gnn.lef \
	    $(foreach corner,$(VIEW_CORNERS),--lib $(corner) $(ECO_BASE_VIEWS)/ibiza_gnn_$(corner).lib $(ECO_VIEWS)/ibiza_gnn_$(corner).lib) \
	    --out $(ECO_CHECKS)/port_tables.tsv $(call eco_verdict,eco-views-lef-diff)

# The 3.1 abstract with the clock pin moved east by one M5 track (0.048 um)
eco-views-lef-diff-bad: $(ECO_VIEWS)/ibiza_gnn_ss.lib $(ECO_BASE_VIEWS)/ibiza_gnn_ss.lib
	@awk '/^ *PIN clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; pin = 0 } \
	    { print }' $(ECO_VIEWS)/ibiza_gnn.lef > $(ECO_CHECKS)/clock_pin_moved.lef
	@! python3 eco/view_diff.py --lef $(ECO_BASE_VIEWS)/ibiza_gnn.lef $(ECO_CHECKS)/clock_pin_moved.lef \
	    --out $(ECO_CHECKS)/port_tables_bad.tsv > $(ECO_CHECKS)/clock_pin_moved.out \
	    || { echo "eco-views-lef-diff-bad: FAIL, the moved clock pin passed"; exit 1; }
	@grep "^FAIL: lef pin clk " $(ECO_CHECKS)/clock_pin_moved.out $(call eco_verdict,eco-views-lef-diff-bad)

# Light runs beside a sign-off
eco-check-clock eco-check-clock-bad eco-check-wiring eco-views eco-views-lef-diff eco-views-lef-diff-bad \
    $(ECO_CLOCK_BEFORE) $(ECO_CLOCK_AFTER) $(ECO_VIEW_LIBS) $(ECO_BASE_LIBS): THREADS = $(ECO_CHECK_THREADS)
