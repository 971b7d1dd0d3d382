# ==============================================================================
# Makefile
# Build, implementation flow and checks of the sampler
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# ==============================================================================
# Implementation flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

LEVEL    ?= drs
LANES    ?= 8
THREADS  ?= 8
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW     := $(CURDIR)/build/flow

# The last whole sign-off run of the level, which the reports read
SIGNOFF_RUN = build/signoff/$(LEVEL)

# Every run takes the same number of cores, so that runs repeat exactly.
# FIRST_CORE moves a second run beside the first.
FIRST_CORE ?= 0
PINNED := taskset -c $(FIRST_CORE)-$(shell expr $(FIRST_CORE) + $(THREADS) - 1)

RTL := rtl/drs_pkg.sv $(filter-out rtl/drs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(CURDIR)/constraints/drs.sdc

# Synthesis maps to RVT and LVT; SLVT is added only where timing needs it.
SYNTH_VT := R L
VT_ALL   := R L SL

# Small cells are barred against congestion. Flops are limited to those with a
# scan twin of the same output (DFFHQN to SDFH), and clock gates come from the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

LIB_DIR := $(PLATFORM)/lib/NLDM
LEF_DIR := $(PLATFORM)/lef

# SS at 0.63 V and 100 C, by threshold; the first Vt named sets the time unit.
liberty_ss = $(foreach vt,$(1), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
liberty_ff = $(foreach vt,$(1), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib)

MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram_256x128.lef
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT_ALL),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SS_LIBS := $(call liberty_ss,$(VT_ALL)) $(MACRO_LIBS)
FF_LIBS := $(call liberty_ff,$(VT_ALL)) $(MACRO_LIBS)

include tools/flow.mk

# Each stage keeps a key of its inputs' content and of its command line, and
# runs again only when the key changes. $(1) key file, $(2) files, $(3) text.
define content_key
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(notdir $(1))"; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_NETLIST := $(FLOW)/synth/drs.v

$(FLOW)/keys/synth: FORCE
	$(call content_key,$@,$(RTL) $(SDC) tools/synth.tcl,$(run_synth))

$(SYNTH_NETLIST): $(FLOW)/keys/synth
	@mkdir -p $(FLOW)/synth
	@$(run_synth)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Floorplan computation
# ------------------------------------------------------------------------------

PLAN := $(FLOW)/floorplan/plan.tcl
PLAN_COMMAND = python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) \
  --tcl $(PLAN) --json $(FLOW)/floorplan/plan.json

$(FLOW)/keys/plan: $(SYNTH_NETLIST) FORCE
	$(call content_key,$@,$(SYNTH_NETLIST) flow/floorplan.py,$(PLAN_COMMAND))

$(PLAN): $(FLOW)/keys/plan
	@mkdir -p $(FLOW)/floorplan
	@$(PLAN_COMMAND)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

STAGE_ENV = NETLIST="$(SYNTH_NETLIST)" PLAN="$(PLAN)"
STAGE_COMMON := flow/common.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(SDC)

# $(1) stage, $(2) database or file that it starts from
define layout_stage
$(FLOW)/keys/$(1): $(2) FORCE
	$$(call content_key,$$@,$(2) flow/$(1).tcl $(STAGE_COMMON),$$(call run_stage,flow/$(1).tcl,$(FLOW)/$(1).log) $$(DONT_USE))

$(FLOW)/$(1).odb: $(FLOW)/keys/$(1)
	@$$(call run_stage,flow/$(1).tcl,$(FLOW)/$(1).log)
endef

$(eval $(call layout_stage,1_floorplan,$(PLAN) $(SYNTH_NETLIST)))
$(eval $(call layout_stage,2_taps,$(FLOW)/1_floorplan.odb))
$(eval $(call layout_stage,3_grid,$(FLOW)/2_taps.odb))
$(eval $(call layout_stage,4_scan_swap,$(FLOW)/3_grid.odb))
$(eval $(call layout_stage,5_global_place,$(FLOW)/4_scan_swap.odb))
$(eval $(call layout_stage,6_spare_cells,$(FLOW)/5_global_place.odb))
$(eval $(call layout_stage,7_scan_stitch,$(FLOW)/6_spare_cells.odb))
$(eval $(call layout_stage,8_detail_place,$(FLOW)/7_scan_stitch.odb))

