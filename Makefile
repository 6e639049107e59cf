# ==============================================================================
# Makefile
# Build targets of the ibiza_gnn block
# ==============================================================================

SHELL := /bin/bash
include tools/tools.mk

.PHONY: all
all: final

# ==============================================================================
# Physical flow
# ==============================================================================
# Every stage keeps a hash of its inputs in STAGE.hash, which is rewritten only
# when that hash changes. Outputs depend on the hash file, so a stage reruns
# when the content of its inputs changes, not when a file is merely touched.

# The outline is a setting of the flow (OUTLINE=NAME reads flow/outlines/NAME.tcl).
# Both outlines lay out the one netlist, which synthesis writes beside the
# block's own outline.
OUTLINE     ?= ibiza_gnn
OUTLINES    := ibiza_gnn ibiza_gnn_compact
SYNTH_FLOW  := build/flow
FLOW        := $(if $(filter ibiza_gnn,$(OUTLINE)),$(SYNTH_FLOW),build/flow_$(OUTLINE:ibiza_gnn_%=%))
FLOW_LOGS   := $(FLOW)/logs
RTL_SOURCES := rtl/files.f $(wildcard rtl/*.v rtl/*.vh rtl/*.sv)
SETTINGS    := flow/settings.tcl
OUTLINE_SETTINGS := flow/outlines/$(OUTLINE).tcl
NETLIST     := $(SYNTH_FLOW)/synth/ibiza_gnn.v

ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE must be one of $(OUTLINES))
endif

export FLOW_BUILD := $(FLOW)
export FLOW_OUTLINE := $(OUTLINE)
export NETLIST

# hash OUTPUT, INPUTS: records the hash of the inputs' names and contents. The
# temporary file is named by make's process, since the outlines' runs share
# the synthesis hash.
define hash
	@mkdir -p $(dir $(1)) $(FLOW_LOGS)
	@for file in $(2); do echo "$$file"; cat "$$file"; done | sha256sum > $(1).new.$$PPID
	@if cmp -s $(1).new.$$PPID $(1); then rm $(1).new.$$PPID; else mv $(1).new.$$PPID $(1); fi
endef

# stage NAME: runs flow/NAME.tcl and keeps its log
define stage
	@echo "flow: $(1)"
	@$(PNR) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(NETLIST)

$(SYNTH_FLOW)/synth.hash: FORCE
	$(call hash,$@,$(RTL_SOURCES) constraints/func.sdc tools/synth.tcl tools/tools.mk)

$(NETLIST): $(SYNTH_FLOW)/synth.hash
	@echo "flow: synthesis"
	@mkdir -p $(SYNTH_FLOW)/synth $(SYNTH_FLOW)/logs
	@$(SYNTH) rtl/files.f constraints/func.sdc $(SYNTH_FLOW)/synth > $(SYNTH_FLOW)/logs/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_FLOW)/logs/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Release 1.0, the start of the ECO
# ------------------------------------------------------------------------------
# The 1.0 layout (run F9) is rebuilt by its own Makefile and scripts from the
# release commit, at the thread count that made it, and its DEF must equal the
# one that release run R6 rebuilt byte for byte.

RELEASE_COMMIT  := 809cd80efcf1a37a48285937f4844772449eb13b
RELEASE_DEF_SHA := aafe84026d9bd7e456ee269b53e6296f05e0488bf6ea58d8d8d77bc95da2bdd2
RELEASE_TREE    := build/release_1_0
RELEASE_FLOW    := $(RELEASE_TREE)/build/flow
START           := $(RELEASE_FLOW)/6_final

.PHONY: release-1.0
release-1.0: $(START).verified

$(RELEASE_TREE)/Makefile:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null \
	    || { echo "release-1.0: this checkout lacks the release commit $(RELEASE_COMMIT)"; exit 1; }
	@rm -rf $(RELEASE_TREE) && mkdir -p $(RELEASE_TREE)
	@git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_TREE)

$(START).def: $(RELEASE_TREE)/Makefile
	@echo "flow: release 1.0 layout"
	@mkdir -p $(FLOW_LOGS)
	@$(MAKE) --no-print-directory -C $(RELEASE_TREE) build/flow/6_final.odb THREADS=8 > $(FLOW_LOGS)/release_1_0.log 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/release_1_0.log; exit 1; }

$(START).verified: $(START).def
	@echo "$(RELEASE_DEF_SHA)  $<" | sha256sum --check --quiet \
	    || { echo "release-1.0: the rebuilt DEF differs from release 1.0"; exit 1; }
	@touch $@

# ------------------------------------------------------------------------------
# Release 1.1, the start of the spare ECO
# ------------------------------------------------------------------------------
# Release 1.1 (the functional ECO on release 1.0) is rebuilt by the Makefile
# and scripts of its release commit, on the verified 1.0 tree, and its DEF
# must equal the one that release run R11 built byte for byte.

RELEASE_1_1_COMMIT  := fdc98a862554258fea775699b042e8efe32d1687
RELEASE_1_1_DEF_SHA := a7b6cefda13abd85236ce4f92658fc3c2afb8d87413da900413d3ceba6433d92
RELEASE_1_1_TREE    := build/release_1_1
RELEASE_1_1_FLOW    := $(RELEASE_1_1_TREE)/build/flow
START_1_1           := $(RELEASE_1_1_FLOW)/6_final

.PHONY: release-1.1
release-1.1: $(START_1_1).verified

# The extracted files carry the commit's date, which is older than the 1.0
# stamp, so the stamp is an order-only prerequisite. Otherwise every make
# would extract the tree again over the built layout.
$(RELEASE_1_1_TREE)/Makefile: | $(START).verified
	@git cat-file -e $(RELEASE_1_1_COMMIT)^{commit} 2>/dev/null \
	    || { echo "release-1.1: this checkout lacks the release commit $(RELEASE_1_1_COMMIT)"; exit 1; }
	@rm -rf $(RELEASE_1_1_TREE) && mkdir -p $(RELEASE_1_1_TREE)/build
	@git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_TREE)
	@ln -s ../../release_1_0 $(RELEASE_1_1_TREE)/build/release_1_0

$(START_1_1).def: $(RELEASE_1_1_TREE)/Makefile
	@echo "flow: release 1.1 layout"
	@mkdir -p $(FLOW_LOGS)
	@$(MAKE) --no-print-directory -C $(RELEASE_1_1_TREE) build/flow/6_final.odb THREADS=8 > $(FLOW_LOGS)/release_1_1.log 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/release_1_1.log; exit 1; }

$(START_1_1).verified: $(START_1_1).def
	@echo "$(RELEASE_1_1_DEF_SHA)  $<" | sha256sum --check --quiet \
	    || { echo "release-1.1: the rebuilt DEF differs from release 1.1"; exit 1; }
	@touch $@

# ------------------------------------------------------------------------------
# Release 1.2, the start of the metal-only ECO
# ------------------------------------------------------------------------------
# Release 1.2 (the spare cells on release 1.1) is rebuilt by the Makefile and
# scripts of its release commit, beside the verified 1.0 and 1.1 trees, and its
# DEF must equal the one that release 1.2 was signed off on (R20) byte for byte.

RELEASE_1_2_COMMIT  := 7fa013724fc02a989a52104ed5989ee8c3af4d8d
RELEASE_1_2_DEF_SHA := b56852ebdd87e38616bfe5bda8dd3f2c7d6e0dce3153d6ec8b6b523bc85e295f
RELEASE_1_2_TREE    := build/release_1_2
RELEASE_1_2_FLOW    := $(RELEASE_1_2_TREE)/build/flow
START_1_2           := $(RELEASE_1_2_FLOW)/6_final

.PHONY: release-1.2
release-1.2: $(START_1_2).verified

# The 1.1 stamp is order-only for the reason given at release 1.1.
$(RELEASE_1_2_TREE)/Makefile: | $(START_1_1).verified
	@git cat-file -e $(RELEASE_1_2_COMMIT)^{commit} 2>/dev/null \
	    || { echo "release-1.2: this checkout lacks the release commit $(RELEASE_1_2_COMMIT)"; exit 1; }
	@rm -rf $(RELEASE_1_2_TREE) && mkdir -p $(RELEASE_1_2_TREE)/build
	@git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_TREE)
	@ln -s ../../release_1_0 $(RELEASE_1_2_TREE)/build/release_1_0
	@ln -s ../../release_1_1 $(RELEASE_1_2_TREE)/build/release_1_1

$(START_1_2).def: $(RELEASE_1_2_TREE)/Makefile
	@echo "flow: release 1.2 layout"
	@mkdir -p $(FLOW_LOGS)
	@$(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE) build/flow/6_final.odb THREADS=8 > $(FLOW_LOGS)/release_1_2.log 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/release_1_2.log; exit 1; }

$(START_1_2).verified: $(START_1_2).def
	@echo "$(RELEASE_1_2_DEF_SHA)  $<" | sha256sum --check --quiet \
	    || { echo "release-1.2: the rebuilt DEF differs from release 1.2"; exit 1; }
	@touch $@

# ------------------------------------------------------------------------------
# Release 1.3, the start of release 2.0's frozen outline and pins
# ------------------------------------------------------------------------------
# Release 1.3 (the metal-only ECO on release 1.2) is rebuilt by the Makefile
# and scripts of its release commit, beside the verified 1.0 to 1.2 trees, and
# its DEF must equal the one that release 1.3 was signed off on (E7).

RELEASE_1_3_COMMIT  := f92cb2a39d988df9adfcee48e40b22bf8e5b8ace
RELEASE_1_3_DEF_SHA := b5503c85ef6c49e590bf01d5e0fff6eda3da3c7b80081472ba3d1074f84687a7
RELEASE_1_3_TREE    := build/release_1_3
RELEASE_1_3_FLOW    := $(RELEASE_1_3_TREE)/build/flow
START_1_3           := $(RELEASE_1_3_FLOW)/6_final

.PHONY: release-1.3
release-1.3: $(START_1_3).verified

# The 1.2 stamp is order-only for the reason given at release 1.1.
$(RELEASE_1_3_TREE)/Makefile: | $(START_1_2).verified
	@git cat-file -e $(RELEASE_1_3_COMMIT)^{commit} 2>/dev/null \
	    || { echo "release-1.3: this checkout lacks the release commit $(RELEASE_1_3_COMMIT)"; exit 1; }
	@rm -rf $(RELEASE_1_3_TREE) && mkdir -p $(RELEASE_1_3_TREE)/build
	@git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3_TREE)
	@ln -s ../../release_1_0 $(RELEASE_1_3_TREE)/build/release_1_0
	@ln -s ../../release_1_1 $(RELEASE_1_3_TREE)/build/release_1_1
	@ln -s ../../release_1_2 $(RELEASE_1_3_TREE)/build/release_1_2

$(START_1_3).def: $(RELEASE_1_3_TREE)/Makefile
	@echo "flow: release 1.3 layout"
	@mkdir -p $(FLOW_LOGS)
	@$(MAKE) --no-print-directory -C $(RELEASE_1_3_TREE) build/flow/6_final.odb THREADS=8 > $(FLOW_LOGS)/release_1_3.log 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/release_1_3.log; exit 1; }

$(START_1_3).verified: $(START_1_3).def
	@echo "$(RELEASE_1_3_DEF_SHA)  $<" | sha256sum --check --quiet \
	    || { echo "release-1.3: the rebuilt DEF differs from release 1.3"; exit 1; }
	@touch $@

# The signal pins of release 2.0 are those of release 1.3. flow/pins.tsv is
# generated from its final DEF by this target and committed.
.PHONY: pin-table
pin-table: $(START_1_3).verified flow/pin_table.py
	python3 flow/pin_table.py --def $(START_1_3).def --out flow/pins.tsv

# ------------------------------------------------------------------------------
# Release 2.0, the start of release 3.0's frozen outline and pins
# ------------------------------------------------------------------------------
# Release 2.0 (laid out anew for power) is rebuilt from the RTL by the Makefile
# and scripts of its release commit, and its DEF must equal the one that
# release 2.0 was signed off on (F12, runs R25 to R27). Its build needs no
# earlier release tree: its pins come from its committed pin table.

RELEASE_2_0_COMMIT  := 288d282f4868fc1c9f448edf07017890d0cba6a6
RELEASE_2_0_DEF_SHA := 4dafbffd51f1699357b6ebf06f01b34b7eb47b40d02633346d7e6fc9a45b9b04
RELEASE_2_0_TREE    := build/release_2_0
RELEASE_2_0_FLOW    := $(RELEASE_2_0_TREE)/build/flow
START_2_0           := $(RELEASE_2_0_FLOW)/6_final

.PHONY: release-2.0
release-2.0: $(START_2_0).verified

$(RELEASE_2_0_TREE)/Makefile:
	@git cat-file -e $(RELEASE_2_0_COMMIT)^{commit} 2>/dev/null \
	    || { echo "release-2.0: this checkout lacks the release commit $(RELEASE_2_0_COMMIT)"; exit 1; }
	@rm -rf $(RELEASE_2_0_TREE) && mkdir -p $(RELEASE_2_0_TREE)/build
	@git archive $(RELEASE_2_0_COMMIT) | tar -x -C $(RELEASE_2_0_TREE)

$(START_2_0).def: $(RELEASE_2_0_TREE)/Makefile
	@echo "flow: release 2.0 layout"
	@mkdir -p $(FLOW_LOGS)
	@$(MAKE) --no-print-directory -C $(RELEASE_2_0_TREE) build/flow/6_final.odb THREADS=8 > $(FLOW_LOGS)/release_2_0.log 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/release_2_0.log; exit 1; }

$(START_2_0).verified: $(START_2_0).def
	@echo "$(RELEASE_2_0_DEF_SHA)  $<" | sha256sum --check --quiet \
	    || { echo "release-2.0: the rebuilt DEF differs from release 2.0"; exit 1; }
	@touch $@

# ------------------------------------------------------------------------------
# Release 3.0, the 1.50 GHz layout F13
# ------------------------------------------------------------------------------
# Release 3.0 is rebuilt from the RTL by the Makefile and scripts of its
# release commit, and its DEF must equal the one that release 3.0 was signed
# off on (F13, runs R29 and R30).

RELEASE_3_0_COMMIT  := 6605c74318fabbe69ff3e95c5e1b3d076a34b09b
RELEASE_3_0_DEF_SHA := 567a98afd789497cf8710b90539bfdbf8db220d1a7f2c14b7085bfd5ab2c6f37
RELEASE_3_0_TREE    := build/release_3_0
START_3_0           := $(RELEASE_3_0_TREE)/build/flow/6_final

.PHONY: release-3.0
release-3.0: $(START_3_0).verified

$(RELEASE_3_0_TREE)/Makefile:
	@git cat-file -e $(RELEASE_3_0_COMMIT)^{commit} 2>/dev/null \
	    || { echo "release-3.0: this checkout lacks the release commit $(RELEASE_3_0_COMMIT)"; exit 1; }
	@rm -rf $(RELEASE_3_0_TREE) && mkdir -p $(RELEASE_3_0_TREE)/build
	@git archive $(RELEASE_3_0_COMMIT) | tar -x -C $(RELEASE_3_0_TREE)

$(START_3_0).def: $(RELEASE_3_0_TREE)/Makefile
	@echo "flow: release 3.0 layout"
	@mkdir -p $(FLOW_LOGS)
	@$(MAKE) --no-print-directory -C $(RELEASE_3_0_TREE) build/flow/6_final.odb THREADS=8 > $(FLOW_LOGS)/release_3_0.log 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/release_3_0.log; exit 1; }

$(START_3_0).verified: $(START_3_0).def
	@echo "$(RELEASE_3_0_DEF_SHA)  $<" | sha256sum --check --quiet \
	    || { echo "release-3.0: the rebuilt DEF differs from release 3.0"; exit 1; }
	@touch $@

# ------------------------------------------------------------------------------
# Release 3.1, the start of release 4.0's frozen outline and pins
# ------------------------------------------------------------------------------
# Release 3.1 (the metal-only fix E8 on F13) is rebuilt by the Makefile and
# scripts of its release commit, which lay out F13 from the RTL, check it by
# its hash and apply the fix. Its final DEF must equal the one that release 3.1
# was signed off on (E8, runs R32 to R35).

RELEASE_3_1_COMMIT  := b13a979702ed12a2403b40fba12798c7c6e41bdf
RELEASE_3_1_DEF_SHA := ef4d122ab491cb01fad15b0f2c8b70e803596325144d82878783ea165116b5e0
RELEASE_3_1_TREE    := build/release_3_1
START_3_1           := $(RELEASE_3_1_TREE)/build/flow_3_1/7_final

.PHONY: release-3.1
release-3.1: $(START_3_1).verified

$(RELEASE_3_1_TREE)/Makefile:
	@git cat-file -e $(RELEASE_3_1_COMMIT)^{commit} 2>/dev/null \
	    || { echo "release-3.1: this checkout lacks the release commit $(RELEASE_3_1_COMMIT)"; exit 1; }
	@rm -rf $(RELEASE_3_1_TREE) && mkdir -p $(RELEASE_3_1_TREE)/build
	@git archive $(RELEASE_3_1_COMMIT) | tar -x -C $(RELEASE_3_1_TREE)

$(START_3_1).def: $(RELEASE_3_1_TREE)/Makefile
	@echo "flow: release 3.1 layout"
	@mkdir -p $(FLOW_LOGS)
	@$(MAKE) --no-print-directory -C $(RELEASE_3_1_TREE) eco-final THREADS=8 > $(FLOW_LOGS)/release_3_1.log 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/release_3_1.log; exit 1; }

$(START_3_1).verified: $(START_3_1).def
	@echo "$(RELEASE_3_1_DEF_SHA)  $<" | sha256sum --check --quiet \
	    || { echo "release-3.1: the rebuilt DEF differs from release 3.1"; exit 1; }
	@touch $@

# ------------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ------------------------------------------------------------------------------

.PHONY: floorplan
floorplan: $(FLOW)/2_3_pdn.odb

# A trial of another macro arrangement (MACRO_ARRANGEMENT=NAME, read by the
# outline's settings) reruns the floorplan when the name changes.
ARRANGEMENT_FILE := $(if $(MACRO_ARRANGEMENT),$(FLOW)/macro_arrangement.txt)
export MACRO_ARRANGEMENT

$(FLOW)/2_1_floorplan.hash: $(SYNTH_FLOW)/synth.hash FORCE
	@$(if $(ARRANGEMENT_FILE),mkdir -p $(FLOW) && echo "$(MACRO_ARRANGEMENT)" > $(ARRANGEMENT_FILE).new \
	    && { cmp -s $(ARRANGEMENT_FILE).new $(ARRANGEMENT_FILE) && rm $(ARRANGEMENT_FILE).new || mv $(ARRANGEMENT_FILE).new $(ARRANGEMENT_FILE); },true)
	$(call hash,$@,$< $(SETTINGS) $(OUTLINE_SETTINGS) $(ARRANGEMENT_FILE) $(PNR_HOOKS) flow/floorplan.tcl flow/pins.tsv constraints/func.sdc)
$(FLOW)/2_1_floorplan.odb: $(FLOW)/2_1_floorplan.hash | $(NETLIST)
	$(call stage,floorplan)

$(FLOW)/2_2_scan.hash: $(FLOW)/2_1_floorplan.hash FORCE
	$(call hash,$@,$< flow/scan_swap.tcl)
$(FLOW)/2_2_scan.odb: $(FLOW)/2_2_scan.hash $(FLOW)/2_1_floorplan.odb
	$(call stage,scan_swap)

$(FLOW)/2_3_pdn.hash: $(FLOW)/2_2_scan.hash FORCE
	$(call hash,$@,$< flow/pdn.tcl)
$(FLOW)/2_3_pdn.odb: $(FLOW)/2_3_pdn.hash $(FLOW)/2_2_scan.odb
	$(call stage,pdn)

# ------------------------------------------------------------------------------
# Placement and spare groups
# ------------------------------------------------------------------------------

.PHONY: place place-def
place: $(FLOW)/3_4_spares.odb
place-def: $(FLOW)/3_place.def $(FLOW)/4_cts.def

$(FLOW)/3_1_slices.hash: $(FLOW)/2_3_pdn.hash FORCE
	$(call hash,$@,$< flow/slices.tcl)
$(FLOW)/3_1_slices.odb: $(FLOW)/3_1_slices.hash $(FLOW)/2_3_pdn.odb
	$(call stage,slices)

$(FLOW)/3_2_global.hash: $(FLOW)/3_1_slices.hash FORCE
	$(call hash,$@,$< flow/global_place.tcl)
$(FLOW)/3_2_global.odb: $(FLOW)/3_2_global.hash $(FLOW)/3_1_slices.odb
	$(call stage,global_place)

$(FLOW)/3_3_scan.hash: $(FLOW)/3_2_global.hash FORCE
	$(call hash,$@,$< flow/scan_stitch.tcl)
$(FLOW)/3_3_scan.odb: $(FLOW)/3_3_scan.hash $(FLOW)/3_2_global.odb
	$(call stage,scan_stitch)

$(FLOW)/3_place.hash: $(FLOW)/3_3_scan.hash FORCE
	$(call hash,$@,$< flow/detail_place.tcl)
$(FLOW)/3_place.odb: $(FLOW)/3_place.hash $(FLOW)/3_3_scan.odb
	$(call stage,detail_place)

TECH_LEF   := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
SLOW_LIBS  := $(foreach flavour,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
              $(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))))

# Spare groups go to free sites of the legal placement, within reach of every
# logic cell, and are legalized with it ahead of the clock tree and routing.
export SPARE_PLAN := $(FLOW)/spare_plan.tsv

$(FLOW)/3_4_spares.hash: $(FLOW)/3_place.hash FORCE
	$(call hash,$@,$< flow/spare_plan.py flow/unit_picture.py flow/spares.tcl)
$(FLOW)/3_4_spares.odb: $(FLOW)/3_4_spares.hash $(FLOW)/3_place.odb $(FLOW)/3_place.def
	@echo "flow: spare plan"
	@python3 flow/spare_plan.py --def $(FLOW)/3_place.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    --slots $(FLOW)/slots.tsv --settings $(SETTINGS) --out $(SPARE_PLAN) > $(FLOW_LOGS)/spare_plan.log 2>&1 \
	    || { tail -n 20 $(FLOW_LOGS)/spare_plan.log; exit 1; }
	$(call stage,spares)

# ------------------------------------------------------------------------------
# Clock tree, routing and repair
# ------------------------------------------------------------------------------

.PHONY: cts route eco final views
cts: $(FLOW)/4_cts.odb
route: $(FLOW)/5_2_route.odb
eco: $(FLOW)/5_3_eco.odb
final: $(FLOW)/6_final.gds $(NETLIST)

$(FLOW)/4_cts.hash: $(FLOW)/3_4_spares.hash FORCE
	$(call hash,$@,$< flow/cts.tcl)
$(FLOW)/4_cts.odb: $(FLOW)/4_cts.hash $(FLOW)/3_4_spares.odb
	$(call stage,cts)

# One M2 and one M3 track per spare group, and more on M2 to M4 in the wide
# groups nearest the registers of the units below, clear of the shapes fixed
# before routing, which the route stage holds under obstructions
export SPARE_TRACKS := $(FLOW)/spare_tracks.tsv
SPARE_WIDE_UNITS    := u_queue. u_stream_out.
SPARE_TRACKS_ARGS    = --tech-lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
                       --plan $(SPARE_PLAN) --settings $(SETTINGS) $(addprefix --wide-unit ,$(SPARE_WIDE_UNITS))

$(SPARE_TRACKS): $(FLOW)/4_cts.def flow/spare_tracks.py flow/free_tracks.py $(SETTINGS) Makefile
	@echo "flow: spare tracks"
	@python3 flow/spare_tracks.py --def $< $(SPARE_TRACKS_ARGS) --out $@.new > $(FLOW_LOGS)/spare_tracks.log 2>&1 \
	    || { tail -n 20 $(FLOW_LOGS)/spare_tracks.log; exit 1; }
	@mv $@.new $@

$(FLOW)/5_2_route.hash: $(FLOW)/4_cts.hash $(SPARE_TRACKS) FORCE
	$(call hash,$@,$< flow/route.tcl flow/spare_tracks.py $(SPARE_TRACKS))
$(FLOW)/5_2_route.odb: $(FLOW)/5_2_route.hash $(FLOW)/4_cts.odb
	$(call stage,route)

# A trial to global route only, judged before detailed routing
.PHONY: global-route
global-route: $(FLOW)/5_2_route.hash $(FLOW)/4_cts.odb
	@echo "flow: global route only"
	@ROUTE_STOP=global $(PNR) flow/route.tcl > $(FLOW_LOGS)/global_route.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/global_route.log; exit 1; }
	@grep "route: stopped after global route" $(FLOW_LOGS)/global_route.log
	@grep -E "^worst slack|^tns" $(FLOW_LOGS)/global_route.log

$(FLOW)/5_3_eco.hash: $(FLOW)/5_2_route.hash FORCE
	$(call hash,$@,$< flow/eco.tcl)
$(FLOW)/5_3_eco.odb: $(FLOW)/5_3_eco.hash $(FLOW)/5_2_route.odb
	$(call stage,eco)

$(FLOW)/6_final.hash: $(FLOW)/5_3_eco.hash FORCE
	$(call hash,$@,$< flow/final.tcl flow/merge_gds.py)
$(FLOW)/6_final.odb: $(FLOW)/6_final.hash $(FLOW)/5_3_eco.odb
	$(call stage,final)
$(FLOW)/6_final.gds: $(FLOW)/6_final.odb
	@klayout -zz -r flow/merge_gds.py -rd def_file=$(FLOW)/6_final.def -rd gds_file=$@ \
	    > $(FLOW_LOGS)/merge_gds.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/merge_gds.log; exit 1; }

# The layout of release 4.2 at the frozen outline (F15) must rebuild byte for
# byte, so that a change made for the compact outline cannot move it unseen.
FROZEN_DEF_SHA := eb9ad82f3bdbe6d616a651f88dccfe783e44d988e3c53d24210e9da5c2f5f03d

.PHONY: final-verified
final-verified: $(SYNTH_FLOW)/6_final.verified

$(SYNTH_FLOW)/6_final.verified: $(SYNTH_FLOW)/6_final.def
	@echo "$(FROZEN_DEF_SHA)  $<" | sha256sum --check --quiet \
	    || { echo "final-verified: the frozen outline's DEF differs from F15, which release 4.2 was signed off on"; exit 1; }
	@touch $@

# ------------------------------------------------------------------------------
# Metal-only fix on a released layout
# ------------------------------------------------------------------------------
# A later release that may change only metal starts from a released final
# database (METAL_BASE, by default this tree's) and the netlist of its new RTL
# (METAL_NETLIST). The stage is not part of the final layout.

METAL_BASE    ?= $(FLOW)/6_final
METAL_NETLIST ?= $(NETLIST)

METAL_CUT_LAYERS    := M1,V1,M2,V2,M3
METAL_FIX_LAYERS    := V1,M2,V2,M3
METAL_ANCHOR_LENGTH := 800

export METAL_START := $(METAL_BASE).odb
export METAL_PATCH := $(FLOW)/metal_patch.tcl

.PHONY: metal check-metal
metal: $(FLOW)/7_5_metal.odb

# The patch: changed registers found by comparing the new netlist with the
# released final netlist, each mapped onto the spare gates nearest its cone
$(FLOW)/metal_patch.tsv: $(FLOW)/metal_patch.tcl
$(FLOW)/metal_patch.tcl: $(METAL_NETLIST) $(METAL_BASE).odb flow/metal_patch.py flow/eco_patch.py
	@mkdir -p $(FLOW_LOGS)
	@python3 flow/metal_patch.py --new $(METAL_NETLIST) --old $(METAL_BASE).v --def $(METAL_BASE).def \
	    $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --out $@.new --table $(FLOW)/metal_patch.tsv > $(FLOW_LOGS)/metal_patch.log 2>&1 \
	    || { tail -n 20 $(FLOW_LOGS)/metal_patch.log; exit 1; }
	@mv $@.new $@

# One stage in four steps: the spares joined in the database, the start wires
# cut back from the pins they leave, the fix nets routed in a scratch design
# with every other wire held, and those routes written into the database.
METAL_SCRIPTS := flow/eco_metal.tcl flow/metal_state.tcl flow/wire_surgery.py flow/eco_metal_route.tcl \
                 flow/route_splice.py flow/route_diff.py flow/eco_metal_final.tcl

$(FLOW)/7_5_metal.hash: $(METAL_BASE).odb $(FLOW)/metal_patch.tcl FORCE
	$(call hash,$@,$(SETTINGS) $(METAL_SCRIPTS) $(PNR_HOOKS) $(FLOW)/metal_patch.tcl $(METAL_BASE).def)
$(FLOW)/7_5_metal.odb: $(FLOW)/7_5_metal.hash
	$(call stage,eco_metal)
	@python3 flow/wire_surgery.py --def $(FLOW)/7_5_metal_edit.def --links $(FLOW)/7_5_metal_links.tsv \
	    --tech-lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --layers $(METAL_CUT_LAYERS) \
	    --anchor-length $(METAL_ANCHOR_LENGTH) --out $(FLOW)/7_5_metal_cut.def \
	    --anchors $(FLOW)/7_5_metal_anchors.tsv --report $(FLOW)/7_5_metal_surgery.tsv \
	    > $(FLOW_LOGS)/wire_surgery.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/wire_surgery.log; exit 1; }
	$(call stage,eco_metal_route)
	@python3 flow/route_splice.py --routes $(FLOW)/7_5_metal_route.def --base $(FLOW)/7_5_metal_cut.def \
	    --nets $(FLOW)/7_5_metal_nets.tsv --out $(FLOW)/7_5_metal_routes.txt \
	    > $(FLOW_LOGS)/route_splice.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/route_splice.log; exit 1; }
	$(call stage,eco_metal_final)

# Every wire and via of the base kept, but on the nets that the fix joins, and
# those changed on the fix's layers alone
check-metal: $(FLOW)/7_5_metal.def
	python3 flow/route_diff.py --before $(METAL_BASE).def --after $(FLOW)/7_5_metal.def --tech-lef $(TECH_LEF) \
	    --nets $(FLOW)/7_5_metal_nets.tsv --allowed-layers $(METAL_FIX_LAYERS) --out $(FLOW)/7_5_metal_changes.tsv

VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_FILES   := $(foreach corner,$(VIEW_CORNERS),$(FLOW)/views/ibiza_gnn_$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(FLOW)/views/ibiza_gnn_$(mode)_$(corner).sdc)) \
                $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(FLOW)/views/ibiza_gnn_$(mode)_$(corner)_top.sdc)) \
                $(FLOW)/views/ibiza_gnn_scan_order.tsv $(FLOW)/views/ibiza_gnn_ports.tsv \
                $(FLOW)/views/ibiza_gnn_spares.tsv $(FLOW)/views/ibiza_gnn_spares_dont_touch.tcl
views:
	@$(MAKE) --no-print-directory -s -j 6 $(VIEW_FILES)

# The views' constraints are the functional ones without port driving cells.
$(FLOW)/views/func_views.sdc: constraints/func.sdc
	@mkdir -p $(dir $@)
	@grep -v '^set_driving_cell' $< > $@

# Each output's max_capacitance is then set to what its driver leaves after
# the port net's wire, which the model writer does not subtract.
CELL_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_$(1)_nldm_*.lib.gz)

$(FLOW)/views/ibiza_gnn_%.lib: $(FLOW)/6_final.odb $(FLOW)/views/func_views.sdc flow/views.tcl flow/view_limits.py checks/liberty.py
	@VIEW_CORNER=$* $(PNR) flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/views_$*.log; exit 1; }
	@python3 flow/view_limits.py --lib $@ --netlist $(FLOW)/6_final.v --spef $(FLOW)/6_final.spef \
	    $(addprefix --cell-lib ,$(call CELL_LIBS,$(shell echo $* | tr a-z A-Z))) >> $(FLOW_LOGS)/views_$*.log 2>&1 \
	    || { tail -n 10 $(FLOW_LOGS)/views_$*.log; exit 1; }

# Mode constraints with the port budgets resolved, one mode and corner a
# session, so that a timing tool without the sign-off installation reads them.
# Each session also keeps the port slacks under the source constraints.
HANDOFF := build/verify/handoff

define view_sdc
$(FLOW)/views/ibiza_gnn_$(1)_$(2).sdc: $(FLOW)/views/ibiza_gnn_ss.lib constraints/$(1).sdc flow/resolve_sdc.tcl flow/view_design.tcl \
    flow/port_facts.tcl
	@mkdir -p $(HANDOFF)
	@SDC_MODE=$(1) VIEW_CORNER=$(2) VIEWS=$(FLOW)/views SLACK_REPORT=$(HANDOFF)/$(1)_$(2)_source.tsv \
	    sta -no_splash -exit flow/resolve_sdc.tcl > $(FLOW_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	    || { tail -n 30 $(FLOW_LOGS)/sdc_$(1)_$(2).log; exit 1; }
$(FLOW)/views/ibiza_gnn_$(1)_$(2)_top.sdc: $(FLOW)/views/ibiza_gnn_$(1)_$(2).sdc
	@test -f $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

# Port table from the abstract, the Liberty views and the netlist
$(FLOW)/views/ibiza_gnn_ports.tsv: $(foreach corner,$(VIEW_CORNERS),$(FLOW)/views/ibiza_gnn_$(corner).lib) flow/port_figures.py
	@python3 flow/port_figures.py --lef $(FLOW)/views/ibiza_gnn.lef \
	    $(foreach corner,$(VIEW_CORNERS),--lib $(FLOW)/views/ibiza_gnn_$(corner).lib) \
	    --netlist $(FLOW)/views/ibiza_gnn.v --out $@ > $(FLOW_LOGS)/views_ports.log 2>&1 \
	    || { tail -n 20 $(FLOW_LOGS)/views_ports.log; exit 1; }

# Scan chain order, traced from the hand-off netlist
$(FLOW)/views/ibiza_gnn_scan_order.tsv: $(FLOW)/views/ibiza_gnn_ss.lib checks/scan_chains.py
	@python3 checks/scan_chains.py --netlist $(FLOW)/views/ibiza_gnn.v --stitch $(FLOW)/scan_chains.tsv \
	    --spares spare_ --facts $(FLOW)/views/ibiza_gnn_scan_chains.tsv --order $@.new > $(FLOW_LOGS)/views_scan.log 2>&1 \
	    || { tail -n 20 $(FLOW_LOGS)/views_scan.log; exit 1; }
	@mv $@.new $@

# Spare cells with their groups, for metal-only fixes
$(FLOW)/views/ibiza_gnn_spares.tsv: $(FLOW)/6_final.odb $(SPARE_PLAN) flow/spare_view.py
	@mkdir -p $(dir $@)
	@printf 'cell\tmaster\ttie\n' > $(FLOW)/spare_reused.tsv
	@python3 flow/spare_view.py --def $(FLOW)/6_final.def --plan $(SPARE_PLAN) \
	    --reused $(FLOW)/spare_reused.tsv --out $@.new \
	    > $(FLOW_LOGS)/views_spares.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/views_spares.log; exit 1; }
	@mv $@.new $@

# Dont_touch of the spare and tie cells and their tie nets, for the hand-off
SPARE_DONT_TOUCH := $(FLOW)/views/ibiza_gnn_spares_dont_touch.tcl

$(SPARE_DONT_TOUCH): $(FLOW)/views/ibiza_gnn_spares.tsv $(FLOW)/views/ibiza_gnn_ss.lib flow/spare_dont_touch.py checks/layout_files.py
	@python3 flow/spare_dont_touch.py --spares $< --netlist $(FLOW)/views/ibiza_gnn.v --out $@.new \
	    > $(FLOW_LOGS)/views_dont_touch.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/views_dont_touch.log; exit 1; }
	@mv $@.new $@

# ------------------------------------------------------------------------------
# Layout files and picture
# ------------------------------------------------------------------------------

# DEF of any saved stage, for the checks and for the picture
$(FLOW)/%.def: $(FLOW)/%.odb
	@DB=$< DEF=$@ $(PNR) flow/write_def.tcl > $(FLOW_LOGS)/$*.def.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$*.def.log; exit 1; }

PICTURE_STAGE ?= 6_final

.PHONY: picture
picture: $(FLOW)/$(PICTURE_STAGE).def
	@DEF=$< PICTURE=$(FLOW)/$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	@echo "picture: $(FLOW)/$(PICTURE_STAGE).png"

# Overflow markers of a saved stage, and its routing resources per layer
$(FLOW)/%_overflow.tsv: $(FLOW)/%.odb flow/route_headroom.tcl
	@HEADROOM_STAGE=$* HEADROOM_MARKERS=$@ $(PNR) flow/route_headroom.tcl > $(FLOW_LOGS)/headroom_$*.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/headroom_$*.log; exit 1; }

IMAGE_RUN ?= F12

# Committed pictures of the final layout, with their generator in the comment
.PHONY: images
images: $(FLOW)/6_final.def $(FLOW)/clock/6_final_ss.tsv
	@$(MAKE) --no-print-directory picture PICTURE_STAGE=6_final
	@convert $(FLOW)/6_final.png -resize 900x -set comment "generated by make images from 6_final.def" runs/images/6_final.png
	@convert $(FLOW)/6_final.png -resize 600x -set comment "generated by make images from 6_final.def" runs/images/6_final_small.png
	@python3 flow/unit_picture.py --def $(FLOW)/6_final.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    --run $(IMAGE_RUN) --out runs/images/placement_units.png \
	    --comment "generated by make images (flow/unit_picture.py) from 6_final.def"
	@python3 flow/gate_picture.py --def $(FLOW)/6_final.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    --gates $(FLOW)/clock/6_final_ss_gates.tsv --sinks $(FLOW)/clock/6_final_ss.tsv --run $(IMAGE_RUN) \
	    --out runs/images/macro_clock_gates.png \
	    --comment "generated by make images (flow/gate_picture.py) from 6_final.def"

# Setup path classes at SS: the worst path to each endpoint with less than
# PATH_SLACK_MAX ps of slack, timed with sign-off's SS parasitics of the
# layout (PATH_SPEF), grouped by start and end unit, and drawn on the layout
PATH_SLACK_MAX ?= 0
PATH_SPEF      ?= $(SIGNOFF_OUT)/parasitics/SS.spef
PATH_OUT       ?= $(FLOW)/paths
PATH_RUN       ?= $(IMAGE_RUN)

.PHONY: path-table
path-table: $(FLOW)/6_final.def
	@test -f $(PATH_SPEF) || { echo "path-table: no parasitics $(PATH_SPEF) (run sign-off first)"; exit 1; }
	@mkdir -p $(PATH_OUT)
	@PATH_DEF=$< PATH_SPEF=$(PATH_SPEF) PATH_CORNER=SS PATH_SLACK_MAX=$(PATH_SLACK_MAX) PATH_REPORT=$(PATH_OUT)/setup_ss.rpt \
	    openroad -exit -no_splash -threads $(THREADS) flow/path_table.tcl > $(PATH_OUT)/path_table.log 2>&1 \
	    || { tail -n 20 $(PATH_OUT)/path_table.log; exit 1; }
	@cat $(PATH_OUT)/setup_ss.rpt.tns
	@python3 flow/path_table.py $(PATH_OUT)/setup_ss.rpt --out $(PATH_OUT)/classes.tsv \
	    --title "$(PATH_RUN), SS, endpoints under $(PATH_SLACK_MAX) ps"
	@python3 flow/path_picture.py --def $< $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    --report $(PATH_OUT)/setup_ss.rpt --labels flow/path_classes.tsv --classes 8 \
	    --title "ibiza_gnn setup path classes at SS, endpoints under $(PATH_SLACK_MAX) ps, run $(PATH_RUN)" \
	    --comment "generated by make path-table (flow/path_picture.py) from $(notdir $<)" --out $(PATH_OUT)/classes.png

# Buffers in front of the macro inputs, release 1.3 beside this layout
.PHONY: macro-input-buffers
macro-input-buffers: $(FLOW)/6_final.odb $(START_1_3).verified
	@python3 flow/macro_input_buffers.py $(START_1_3).v
	@python3 flow/macro_input_buffers.py $(FLOW)/6_final.v

# Free tracks per layer in the overflowed gcells and around each spare group,
# counted from the routed wires
TRACKS_ARGS  = --def $(FLOW)/6_final.def --tech-lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
               --markers $(FLOW)/6_final_overflow.tsv

$(FLOW)/spare_groups.tsv: $(FLOW)/views/ibiza_gnn_spares.tsv
	@awk -F '\t' 'BEGIN { print "group\tx_um\ty_um" } !/^#/ && $$1 != "group" && !seen[$$1]++ { print $$1 "\t" $$3 "\t" $$4 }' $< > $@

# Every held track must be free after routing, and every wide group must keep
# spare_wide_tracks free tracks across its box on each wide layer.
HELD_ARGS = --held $(FLOW)/spare_tracks_routed.tsv --settings $(SETTINGS)

.PHONY: headroom headroom-bad
headroom: $(FLOW)/6_final_overflow.tsv $(FLOW)/spare_groups.tsv
	python3 flow/free_tracks.py $(TRACKS_ARGS) --groups $(FLOW)/spare_groups.tsv $(HELD_ARGS) \
	    --held-out $(FLOW)/free_tracks_held.tsv \
	    --gcell-out $(FLOW)/free_tracks_gcells.tsv --group-out $(FLOW)/free_tracks_groups.tsv \
	    --summary $(FLOW)/free_tracks.txt > $(FLOW_LOGS)/free_tracks.log 2>&1; status=$$?; \
	grep -E "^  (Horizontal|Vertical) markers|Worst group|Held tracks free|^FAIL|^Result" $(FLOW)/free_tracks.txt \
	    || tail -n 5 $(FLOW_LOGS)/free_tracks.log; \
	test $$status -eq 0
	python3 flow/lane_routes.py --groups $(FLOW)/free_tracks_groups.tsv --out $(FLOW)/lane_routes.tsv

# A group over the features 0 macro, whose cells no track can reach, then a
# wire along the first held M2 track of a single group, and an M4 patch over
# the box of the first wide group
headroom-bad: $(FLOW)/6_final_overflow.tsv $(FLOW)/spare_groups.tsv
	@mkdir -p $(SPARE_CASES)
	@printf 'group\tx_um\ty_um\nover_features_0\t56\t40\n' > $(SPARE_CASES)/groups_over_macro.tsv
	@! python3 flow/free_tracks.py $(TRACKS_ARGS) --groups $(SPARE_CASES)/groups_over_macro.tsv \
	    --gcell-out $(SPARE_CASES)/tracks_gcells.tsv --group-out $(SPARE_CASES)/tracks_groups.tsv \
	    --summary $(SPARE_CASES)/tracks.txt > $(SPARE_CASES)/tracks.out 2>&1
	@grep "^FAIL: group over_features_0" $(SPARE_CASES)/tracks.out
	@echo "headroom-bad: the track count failed on a group over a macro"
	@read group track from to <<< $$(awk -F '\t' '$$2 == "M2" && $$3 == "single" && $$4 != "-" \
	    { print $$1, $$4, $$5, $$6; exit }' $(SPARE_TRACKS)); \
	test -n "$$group" || { echo "headroom-bad: no single group holds an M2 track"; exit 1; }; \
	awk -v track=$$track -v from=$$from -v to=$$to '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	    /^END NETS/ { printf "- held_track_bad + ROUTED M2 ( %d %d ) ( %d * ) ;\n", \
	        from * units, track * units, to * units } { print }' $(FLOW)/6_final.def > $(SPARE_CASES)/held_wire.def; \
	! python3 flow/free_tracks.py $(TRACKS_ARGS) --def $(SPARE_CASES)/held_wire.def \
	    --groups $(FLOW)/spare_groups.tsv $(HELD_ARGS) --held-out $(SPARE_CASES)/held_wire_held.tsv \
	    --gcell-out $(SPARE_CASES)/held_wire_gcells.tsv --group-out $(SPARE_CASES)/held_wire_groups.tsv \
	    --summary $(SPARE_CASES)/held_wire.txt > $(SPARE_CASES)/held_wire.out 2>&1 \
	    || { echo "headroom-bad: the held tracks passed with a wire along the M2 track of $$group"; exit 1; }; \
	grep "^FAIL: held M2 track of $$group at $$track um.*(wires)" $(SPARE_CASES)/held_wire.out \
	    || { echo "headroom-bad: the held tracks failed, but not on the M2 track of $$group"; exit 1; }; \
	echo "headroom-bad: the held tracks failed with a wire along the M2 track of $$group"
	@group=$$(awk -F '\t' '$$3 == "wide" { print $$1; exit }' $(SPARE_TRACKS)); \
	test -n "$$group" || { echo "headroom-bad: no wide group in $(SPARE_TRACKS)"; exit 1; }; \
	read x y <<< $$(awk -F '\t' -v group=$$group '$$1 == group { print $$2, $$3 }' $(FLOW)/spare_groups.tsv); \
	awk -v x=$$x -v y=$$y '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	    /^END NETS/ { printf "- wide_box_bad + ROUTED M4 ( %d %d ) RECT ( -7000 -7000 7000 7000 ) ;\n", \
	        x * units, y * units } { print }' $(FLOW)/6_final.def > $(SPARE_CASES)/wide_patch.def; \
	! python3 flow/free_tracks.py $(TRACKS_ARGS) --def $(SPARE_CASES)/wide_patch.def \
	    --groups $(FLOW)/spare_groups.tsv $(HELD_ARGS) --held-out $(SPARE_CASES)/wide_patch_held.tsv \
	    --gcell-out $(SPARE_CASES)/wide_patch_gcells.tsv --group-out $(SPARE_CASES)/wide_patch_groups.tsv \
	    --summary $(SPARE_CASES)/wide_patch.txt > $(SPARE_CASES)/wide_patch.out 2>&1 \
	    || { echo "headroom-bad: wide group $$group passed under an M4 patch"; exit 1; }; \
	grep "^FAIL: wide group $$group has 0 free M4 tracks" $(SPARE_CASES)/wide_patch.out \
	    || { echo "headroom-bad: the track count failed, but not on the M4 tracks of $$group"; exit 1; }; \
	echo "headroom-bad: the track count failed on wide group $$group under an M4 patch"

# ------------------------------------------------------------------------------
# Clock sink tables
# ------------------------------------------------------------------------------

# Arrival and slew at every clock sink of a saved stage, one corner a session
CLOCK_STAGE ?= 6_final

$(FLOW)/clock/$(CLOCK_STAGE)_%.tsv: $(FLOW)/$(CLOCK_STAGE).odb flow/clock_report.tcl
	@mkdir -p $(dir $@)
	@CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$* CLOCK_REPORT=$@ $(PNR) flow/clock_report.tcl \
	    > $(FLOW_LOGS)/clock_$(CLOCK_STAGE)_$*.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/clock_$(CLOCK_STAGE)_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

.PHONY: check-floorplan check-slvt check-slots check-clock check-cases check-final

check-floorplan: $(FLOW)/3_place.def
	python3 checks/floorplan.py --def $(FLOW)/3_place.def --netlist $(NETLIST) --settings $(SETTINGS) --settings $(OUTLINE_SETTINGS)

check-slvt: $(FLOW)/3_place.def
	python3 checks/slvt_share.py $(NETLIST) $(FLOW)/3_place.def

check-slots: $(FLOW)/3_place.def
	python3 checks/slots.py --def $(FLOW)/3_place.def --slots $(FLOW)/slots.tsv --settings $(SETTINGS)

check-clock: $(FLOW)/clock/$(CLOCK_STAGE)_ss.tsv $(FLOW)/clock/$(CLOCK_STAGE)_tt.tsv $(FLOW)/clock/$(CLOCK_STAGE)_ff.tsv
	python3 checks/clock_tree.py --settings $(SETTINGS) --macros 16 $^

# The clock check must fail on the SS table with one register moved to 40 ps
# after the registers' mean midpoint arrival, beyond the skew limit of 33.3 ps
.PHONY: check-clock-bad
check-clock-bad: $(FLOW)/clock/$(CLOCK_STAGE)_ss.tsv
	@awk 'BEGIN { FS = OFS = "\t" } \
	    NR == FNR { if (FNR > 2 && $$2 == "register") { sum += ($$3 + $$4) / 2; count++ } next } \
	    FNR > 2 && $$2 == "register" && !done { shift = sum / count + 40 - ($$3 + $$4) / 2; $$3 += shift; $$4 += shift; done = 1 } \
	    { print }' $< $< > $(FLOW)/clock/bad_ss.tsv
	@! python3 checks/clock_tree.py --settings $(SETTINGS) --macros 16 $(FLOW)/clock/bad_ss.tsv > $(FLOW_LOGS)/clock_bad.log 2>&1 \
	    || { echo "check-clock-bad: the clock check passed a register 40 ps after the mean"; exit 1; }
	@grep -m1 "from the mean" $(FLOW_LOGS)/clock_bad.log
	@echo "check-clock-bad: pass (the late register was found)"

# SLVT share and register slots on the final database, after every repair
check-final: $(NETLIST) $(FLOW)/6_final.def
	python3 checks/slvt_share.py $(NETLIST) $(FLOW)/6_final.def
	python3 checks/slots.py --def $(FLOW)/6_final.def --slots $(FLOW)/slots.tsv --settings $(SETTINGS)

# No open, dead end or ring on the final database, and an open found on a
# copy whose input net of a queue trigger register lost its wire
.PHONY: check-wiring check-wiring-bad
WIRING_CASES    := build/verify/wiring$(if $(filter-out ibiza_gnn,$(OUTLINE)),_$(OUTLINE))
WIRING_REGISTER := u_queue.g_entry\[0\].trigger*

check-wiring: $(FLOW)/6_final.odb
	@WIRING_DB=$< $(PNR) checks/wiring.tcl > $(FLOW_LOGS)/wiring.log 2>&1; status=$$?; \
	  grep "^wiring: \|^PASS\|^FAIL" $(FLOW_LOGS)/wiring.log; exit $$status

check-wiring-bad: $(FLOW)/6_final.odb checks/wire_removed.tcl
	@mkdir -p $(WIRING_CASES)
	@WIRING_DB=$< WIRING_REGISTER='$(WIRING_REGISTER)' WIRING_NAME=$(WIRING_CASES)/net.txt \
	    WIRING_OUT=$(WIRING_CASES)/wire_removed.odb $(PNR) checks/wire_removed.tcl \
	    > $(WIRING_CASES)/wire_removed.log 2>&1 || { tail -n 20 $(WIRING_CASES)/wire_removed.log; exit 1; }
	@grep "^wire removed: " $(WIRING_CASES)/wire_removed.log
	@! WIRING_DB=$(WIRING_CASES)/wire_removed.odb $(PNR) checks/wiring.tcl > $(WIRING_CASES)/wiring_bad.log 2>&1
	@grep -F "Open on $$(cat $(WIRING_CASES)/net.txt)" $(WIRING_CASES)/wiring_bad.log | grep "^wiring: "
	@echo "check-wiring-bad: the wiring check found the removed wire open"

# Spare groups within reach of every logic cell and off the slot sites
.PHONY: check-spares check-spares-bad
SPARE_CASES := build/verify/spares

check-spares: $(FLOW)/6_final.def
	python3 checks/spare_reach.py --def $(FLOW)/6_final.def --settings $(SETTINGS) --slots $(FLOW)/slots.tsv

# The final DEF without the group nearest to the farthest cell
check-spares-bad: $(FLOW)/6_final.def
	@mkdir -p $(SPARE_CASES)
	@group=$$(python3 checks/spare_reach.py --def $(FLOW)/6_final.def --settings $(SETTINGS) \
	    --slots $(FLOW)/slots.tsv | sed -n 's/^farthest .* from group \(g[0-9]*\)$$/\1/p'); \
	test -n "$$group" || { echo "check-spares-bad: no farthest cell reported"; exit 1; }; \
	grep -v -e "^ *- spare_$${group}_" -e "^ *- sparetie_$${group}_" $(FLOW)/6_final.def > $(SPARE_CASES)/group_removed.def; \
	! python3 checks/spare_reach.py --def $(SPARE_CASES)/group_removed.def --settings $(SETTINGS) \
	    --slots $(FLOW)/slots.tsv > $(SPARE_CASES)/group_removed.out; \
	tail -n 1 $(SPARE_CASES)/group_removed.out; echo "check-spares-bad: the reach check failed without group $$group"

# The dont_touch file holds every spare and tie cell of the view and every tie
# net of the netlist exactly once, and the timer holds the same after reading it.
.PHONY: check-spare-dont-touch check-spare-dont-touch-bad
DONT_TOUCH_ARGS = --spares $(FLOW)/views/ibiza_gnn_spares.tsv --netlist $(FLOW)/views/ibiza_gnn.v
DONT_TOUCH_LOAD = openroad -exit -no_splash checks/spare_dont_touch.tcl

check-spare-dont-touch: $(SPARE_DONT_TOUCH)
	@mkdir -p $(SPARE_CASES)
	@rm -f $(SPARE_CASES)/dont_touch_loaded.tsv
	@VIEWS=$(FLOW)/views DONT_TOUCH=$< DONT_TOUCH_LOADED=$(SPARE_CASES)/dont_touch_loaded.tsv \
	    $(DONT_TOUCH_LOAD) > $(SPARE_CASES)/dont_touch_loaded.log 2>&1 \
	    || { tail -n 20 $(SPARE_CASES)/dont_touch_loaded.log; exit 1; }
	python3 checks/spare_dont_touch.py --tcl $< $(DONT_TOUCH_ARGS) --loaded $(SPARE_CASES)/dont_touch_loaded.tsv

# A cell line dropped, an unknown cell and an unparsed line added, no file at
# all, and the unknown cell, which the timer only warns of, missing from its
# dont_touch
check-spare-dont-touch-bad: $(SPARE_DONT_TOUCH)
	@mkdir -p $(SPARE_CASES)
	@cell=$$(awk '/^set_dont_touch \[get_cells / { sub(/\]$$/, "", $$3); print $$3; exit }' $<); \
	test -n "$$cell" || { echo "check-spare-dont-touch-bad: no cell line in $<"; exit 1; }; \
	grep -v -F "[get_cells $$cell]" $< > $(SPARE_CASES)/dont_touch_bad.tcl; \
	printf 'set_dont_touch [get_cells spare_g999_1]\nset_dont_touch spare_g999_2\n' >> $(SPARE_CASES)/dont_touch_bad.tcl; \
	! python3 checks/spare_dont_touch.py --tcl $(SPARE_CASES)/dont_touch_bad.tcl $(DONT_TOUCH_ARGS) \
	    > $(SPARE_CASES)/dont_touch_bad.out \
	    || { echo "check-spare-dont-touch-bad: the check passed a bad file"; exit 1; }; \
	grep "ERROR cell $$cell of the spare view is missing from the file" $(SPARE_CASES)/dont_touch_bad.out \
	    && grep "ERROR cell spare_g999_1 of the file is not in the spare view" $(SPARE_CASES)/dont_touch_bad.out \
	    && grep "unparsed line: set_dont_touch spare_g999_2" $(SPARE_CASES)/dont_touch_bad.out \
	    && tail -n 1 $(SPARE_CASES)/dont_touch_bad.out \
	    || { echo "check-spare-dont-touch-bad: the check failed, but not on each fault"; exit 1; }
	@! python3 checks/spare_dont_touch.py --tcl $(SPARE_CASES)/dont_touch_none.tcl $(DONT_TOUCH_ARGS) \
	    > $(SPARE_CASES)/dont_touch_none.out || { echo "check-spare-dont-touch-bad: the check passed without a file"; exit 1; }
	@grep "^FAIL: .*No such file" $(SPARE_CASES)/dont_touch_none.out
	@grep -v "^set_dont_touch spare_g999_2" $(SPARE_CASES)/dont_touch_bad.tcl > $(SPARE_CASES)/dont_touch_unknown.tcl
	@VIEWS=$(FLOW)/views DONT_TOUCH=$(SPARE_CASES)/dont_touch_unknown.tcl \
	    DONT_TOUCH_LOADED=$(SPARE_CASES)/dont_touch_unknown_loaded.tsv \
	    $(DONT_TOUCH_LOAD) > $(SPARE_CASES)/dont_touch_unknown.log 2>&1 \
	    || { tail -n 20 $(SPARE_CASES)/dont_touch_unknown.log; exit 1; }
	@grep "spare_g999_1' not found" $(SPARE_CASES)/dont_touch_unknown.log
	@! python3 checks/spare_dont_touch.py --tcl $(SPARE_CASES)/dont_touch_unknown.tcl $(DONT_TOUCH_ARGS) \
	    --loaded $(SPARE_CASES)/dont_touch_unknown_loaded.tsv > $(SPARE_CASES)/dont_touch_unknown.out \
	    || { echo "check-spare-dont-touch-bad: the check passed a cell that the timer does not hold"; exit 1; }
	@grep "ERROR cell spare_g999_1 of the file is missing from the timer's dont_touch" $(SPARE_CASES)/dont_touch_unknown.out
	@echo "check-spare-dont-touch-bad: the check failed on each bad file"

# The DEF before routing without the cells of the plan's first group, with a
# wide unit that holds no register, and with more tracks for a wide group than
# its box holds
.PHONY: spare-tracks-bad
spare-tracks-bad: $(FLOW)/4_cts.def
	@mkdir -p $(SPARE_CASES)
	@group=$$(awk -F '\t' 'NR == 2 { print $$1 }' $(SPARE_PLAN)); \
	awk -v group=$$group '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    !(inside && $$2 ~ "^spare(tie)?_" group "_")' $< > $(SPARE_CASES)/tracks_group_removed.def; \
	! python3 flow/spare_tracks.py --def $(SPARE_CASES)/tracks_group_removed.def $(SPARE_TRACKS_ARGS) \
	    --out $(SPARE_CASES)/tracks_group_removed.tsv > $(SPARE_CASES)/tracks_group_removed.out 2>&1 \
	    || { echo "spare-tracks-bad: the track choice passed without group $$group"; exit 1; }; \
	grep "group $$group " $(SPARE_CASES)/tracks_group_removed.out \
	    || { echo "spare-tracks-bad: the track choice failed, but not on group $$group"; exit 1; }; \
	echo "spare-tracks-bad: the track choice failed without group $$group"
	@! python3 flow/spare_tracks.py --def $< $(SPARE_TRACKS_ARGS) --wide-unit u_none. \
	    --out $(SPARE_CASES)/tracks_unit_unknown.tsv > $(SPARE_CASES)/tracks_unit_unknown.out 2>&1 \
	    || { echo "spare-tracks-bad: the track choice passed with a unit of no register"; exit 1; }
	@grep "no register name begins with u_none." $(SPARE_CASES)/tracks_unit_unknown.out
	@echo "spare-tracks-bad: the track choice failed with a unit of no register"
	@sed 's/^set spare_wide_tracks .*/set spare_wide_tracks 1000/' $(SETTINGS) > $(SPARE_CASES)/settings_wide.tcl
	@! python3 flow/spare_tracks.py --def $< $(SPARE_TRACKS_ARGS) --settings $(SPARE_CASES)/settings_wide.tcl \
	    --out $(SPARE_CASES)/tracks_too_wide.tsv > $(SPARE_CASES)/tracks_too_wide.out 2>&1 \
	    || { echo "spare-tracks-bad: the track choice passed with 1000 tracks for a wide group"; exit 1; }
	@grep "wide group g[0-9]* has no span on which 1000 M2 tracks" $(SPARE_CASES)/tracks_too_wide.out
	@echo "spare-tracks-bad: the track choice failed with 1000 tracks for a wide group"

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

# Port slacks of the hand-off netlist under each resolved SDC must equal those
# under its source SDC, and under its top-level form those under the resolved
# SDC. The timing tool here is plain OpenSTA.
define port_slacks
$(HANDOFF)/$(1)_$(2)_resolved.tsv: $(FLOW)/views/ibiza_gnn_$(1)_$(2).sdc checks/port_slacks.tcl flow/port_facts.tcl
	@SLACK_CORNER=$(2) VIEWS=$(FLOW)/views SLACK_SDC=$$< SLACK_REPORT=$$@.new \
	    sta -no_splash -exit checks/port_slacks.tcl > $(HANDOFF)/$(1)_$(2)_resolved.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/$(1)_$(2)_resolved.log; exit 1; }
	@mv $$@.new $$@
