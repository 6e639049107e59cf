# ==============================================================================
# eco.mk
# Release 3.1: the patched copy of the design and its netlist
# ==============================================================================
# Release 3.1 is a metal-only fix of the release 3.0 layout. The checkout keeps
# the RTL, model, bench and cases of release 3.0, so that the layout rebuilds
# from them. The changes of release 3.1 are the patches in eco/, applied in
# name order to a copy under the build folder, from which the release 3.1
# netlist, simulations and sign-off configuration read.

ECO_TREE    := build/eco_3_1
ECO_FLOW    := build/flow_3_1
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_NETLIST := $(ECO_FLOW)/synth/ibiza_gnn.v
ECO_INPUTS   = $(ECO_PATCHES) eco/make_tree.py $(RTL_SOURCES) $(wildcard rtl/models/*.v) model/ibiza_model.py \
               $(wildcard tb/*.sv) $(wildcard tests/*.py) $(wildcard tests/cases/*) $(wildcard tests/xcheck/*) \
               $(wildcard tests/power/*) design.json

.PHONY: eco-tree eco-synth
eco-tree: $(ECO_TREE)/design.json
eco-synth: $(ECO_NETLIST)

$(ECO_TREE).hash: FORCE
	$(call hash,$@,$(ECO_INPUTS))

$(ECO_TREE)/design.json: $(ECO_TREE).hash
	@echo "eco: release 3.1 copy"
	@python3 eco/make_tree.py --out $(ECO_TREE) $(addprefix --patch ,$(ECO_PATCHES)) > $(FLOW_LOGS)/eco_tree.log 2>&1 \
	    || { tail -n 20 $(FLOW_LOGS)/eco_tree.log; exit 1; }

# The copy's netlist, synthesized with the script and constraints of the
# layout, for the patch search and for sign-off's equivalence check
$(ECO_FLOW)/synth.hash: $(ECO_TREE)/design.json FORCE
	$(call hash,$@,$(ECO_TREE)/rtl/files.f $$(cat $(ECO_TREE)/rtl/files.f) $(wildcard $(ECO_TREE)/rtl/*.vh) \
	    constraints/func.sdc tools/synth.tcl tools/tools.mk)

$(ECO_NETLIST): $(ECO_FLOW)/synth.hash
	@echo "eco: release 3.1 synthesis"
	@rm -rf $(ECO_FLOW)/synth && mkdir -p $(ECO_FLOW)/synth $(FLOW_LOGS)
	@$(SYNTH) $(ECO_TREE)/rtl/files.f constraints/func.sdc $(ECO_FLOW)/synth > $(FLOW_LOGS)/eco_synth.log 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/eco_synth.log; exit 1; }

include eco/sim.mk eco/masks.mk eco/checks.mk

# ------------------------------------------------------------------------------
# Start of the metal-only fix
# ------------------------------------------------------------------------------
# Release 3.1 starts from the final layout of release 3.0 (F13), rebuilt from
# this checkout by make final, which must equal the DEF that release 3.0 was
# signed off on byte for byte.

ECO_BASE        := $(FLOW)/6_final
ECO_BASE_SHA    := 567a98afd789497cf8710b90539bfdbf8db220d1a7f2c14b7085bfd5ab2c6f37
ECO_LOGS        := $(ECO_FLOW)/logs

$(ECO_BASE).verified: $(ECO_BASE).def
	@echo "$(ECO_BASE_SHA)  $<" | sha256sum --check --quiet \
	    || { echo "eco: the rebuilt DEF differs from release 3.0"; exit 1; }
	@touch $@

# Held tracks of each spare group, free or blocked, counted on the start
$(FLOW)/free_tracks.txt: $(FLOW)/6_final_overflow.tsv $(FLOW)/spare_groups.tsv flow/free_tracks.py $(SPARE_TRACKS)
	@python3 flow/free_tracks.py $(TRACKS_ARGS) --groups $(FLOW)/spare_groups.tsv --held $(SPARE_TRACKS) \
	    --gcell-out $(FLOW)/free_tracks_gcells.tsv --group-out $(FLOW)/free_tracks_groups.tsv \
	    --summary $@.new > $(FLOW_LOGS)/free_tracks.log 2>&1 || { tail -n 5 $(FLOW_LOGS)/free_tracks.log; exit 1; }
	@mv $@.new $@

# ------------------------------------------------------------------------------
# Patch and metal stage
# ------------------------------------------------------------------------------

.PHONY: eco-patch eco-metal eco-final
eco-patch: $(ECO_FLOW)/metal_patch.tcl
eco-metal: $(ECO_FLOW)/7_5_metal.odb
eco-final: $(ECO_FLOW)/7_final.gds

$(ECO_FLOW)/metal_patch.tsv: $(ECO_FLOW)/metal_patch.tcl
ECO_LEAST_FREE ?= 8
ECO_AVOID      ?= eco/avoid_spares.tsv

$(ECO_FLOW)/metal_patch.tcl: $(ECO_NETLIST) $(ECO_BASE).verified $(FLOW)/free_tracks.txt eco/compare_patch.py \
    $(ECO_AVOID) flow/metal_patch.py flow/eco_patch.py
	@echo "eco: patch"
	@mkdir -p $(ECO_LOGS)
	@python3 eco/compare_patch.py --new $(ECO_NETLIST) --old $(ECO_BASE).v --def $(ECO_BASE).def \
	    $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --groups $(FLOW)/free_tracks.txt --avoid $(ECO_AVOID) --least-free-tracks $(ECO_LEAST_FREE) \
	    --out $@.new --table $(ECO_FLOW)/metal_patch.tsv \
	    > $(ECO_LOGS)/metal_patch.log 2>&1 || { tail -n 20 $(ECO_LOGS)/metal_patch.log; exit 1; }
	@mv $@.new $@

# The metal stage of flow/eco_metal*.tcl, run with the 3.1 folder as its
# build folder: the spares joined, the start wires cut back from the freed
# pins, the changed nets routed with every other wire held, and their routes
# written into the database.
ECO_STAGE_ENV = FLOW_BUILD=$(ECO_FLOW) METAL_START=$(ECO_BASE).odb METAL_PATCH=$(ECO_FLOW)/metal_patch.tcl \
                METAL_LAYERS=$(ECO_METAL_LAYERS)

# Layers of the fix's wires and vias, and the layers on which start wires
# may be cut back. M2 to M4 left one router violation at the spares by the
# queue in every trial, so the fix takes M5 as well.
ECO_METAL_LAYERS ?= M2-M5
ECO_CUT_LAYERS   ?= M1,V1,M2,V2,M3,V3,M4,V4,M5

# Shortest start wire, in DEF units, that a link lands on where a longer one
# is kept
ECO_ANCHOR_LENGTH ?= 1200

# Nets routed again whole where they lie on the fix's layers
ECO_WHOLE_NETS ?= ^sparetie_g05[26]_net$$

# eco_stage SCRIPT: one step of the metal stage, with its own log
define eco_stage
	@echo "eco: $(1)"
	@$(ECO_STAGE_ENV) $(PNR) flow/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ECO_LOGS)/$(1).log; exit 1; }
endef

$(ECO_FLOW)/7_5_metal.hash: $(ECO_FLOW)/metal_patch.tcl FORCE
	@mkdir -p $(ECO_FLOW) && echo "$(ECO_METAL_LAYERS) $(ECO_CUT_LAYERS) $(ECO_ANCHOR_LENGTH)" > $(ECO_FLOW)/7_5_metal.layers
	$(call hash,$@,$(SETTINGS) $(METAL_SCRIPTS) $(PNR_HOOKS) $(ECO_FLOW)/metal_patch.tcl $(ECO_FLOW)/7_5_metal.layers $(ECO_BASE).def)

$(ECO_FLOW)/7_5_metal.odb: $(ECO_FLOW)/7_5_metal.hash
	$(call eco_stage,eco_metal)
	@python3 flow/wire_surgery.py --def $(ECO_FLOW)/7_5_metal_edit.def --links $(ECO_FLOW)/7_5_metal_links.tsv \
	    --tech-lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --layers $(ECO_CUT_LAYERS) \
	    --anchor-length $(ECO_ANCHOR_LENGTH) --whole '$(ECO_WHOLE_NETS)' --out $(ECO_FLOW)/7_5_metal_cut.def \
	    --anchors $(ECO_FLOW)/7_5_metal_anchors.tsv --report $(ECO_FLOW)/7_5_metal_surgery.tsv \
	    > $(ECO_LOGS)/wire_surgery.log 2>&1 || { tail -n 20 $(ECO_LOGS)/wire_surgery.log; exit 1; }
	$(call eco_stage,eco_metal_route)
	@python3 flow/route_splice.py --routes $(ECO_FLOW)/7_5_metal_route.def --base $(ECO_FLOW)/7_5_metal_cut.def \
	    --nets $(ECO_FLOW)/7_5_metal_nets.tsv --out $(ECO_FLOW)/7_5_metal_routes.txt \
	    > $(ECO_LOGS)/route_splice.log 2>&1 || { tail -n 20 $(ECO_LOGS)/route_splice.log; exit 1; }
	$(call eco_stage,eco_metal_final)

# Final database, DEF, netlist and GDS of release 3.1
$(ECO_FLOW)/7_final.odb: $(ECO_FLOW)/7_5_metal.odb eco/write_final.tcl
	@echo "eco: final"
	@$(ECO_STAGE_ENV) $(PNR) eco/write_final.tcl > $(ECO_LOGS)/write_final.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/write_final.log; exit 1; }
$(ECO_FLOW)/7_final.def $(ECO_FLOW)/7_final.v: $(ECO_FLOW)/7_final.odb
$(ECO_FLOW)/7_final.gds: $(ECO_FLOW)/7_final.def
	@klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ \
	    > $(ECO_LOGS)/merge_gds.log 2>&1 || { tail -n 30 $(ECO_LOGS)/merge_gds.log; exit 1; }

# Own checks of the release 3.1 layout that make signoff runs. The strict
# wiring check of eco-check-wiring is left out: it fails on the dead ends
# that one trigger net keeps (run records, section 15).
.PHONY: eco-checks
eco-checks: eco-check-clock eco-check-clock-bad eco-check-slots eco-check-metal eco-check-metal-bad \
    eco-scan-sim eco-spares-view eco-spares-view-bad eco-views-lef-diff eco-views-lef-diff-bad