.PHONY: floorplan taps grid scan_swap global_place spare_cells scan_stitch detail_place
floorplan:    $(FLOW)/1_floorplan.odb
taps:         $(FLOW)/2_taps.odb
grid:         $(FLOW)/3_grid.odb
scan_swap:    $(FLOW)/4_scan_swap.odb
global_place: $(FLOW)/5_global_place.odb
spare_cells:  $(FLOW)/6_spare_cells.odb
scan_stitch:  $(FLOW)/7_scan_stitch.odb
detail_place: $(FLOW)/8_detail_place.odb

PLACED := 8_detail_place

# Clock tree, routing, final views and the project's own checks
include tools/backend.mk
include tools/handoff.mk
include tools/bench.mk
include tools/proof.mk

# ------------------------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------------------------

.PHONY: flow-checks floorplan-check equivalence placed-report trial-report placed-picture endpoint-count

flow-checks: $(FLOW)/$(PLACED).odb
	@$(call run_stage,flow/checks.tcl,$(FLOW)/checks.log,CHECK_STAGE=$(PLACED)) \
	  || { grep -E '^(FAIL|checks)' $(FLOW)/checks.log; exit 1; }
	@grep -E '^checks' $(FLOW)/checks.log

floorplan-check: $(FLOW)/$(PLACED).odb
	@python3 scripts/check_floorplan.py --self-test > $(FLOW)/floorplan/self_test.txt
	@python3 scripts/check_floorplan.py --def $(FLOW)/$(PLACED).def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --plan $(FLOW)/floorplan/plan.json --settings flow/settings.tcl --chains $(FLOW)/scan_chains.txt \
	  | tee $(FLOW)/floorplan/check.txt

equivalence: $(FLOW)/$(PLACED).odb
	$(call run_equivalence,$(FLOW)/$(PLACED).v,$(FLOW)/equivalence)

placed-report: $(FLOW)/$(PLACED).odb
	@$(call run_stage,flow/report_placed.tcl,$(FLOW)/reports.log,REPORT_STAGE=$(PLACED) REPORT_DIR=$(FLOW)/reports)
	@cat $(FLOW)/reports/timing.txt $(FLOW)/reports/cells.txt

# Placed slack of every record bank's command, write data, gate enable and
# read, of the late stages and of each write-data pin of the state pair
trial-report: $(FLOW)/$(PLACED).odb
	@$(call run_stage,flow/report_trial.tcl,$(FLOW)/reports/trial.log,REPORT_STAGE=$(PLACED) REPORT_DIR=$(FLOW)/reports)
	@cat $(FLOW)/reports/trial.txt
	@head -n 6 $(FLOW)/reports/trial_wd_in.tsv

# Setup endpoints of the placed design under a slack bound (ps, 0 for the
# failing ones), counted by pipeline stage and by where their worst path starts
ENDPOINT_SLACK ?= 0

endpoint-count: $(FLOW)/$(PLACED).odb
	@mkdir -p $(FLOW)/reports
	@$(call run_stage,flow/report_endpoints.tcl,$(FLOW)/reports/endpoints.log,REPORT_STAGE=$(PLACED) REPORT_TSV=$(FLOW)/reports/endpoints.tsv REPORT_SLACK_MAX=$(ENDPOINT_SLACK))
	@grep -E '^(worst|tns|endpoints)' $(FLOW)/reports/endpoints.log
	@python3 scripts/endpoint_stages.py $(FLOW)/reports/endpoints.tsv | tee $(FLOW)/reports/endpoint_stages.txt

# $(1) DEF, $(2) picture, $(3) um per pixel
picture = $(call run_viewer,flow/picture.tcl,$(2:.png=.log),PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=$(3))

placed_picture = $(call run_viewer,flow/picture_placed.tcl,$(2:.png=.log),PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=$(3))

# Cells smaller than a pixel are not drawn, so the small copy is scaled down
# from the full picture.
placed-picture: $(FLOW)/$(PLACED).odb
	@$(call placed_picture,$(FLOW)/$(PLACED).def,$(FLOW)/layout_placed.png,0.2)
	@mkdir -p doc && convert $(FLOW)/layout_placed.png -resize 640x -colors 16 $(FLOW)/layout_placed_small.png
	@cp $(FLOW)/layout_placed_small.png doc/layout_placed.png

# ------------------------------------------------------------------------------
# Picture of the units
# ------------------------------------------------------------------------------