$(HANDOFF)/$(1)_$(2)_top.tsv: $(FLOW)/views/ibiza_gnn_$(1)_$(2)_top.sdc checks/port_slacks.tcl flow/port_facts.tcl
	@SLACK_CORNER=$(2) VIEWS=$(FLOW)/views SLACK_SDC=$$< SLACK_REPORT=$$@.new SLEW_REPORT=$(HANDOFF)/$(1)_$(2)_top_slews.tsv \
	    sta -no_splash -exit checks/port_slacks.tcl > $(HANDOFF)/$(1)_$(2)_top.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/$(1)_$(2)_top.log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_slacks,$(mode),$(corner)))))

HANDOFF_TABLES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                      $(HANDOFF)/$(mode)_$(corner)_resolved.tsv $(HANDOFF)/$(mode)_$(corner)_top.tsv))
UNTIMED := checks/untimed_ports.tsv

.PHONY: check-handoff check-handoff-bad
check-handoff: views
	@$(MAKE) --no-print-directory -j 6 $(HANDOFF_TABLES)
	@status=0; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    python3 checks/handoff_sdc.py --sdc $(FLOW)/views/ibiza_gnn_$${mode}_$${corner}.sdc --mode $$mode \
	        --source $(HANDOFF)/$${mode}_$${corner}_source.tsv --resolved $(HANDOFF)/$${mode}_$${corner}_resolved.tsv \
	        --top $(HANDOFF)/$${mode}_$${corner}_top.tsv --untimed $(UNTIMED) || status=1; \
	done; done; exit $$status

# Budgets counted from the clock port instead of the reference register, and
# the reset's hold missing from the list of untimed port checks
check-handoff-bad: $(FLOW)/views/ibiza_gnn_func_ss.sdc
	@sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $(HANDOFF)/func_ss_bad.sdc
	@SLACK_CORNER=ss VIEWS=$(FLOW)/views SLACK_SDC=$(HANDOFF)/func_ss_bad.sdc SLACK_REPORT=$(HANDOFF)/func_ss_bad.tsv \
	    sta -no_splash -exit checks/port_slacks.tcl > $(HANDOFF)/func_ss_bad.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/func_ss_bad.log; exit 1; }
	@! python3 checks/handoff_sdc.py --sdc $(HANDOFF)/func_ss_bad.sdc --mode func --source $(HANDOFF)/func_ss_source.tsv \
	    --resolved $(HANDOFF)/func_ss_bad.tsv --untimed $(UNTIMED) > $(HANDOFF)/func_ss_bad.out
	@tail -n 1 $(HANDOFF)/func_ss_bad.out
	@echo "check-handoff-bad: the check failed on constraints without the reference pin"
	@grep -v -P "^func\trst_n\thold" $(UNTIMED) > $(HANDOFF)/untimed_bad.tsv
	@! python3 checks/handoff_sdc.py --sdc $(FLOW)/views/ibiza_gnn_func_ss.sdc --mode func \
	    --source $(HANDOFF)/func_ss_source.tsv --resolved $(HANDOFF)/func_ss_resolved.tsv \
	    --untimed $(HANDOFF)/untimed_bad.tsv > $(HANDOFF)/untimed_bad.out
	@grep "rst_n hold: .*not listed as untimed" $(HANDOFF)/untimed_bad.out
	@echo "check-handoff-bad: the check failed on a port without slack that is not listed"