# Reads the final layout as it lies and never rebuilds it.
UNITS_DIR := $(CURDIR)/build/pictures-unit
UNITS_DOC := doc/layout_units.png
UNITS_PNG := $(UNITS_DIR)/drs_units.png

run_unit_picture = python3 flow/picture_units.py --def $(FINAL_DEF) --netlist $(FINAL_V) \
  --lef $(CELL_LEFS) $(MACRO_LEFS) --png $(UNITS_PNG) --table $(UNITS_PNG:.png=.tsv) > $(UNITS_PNG:.png=.txt) \
  && convert $(UNITS_PNG) -resize 900x $(UNITS_PNG:.png=_small.png)

$(UNITS_DIR)/keys/units: FORCE
	$(call content_key,$@,$(FINAL_DEF) $(FINAL_V) flow/picture_units.py scripts/netlist.py,$(run_unit_picture))

# The copy in doc/ is scaled down to 64 colours.
$(UNITS_PNG): $(UNITS_DIR)/keys/units
	@$(run_unit_picture)
	@cat $(UNITS_PNG:.png=.txt)
	@convert $(UNITS_PNG) -resize 900x -colors 64 -strip $(UNITS_DOC)

.PHONY: unit-picture
unit-picture: $(UNITS_PNG)

# ------------------------------------------------------------------------------
# CI: flow through placement, equivalence, early sign-off
# ------------------------------------------------------------------------------

.PHONY: ci-flow
ci-flow:
	@$(MAKE) --no-print-directory flow-checks
	@$(MAKE) --no-print-directory floorplan-check
	@$(MAKE) --no-print-directory equivalence
	$(PINNED) signoff run signoff/$(LEVEL).toml --early $(FLOW)/$(PLACED).def --out $(dir $(FLOW))signoff-early

# Runs a script of one's own in the layout tool with the stage settings, as in
# make layout-script SCRIPT=report.tcl LOG=report.log
.PHONY: layout-script
layout-script:
	$(call run_stage,$(SCRIPT),$(or $(LOG),$(FLOW)/script.log))

# ==============================================================================
# ECO stage
# ==============================================================================

# A functional change to a signed-off layout is made on its routed database,
# so that the frozen RTL and scripts still rebuild the release. The RTL and
# test changes are patches in eco/NAME/, applied to a copy under build/NAME.
# The copy is synthesised with the release's script, and flow/eco.tcl copies
# the cone of the changed register, cut at a kept net, into the final
# database with every existing cell locked, and routes the changed nets.
# ECO 1 of release 1.1 (commit 72a9d6c) was made this way; its patches and
# sign-off configuration stay in that commit. The patches of ECO 2 make the
# sources of release 1.6, which has a layout of its own below.

ECO          ?= eco2
ECO_REGISTER ?=
ECO_NET      ?=
ECO_DIR      := $(CURDIR)/build/$(ECO)
ECO_SRC      := $(ECO_DIR)/design
ECO_PATCHES   = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_NETLIST  := $(ECO_DIR)/synth/drs.v
ECO_CONE     := $(ECO_DIR)/cone/cone.tcl
ECO_DEF      := $(ECO_DIR)/final/drs.def
ECO_GDS      := $(ECO_DIR)/final/drs.gds

include tools/eco.mk

eco_needs = $(if $(and $(ECO),$(ECO_PATCHES)),,$(error ECO=NAME with patches in eco/NAME/ is required))

ECO_SOURCES = $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' | sort) design.json
# ECO 2 keeps the locked testbench and its release 1.6 cases at the root, and
# only its RTL comes from the copy.
ECO_COPY_OPTIONS = $(if $(filter eco2,$(ECO)),--bench-at-root 1.6)
eco_copy = python3 scripts/eco_copy.py --out $(ECO_SRC) $(foreach patch,$(ECO_PATCHES),--patch $(patch)) $(ECO_COPY_OPTIONS)

$(ECO_DIR)/keys/design: FORCE
	$(eco_needs)
	$(call content_key,$@,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_copy.py,$(eco_copy))

$(ECO_SRC)/design.json: $(ECO_DIR)/keys/design
	@$(eco_copy)

$(ECO_DIR)/keys/synth: $(ECO_SRC)/design.json FORCE
	$(call content_key,$@,$(ECO_RTL) $(SDC) tools/synth.tcl,$(run_eco_synth))