# ------------------------------------------------------------------------------
# Timing model check
# ------------------------------------------------------------------------------

# The model of each corner, instantiated in a top netlist, against the flat
# netlist and SPEF, both under the top-level form of the functional
# constraints. The tolerance of each port is derived in the integration notes.
MODEL        := build/verify/model
MODEL_DRIVER := $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) .*/\1/p' constraints/func.sdc)
NLDM         := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(MODEL)/top.v: $(FLOW)/views/ibiza_gnn_ss.lib checks/model_top.py
	@mkdir -p $(MODEL)
	@python3 checks/model_top.py --netlist $(FLOW)/views/ibiza_gnn.v --out $@

define model_runs
$(MODEL)/func_$(1)_model.tsv: $(FLOW)/views/ibiza_gnn_func_$(1)_top.sdc $(FLOW)/views/ibiza_gnn_$(1).lib $(MODEL)/top.v \
    checks/model_slacks.tcl flow/port_facts.tcl
	@SLACK_CORNER=$(1) VIEWS=$(FLOW)/views MODEL_LIB=$(FLOW)/views/ibiza_gnn_$(1).lib TOP_NETLIST=$(MODEL)/top.v \
	    SLACK_SDC=$$< SLACK_REPORT=$$@.new SLEW_REPORT=$(MODEL)/func_$(1)_model_slews.tsv \
	    sta -no_splash -exit checks/model_slacks.tcl > $(MODEL)/func_$(1)_model.log 2>&1 \
	    || { tail -n 20 $(MODEL)/func_$(1)_model.log; exit 1; }
	@mv $$@.new $$@
$(MODEL)/func_$(1)_facts.tsv: $(FLOW)/views/ibiza_gnn_func_$(1).sdc checks/model_facts.tcl flow/port_facts.tcl
	@mkdir -p $(MODEL)
	@grep -v '^set_driving_cell' $$< > $(MODEL)/func_$(1)_views.sdc
	@SLACK_CORNER=$(1) VIEWS=$(FLOW)/views SLACK_SDC=$(MODEL)/func_$(1)_views.sdc FACT_REPORT=$$@.new \
	    CLOCK_DRIVER=$(MODEL_DRIVER) sta -no_splash -exit checks/model_facts.tcl > $(MODEL)/func_$(1)_facts.log 2>&1 \
	    || { tail -n 20 $(MODEL)/func_$(1)_facts.log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_runs,$(corner))))

MODEL_TABLES := $(foreach corner,$(VIEW_CORNERS),$(MODEL)/func_$(corner)_model.tsv $(MODEL)/func_$(corner)_facts.tsv)

.PHONY: check-model check-model-bad
check-model: views
	@$(MAKE) --no-print-directory -j 6 $(MODEL_TABLES) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/func_$(corner)_top.tsv)
	@status=0; \
	for corner in SS TT FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    python3 checks/model_check.py --mode func --corner $$corner --lib $(FLOW)/views/ibiza_gnn_$$lower.lib \
	        --driver-lib $$(ls $(NLDM)/asap7sc7p5t_INVBUF_LVT_$${corner}_nldm_*.lib.gz | head -n 1) \
	        $$(for lib in $(NLDM)/asap7sc7p5t_INVBUF_*VT_$${corner}_nldm_*.lib.gz; do printf -- '--cell-lib %s ' $$lib; done) \
	        --sdc $(FLOW)/views/ibiza_gnn_func_$${lower}_top.sdc \
	        --flat $(HANDOFF)/func_$${lower}_top.tsv --flat-slews $(HANDOFF)/func_$${lower}_top_slews.tsv \
	        --model $(MODEL)/func_$${lower}_model.tsv --model-slews $(MODEL)/func_$${lower}_model_slews.tsv \
	        --facts $(MODEL)/func_$${lower}_facts.tsv --untimed $(UNTIMED) --detail $(MODEL)/func_$${lower}_detail.tsv \
	        || status=1; \
	done; exit $$status