$(ECO_NETLIST): $(ECO_DIR)/keys/synth
	@mkdir -p $(@D)
	@$(run_eco_synth)

run_eco_cone = python3 flow/eco_cone.py --netlist $(ECO_NETLIST) --net '$(ECO_NET)' \
  --register '$(ECO_REGISTER)' --tcl $(ECO_CONE) > $(ECO_DIR)/cone/cone.txt

$(ECO_DIR)/keys/cone: $(ECO_NETLIST) FORCE
	$(call content_key,$@,$(ECO_NETLIST) flow/eco_cone.py,$(run_eco_cone))

$(ECO_CONE): $(ECO_DIR)/keys/cone
	@mkdir -p $(@D)
	@$(run_eco_cone)
	@cat $(ECO_DIR)/cone/cone.txt

$(ECO_DIR)/keys/layout: $(FINAL_DEF) $(ECO_CONE) FORCE
	$(call content_key,$@,$(FINAL_DB) $(BACKEND)/final/drs.spef $(ECO_CONE) $(SDC) flow/eco.tcl $(BACKEND_COMMON),$(run_eco_layout))

$(ECO_DEF): $(ECO_DIR)/keys/layout
	@mkdir -p $(@D)
	@$(run_eco_layout)

run_eco_gds = $(PINNED) $(PYTHON_EXE) flow/gds.py --def $(ECO_DEF) --tech $(KLAYOUT_TECH) \
  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty ^fakeram \
  --output $(ECO_GDS) > $(ECO_DIR)/final/gds.log 2>&1

$(ECO_GDS): $(ECO_DEF)
	$(run_eco_gds)

.PHONY: eco-design eco-synth eco-cone eco-layout eco-gds
eco-design: $(ECO_SRC)/design.json
eco-synth:  $(ECO_NETLIST)
eco-cone:   $(ECO_CONE)
eco-layout: $(ECO_DEF)
eco-gds:    $(ECO_GDS)

# ==============================================================================
# Release 1.6: the ECO 2 rule in a layout of its own
# ==============================================================================

# The level drs_eco2 runs the stages above on the patched copy of the sources
# that eco2-design writes, with the settings of release 1.5, into its own build
# folders: make eco2-TARGET makes TARGET of release 1.6, as in make eco2-gds.
# The spare-cell change that first delivered the rule on the release 1.5
# layout (flow/eco2_patch.py, flow/eco_spares.tcl and eco/eco2/patch.txt) is
# built at commit 35ad927 and is not part of this build.
ECO2        := $(CURDIR)/build/eco2
ECO2_SRC    := $(ECO2)/design
ECO2_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))')
ECO2_VARS    = LEVEL=drs_eco2 FLOW=$(ECO2)/flow BACKEND=$(ECO2)/backend HANDOFF=$(ECO2)/handoff RTL="$(ECO2_RTL)" \
  REPORT_DIR=$(ECO2)/reports UNITS_DIR=$(ECO2)/pictures-unit UNITS_DOC=$(ECO2)/pictures-unit/drs_units_doc.png \
  GATING_DIR=$(ECO2)/gating-report POWER_DIR=$(ECO2)/power-analysis HANDOFF_COMMIT_DIR=handoff/eco2

.PHONY: eco2-design
eco2-design:
	@$(MAKE) --no-print-directory eco-design ECO=eco2

eco2-%: eco2-design
	@$(MAKE) --no-print-directory $* $(ECO2_VARS)

# The abstract and pin order of release 1.6 are those of release 1.5, so only
# its timing views and constraints are committed apart.
.PHONY: eco2-handoff-commit
eco2-handoff-commit: eco2-handoff
	mkdir -p handoff/eco2
	cp $(addprefix $(ECO2)/handoff/,drs_ss.lib drs_tt.lib drs_ff.lib drs.sdc) handoff/eco2/

# Sign-off of release 1.6 with the project's own checks, and the checks of its
# abstract and pin order against release 1.5 (commit 780a64b)
.PHONY: eco2-signoff
eco2-signoff: eco2-gds eco2-handoff
	status=0; \
	$(PINNED) signoff run signoff/drs_eco2.toml $(SIGNOFF_ARGS) --out build/signoff/drs_eco2 || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks eco2-floorplan-check eco2-handoff-check eco2-pin-check || status=1; \
	$(MAKE) --no-print-directory eco2-lef-compare BASE_RELEASE=780a64b || status=1; \
	$(MAKE) --no-print-directory eco2-layout-reports eco2-gating-report || status=1; \
	exit $$status