# A copy of the SS model with one output's late clock-to-output arc moved by
# 2.5 times that port's tolerance, and the original models without their
# output load limits
MODEL_BAD     := $(MODEL)/bad
MODEL_BAD_PIN := m_axis_tdata[0]

check-model-bad: check-model
	@mkdir -p $(MODEL_BAD)
	@python3 checks/model_shift.py --lib $(FLOW)/views/ibiza_gnn_ss.lib --pin '$(MODEL_BAD_PIN)' \
	    --detail $(MODEL)/func_ss_detail.tsv --out $(MODEL_BAD)/ibiza_gnn_ss.lib
	@SLACK_CORNER=ss VIEWS=$(FLOW)/views MODEL_LIB=$(MODEL_BAD)/ibiza_gnn_ss.lib TOP_NETLIST=$(MODEL)/top.v \
	    SLACK_SDC=$(FLOW)/views/ibiza_gnn_func_ss_top.sdc SLACK_REPORT=$(MODEL_BAD)/func_ss_model.tsv \
	    SLEW_REPORT=$(MODEL_BAD)/func_ss_model_slews.tsv sta -no_splash -exit checks/model_slacks.tcl \
	    > $(MODEL_BAD)/func_ss_model.log 2>&1 || { tail -n 20 $(MODEL_BAD)/func_ss_model.log; exit 1; }
	@! python3 checks/model_check.py --mode func --corner SS --lib $(MODEL_BAD)/ibiza_gnn_ss.lib \
	    --driver-lib $$(ls $(NLDM)/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib.gz | head -n 1) \
	    $$(for lib in $(NLDM)/asap7sc7p5t_INVBUF_*VT_SS_nldm_*.lib.gz; do printf -- '--cell-lib %s ' $$lib; done) \
	    --sdc $(FLOW)/views/ibiza_gnn_func_ss_top.sdc --flat $(HANDOFF)/func_ss_top.tsv \
	    --flat-slews $(HANDOFF)/func_ss_top_slews.tsv --model $(MODEL_BAD)/func_ss_model.tsv \
	    --model-slews $(MODEL_BAD)/func_ss_model_slews.tsv --facts $(MODEL)/func_ss_facts.tsv --untimed $(UNTIMED) \
	    > $(MODEL_BAD)/shifted.out
	@grep -F 'ERROR $(MODEL_BAD_PIN) setup' $(MODEL_BAD)/shifted.out
	@echo "check-model-bad: the model check failed on the moved arc of $(MODEL_BAD_PIN)"

# ------------------------------------------------------------------------------
# Shift mode on the hand-off netlist
# ------------------------------------------------------------------------------

# Every endpoint that sign-off times in shift must be timed by plain OpenSTA
# under the top-level form of the shift constraints, and scan_en must reach
# every scan flop's and clock gate's test enable.
SHIFT_SIGNOFF ?= $(SIGNOFF_OUT)/ibiza_gnn/timing/shift

.PHONY: check-shift
check-shift: views
	@mkdir -p $(HANDOFF)
	@$(MAKE) --no-print-directory -j 3 $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/shift_$(corner)_timing.tsv)
	@status=0; \
	for corner in SS TT FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    python3 checks/shift_check.py --corner $$corner --timing $(HANDOFF)/shift_$${lower}_timing.tsv \
	        --signoff $(SHIFT_SIGNOFF)/$$corner/sta.tsv || status=1; \
	done; exit $$status

# One test enable that scan_en does not reach, and sign-off's facts without
# one timed endpoint
.PHONY: check-shift-bad
check-shift-bad: check-shift
	@awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "scan_en" && $$2 == "reached" { $$3 = $$3 - 1 } { print }' \
	    $(HANDOFF)/shift_ss_timing.tsv > $(HANDOFF)/shift_ss_bad.tsv
	@printf 'unreached\tu_none/SE\t1\n' >> $(HANDOFF)/shift_ss_bad.tsv
	@! python3 checks/shift_check.py --corner SS --timing $(HANDOFF)/shift_ss_bad.tsv --signoff $(SHIFT_SIGNOFF)/SS/sta.tsv \
	    > $(HANDOFF)/shift_ss_bad.out
	@grep "ERROR scan_en reaches" $(HANDOFF)/shift_ss_bad.out
	@awk -F '\t' '$$1 == "slack" && $$2 == "max" && !dropped { dropped = 1; next } { print }' \
	    $(SHIFT_SIGNOFF)/SS/sta.tsv > $(HANDOFF)/shift_ss_signoff_bad.tsv
	@! python3 checks/shift_check.py --corner SS --timing $(HANDOFF)/shift_ss_timing.tsv \
	    --signoff $(HANDOFF)/shift_ss_signoff_bad.tsv > $(HANDOFF)/shift_ss_signoff_bad.out
	@grep "ERROR .* setup endpoints timed against" $(HANDOFF)/shift_ss_signoff_bad.out
	@echo "check-shift-bad: the shift check failed on an unreached test enable and on a missing endpoint"