# ==============================================================================
# Release 1.7: derivative with 256 x 128 record banks
# ==============================================================================

# The level drs_wide runs the stages above with its own sources, from its own
# design description, into its own build folders: make wide-TARGET makes
# TARGET of the derivative, as in make wide-global_place.
WIDE        := $(CURDIR)/build/wide
WIDE_DESIGN := wide/design.json
WIDE_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WIDE_DESIGN)"))["files"]))')
WIDE_VARS    = LEVEL=drs_wide FLOW=$(WIDE)/flow BACKEND=$(WIDE)/backend HANDOFF=$(WIDE)/handoff RTL="$(WIDE_RTL)" \
  REPORT_DIR=$(WIDE)/reports UNITS_DIR=$(WIDE)/pictures-unit UNITS_DOC=doc/layout_units_wide.png \
  GATING_DIR=$(WIDE)/gating-report POWER_DIR=$(WIDE)/power-analysis HANDOFF_COMMIT_DIR=handoff/wide \
  LEVEL_SETTINGS=flow/settings_wide.tcl CLOCK_MACROS=10

wide-%:
	@$(MAKE) --no-print-directory $* $(WIDE_VARS)

# Sign-off of release 1.7 with the project's own checks, the reports of the
# documents and the checks of its abstract against release 1.5 (commit 780a64b)
.PHONY: wide-signoff
wide-signoff: wide-gds wide-handoff
	status=0; \
	$(PINNED) signoff run signoff/drs_wide.toml $(SIGNOFF_ARGS) --out build/signoff/drs_wide || status=1; \
	$(MAKE) --no-print-directory $(WIDE_VARS) own-checks floorplan-check handoff-check pin-check || status=1; \
	$(MAKE) --no-print-directory $(WIDE_VARS) lef-compare BASE_RELEASE=780a64b || status=1; \
	$(MAKE) --no-print-directory $(WIDE_VARS) layout-reports gating-report || status=1; \
	exit $$status

# Standard-cell power of release 1.7 against release 1.5 by unit and cell
# class, from the instance power of both levels' sign-off runs and the unit
# map of the unit pictures. It reads both runs, so it follows make signoff.
UNITS_BASE_RUN  ?= build/signoff/drs
UNITS_WIDE_RUN  ?= build/signoff/drs_wide
UNITS_POWER_DIR := $(WIDE)/power-analysis

.PHONY: wide-power-units
wide-power-units:
	@mkdir -p $(UNITS_POWER_DIR)
	python3 scripts/power_units.py --self-test > $(UNITS_POWER_DIR)/power_units_self_test.txt \
	  || { cat $(UNITS_POWER_DIR)/power_units_self_test.txt; exit 1; }
	python3 scripts/power_units.py --run 1.5 $(UNITS_BASE_RUN) $(FINAL_DEF) \
	  --run 1.7 $(UNITS_WIDE_RUN) $(WIDE)/backend/final/drs.def \
	  --instances $(UNITS_POWER_DIR)/power_units.tsv | tee $(UNITS_POWER_DIR)/power_units.rst

# ==============================================================================
# Tests
# ==============================================================================

# The reference model's own tests, then the testbench with its coverage and
# mutants through sign-off, then the flow through placement with its checks.
.PHONY: test model-test bench-check wide-bench-check
model-test:
	cd model && python3 -m unittest test_model

bench-check:
	signoff run signoff/drs.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

wide-bench-check:
	signoff run signoff/drs_wide.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench-wide

test: model-test bench-check bench-bounds-self-test gating-check gating-self-test case-check copy-check own-checks-self-test \
  pin-check-self-test spare-report-self-test eco2-bench eco2-copy-check eco2-gating-check ci-flow macro-derate-check \
  wide-bench-check wide-gating-check wide-gating-self-test wide-case-check wide-copy-check rule-proof rule-proof-self-test \
  wide-ci-flow eco2-ci-flow send-rate

# ==============================================================================
# Sign-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock-gating checks
# ------------------------------------------------------------------------------