$(HANDOFF)/shift_%_timing.tsv: $(FLOW)/views/ibiza_gnn_shift_%_top.sdc checks/shift_timing.tcl
	@SLACK_CORNER=$* VIEWS=$(FLOW)/views SLACK_SDC=$< FACT_REPORT=$@.new \
	    sta -no_splash -exit checks/shift_timing.tcl > $(HANDOFF)/shift_$*_timing.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/shift_$*_timing.log; exit 1; }
	@mv $@.new $@

# Each own check must fail on its bad case.
check-cases:
	@! python3 checks/slvt_share.py tests/cases/slvt_heavy.v
	@! python3 checks/slots.py --def tests/cases/slots_moved.def --slots tests/cases/slots_moved.tsv --settings $(SETTINGS)
	@! python3 checks/floorplan.py --def tests/cases/floorplan_bad.def --netlist tests/cases/floorplan_bad.v --settings $(SETTINGS) --settings $(OUTLINE_SETTINGS)
	@! python3 checks/clock_tree.py --settings $(SETTINGS) --macros 16 tests/cases/clock_macros_late.tsv
	@echo "check-cases: every own check failed on its bad case"

# ------------------------------------------------------------------------------
# Simulation, equivalence and scan shift
# ------------------------------------------------------------------------------

include tools/sim.mk tools/equiv.mk tools/scan.mk power.mk

# ==============================================================================
# Sign-off
# ==============================================================================

# Builds both outlines from the checkout, the frozen one checked by its DEF
# hash, and release 3.1 for the frozen check, runs the sign-off command on
# each configuration with the release bars and every own check of both
# layouts, and fails if any of them fails. COMPACT_FLAGS sets the compact
# configuration's bars apart, for a compact outline that stays open.
SIGNOFF_OUT   ?= build/signoff
SIGNOFF_FLAGS ?= --release

# The compact outline overflows at global route in all three arrangements
# (signoff/pending), so it is built to its placed database only, and its
# configuration runs without the release bars.
COMPACT_FLAGS ?=
COMPACT_BUILD ?= place-def

.PHONY: signoff signoff-own
signoff: final final-verified views release-3.1
	@$(MAKE) --no-print-directory OUTLINE=ibiza_gnn_compact $(COMPACT_BUILD)
	@status=0; \
	signoff run signoff/ibiza_gnn.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ibiza_gnn || status=1; \
	signoff run signoff/ibiza_gnn_compact.toml $(COMPACT_FLAGS) --out $(SIGNOFF_OUT)/ibiza_gnn_compact || status=1; \
	$(MAKE) --no-print-directory -k signoff-own || status=1; \
	$(MAKE) --no-print-directory -k signoff-own-placed OUTLINE=ibiza_gnn_compact || status=1; \
	exit $$status

signoff-own: check-floorplan check-slvt check-slots check-final check-spares check-spares-bad spare-tracks-bad \
    check-clock check-clock-bad check-cases check-wiring check-wiring-bad headroom headroom-bad \
    equiv equiv-planted-bad scan-sim check-handoff check-handoff-bad check-model check-model-bad check-shift check-shift-bad \
    check-spare-dont-touch check-spare-dont-touch-bad

# The own checks of an outline that has only its placed database
.PHONY: signoff-own-placed
signoff-own-placed: check-floorplan check-slvt check-slots

# ==============================================================================
# Continuous integration
# ==============================================================================

include ci.mk

# ==============================================================================
# Housekeeping
# ==============================================================================

.PHONY: tool-versions clean-flow
tool-versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(FLOW)