# Setup and hold slack of the enable of every clock gate, from the layout and
# parasitics of the last whole sign-off run, one session for each mode and
# corner.
GATING_DIR := $(CURDIR)/build/gating-report
gating_run = GATING_RUN=$(SIGNOFF_RUN) GATING_MODE=$(1) GATING_CORNER=$(2) \
  GATING_SDC=constraints/drs_$(1).sdc GATING_TSV=$(GATING_DIR)/$(1)_$(2).tsv \
  $(call run_backend,flow/report_gating.tcl,$(GATING_DIR)/$(1)_$(2).log)

.PHONY: gating-report
gating-report:
	@mkdir -p $(GATING_DIR)
	$(call gating_run,func,SS)
	$(call gating_run,func,FF)
	$(call gating_run,shift,SS)
	$(call gating_run,shift,FF)
	python3 scripts/gating_summary.py $(GATING_DIR)/*.tsv | tee $(GATING_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------

# Splits the power of the last whole sign-off run by group of cells, and fails
# unless the groups add up to its totals.
POWER_DIR := $(CURDIR)/build/power-analysis

.PHONY: power-groups
power-groups:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_groups.py --self-test > $(POWER_DIR)/self_test.txt
	python3 scripts/power_groups.py --run $(SIGNOFF_RUN) --netlist $(FINAL_V) --limits signoff/drs.limits.toml \
	  --out $(POWER_DIR)/power_groups.tsv | tee $(POWER_DIR)/power_groups.txt

# ------------------------------------------------------------------------------
# Macro derate of the constraints
# ------------------------------------------------------------------------------

# Each constraint file must read with the macro views loaded and must stop the
# read with them left out, since the macros would otherwise be timed with no
# derate.
DERATE_DIR := build/macro-derate
derate_read = DERATE_LIBS="$(1)" DERATE_NETLIST=$(SYNTH_NETLIST) DERATE_SDC=$(2) \
  sta -no_init -no_splash -exit flow/check_macro_derate.tcl > $(3) 2>&1

.PHONY: macro-derate-check
macro-derate-check: $(SYNTH_NETLIST)
	@mkdir -p $(DERATE_DIR)
	@status=0; \
	for sdc in $(SDC) $(CURDIR)/constraints/drs_func.sdc $(CURDIR)/constraints/drs_shift.sdc; do \
	  name=$$(basename $$sdc .sdc); \
	  if $(call derate_read,$(SS_LIBS),$$sdc,$(DERATE_DIR)/$$name.log) && grep -q '^derate: read with 2 macro views' $(DERATE_DIR)/$$name.log; then \
	    echo "macro-derate-check: $$name reads with the macro views"; \
	  else echo "macro-derate-check: FAIL, $$name does not read with the macro views"; status=1; fi; \
	  if $(call derate_read,$(call liberty_ss,$(VT_ALL)),$$sdc,$(DERATE_DIR)/$${name}_without.log); then \
	    echo "macro-derate-check: FAIL, $$name reads without the macro views"; status=1; \
	  elif grep -q 'macro derate: no view' $(DERATE_DIR)/$${name}_without.log; then \
	    echo "macro-derate-check: $$name stops without the macro views, as it must"; \
	  else echo "macro-derate-check: FAIL, $$name stops without the macro views, but not at the derate"; status=1; fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Pin order of the abstract
# ------------------------------------------------------------------------------

# The pin sides and their order stay those of release 1.0, while the size
# follows the frozen outline of the plan.
.PHONY: pin-check pin-check-self-test
pin-check: $(HANDOFF_VIEWS) $(PLAN)
	python3 scripts/check_pin_order.py --pins $(HANDOFF)/pins.csv --reference tests/pin_order_release_1_0.csv \
	  --lef $(HANDOFF)/drs.lef --plan $(FLOW)/floorplan/plan.json | tee $(HANDOFF)/pin_check.txt

pin-check-self-test:
	python3 scripts/check_pin_order.py --self-test

# The abstract stays that of release 1.4 (commit ee60210) byte for byte: size,
# pins and supply straps. Every differing line is listed and fails the target.
BASE_RELEASE ?= ee60210

.PHONY: lef-compare
lef-compare: $(HANDOFF_VIEWS)
	git show $(BASE_RELEASE):handoff/drs.lef > $(HANDOFF)/drs_base.lef
	diff $(HANDOFF)/drs_base.lef $(HANDOFF)/drs.lef > $(HANDOFF)/lef_compare.txt \
	  && echo "lef-compare: the abstract equals that of $(BASE_RELEASE)" \
	  || { head -40 $(HANDOFF)/lef_compare.txt; echo "lef-compare: FAIL, the abstract differs from $(BASE_RELEASE)"; exit 1; }

# ------------------------------------------------------------------------------
# Cell area and routing demand
# ------------------------------------------------------------------------------

REPORT_DIR := $(CURDIR)/build/reports

.PHONY: cell-classes route-congestion
cell-classes: $(FINAL_DEF)
	@mkdir -p $(REPORT_DIR)
	python3 scripts/cell_classes.py --def $(FINAL_DEF) --netlist $(FINAL_V) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --tsv $(REPORT_DIR)/cell_classes.tsv | tee $(REPORT_DIR)/cell_classes.txt

route-congestion: $(ROUTE_DB)
	@mkdir -p $(REPORT_DIR)
	python3 scripts/route_congestion.py --guide $(BACKEND)/route/route.guide --plan $(FLOW)/floorplan/plan.json \
	  --tsv $(REPORT_DIR)/route_congestion.tsv | tee $(REPORT_DIR)/route_congestion.txt

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Setup slack at every register's output and input, from the slow-corner
# parasitics of the last whole sign-off run, for the reach table of the kit.
REGISTER_SLACK := $(REPORT_DIR)/register_slack.tsv
METAL_COST     := $(REPORT_DIR)/metal_change_cost.txt
SPARE_INPUTS    = --def $(FINAL_DEF) --netlist $(FINAL_V) --spares $(FLOW)/spare_cells.tsv \
  --plan $(FLOW)/floorplan/plan.json --lef $(CELL_LEFS)

.PHONY: register-slack spare-report spare-report-self-test
register-slack:
	@mkdir -p $(REPORT_DIR)
	SLACK_RUN=$(SIGNOFF_RUN) SLACK_SDC=constraints/drs_func.sdc SLACK_TSV=$(REGISTER_SLACK) \
	  $(call run_backend,flow/report_register_slack.tcl,$(REPORT_DIR)/register_slack.log)

# The self-test cuts one spare input from its tie and removes one cluster in
# copies of the final layout, and fails unless the report fails on both.
spare-report: $(FINAL_DEF) register-slack
	python3 scripts/metal_change_cost.py --seq $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --simple $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	  --invbuf $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz | tee $(METAL_COST)
	TMPDIR=$(REPORT_DIR) python3 scripts/spare_report.py --self-test $(SPARE_INPUTS) > $(REPORT_DIR)/spare_self_test.txt \
	  || { cat $(REPORT_DIR)/spare_self_test.txt; exit 1; }
	tail -1 $(REPORT_DIR)/spare_self_test.txt
	python3 scripts/spare_report.py $(SPARE_INPUTS) --slack $(REGISTER_SLACK) \
	  --tap-cost $$(awk '/^tap_cost_ps/ {print $$2}' $(METAL_COST)) \
	  --join-cost $$(awk '/^join_cost_ps/ {print $$2}' $(METAL_COST)) \
	  --tsv $(REPORT_DIR)/spare_clusters.tsv --reach-tsv $(REPORT_DIR)/spare_reach.tsv \
	  | tee $(REPORT_DIR)/spare_report.txt

# The same self-test on a small layout that the script draws, for CI
spare-report-self-test:
	python3 scripts/spare_report.py --self-test | tail -1

# Reports of the final layout for the documents
.PHONY: layout-reports
layout-reports: hold-report unit-picture picture cell-classes route-congestion spare-report

# Rebuilds every stage to the GDS and the hand-off views, runs the sign-off
# command, which compares the committed views with the new ones, then the
# project's own checks of what it does not measure, and the reports of the
# documents. Every part runs even when an earlier one fails, and the target
# fails if any does.
.PHONY: signoff
signoff: $(FINAL_GDS) $(HANDOFF_VIEWS)
	status=0; \
	$(PINNED) signoff run signoff/drs.toml $(SIGNOFF_ARGS) --out build/signoff/drs || status=1; \
	$(MAKE) --no-print-directory own-checks floorplan-check handoff-check pin-check lef-compare || status=1; \
	$(MAKE) --no-print-directory layout-reports power-groups gating-report || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	$(MAKE) --no-print-directory wide-signoff || status=1; \
	exit $$status
