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

LANES    ?= 8
THREADS  ?= 8
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW     := $(CURDIR)/build/flow

# Every run takes the same cores, so that runs repeat exactly.
PINNED := taskset -c 0-$(shell expr $(THREADS) - 1)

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
STAGE_COMMON := flow/common.tcl flow/settings.tcl $(SDC)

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
$(eval $(call layout_stage,6_scan_stitch,$(FLOW)/5_global_place.odb))
$(eval $(call layout_stage,7_detail_place,$(FLOW)/6_scan_stitch.odb))

.PHONY: floorplan taps grid scan_swap global_place scan_stitch detail_place
floorplan:    $(FLOW)/1_floorplan.odb
taps:         $(FLOW)/2_taps.odb
grid:         $(FLOW)/3_grid.odb
scan_swap:    $(FLOW)/4_scan_swap.odb
global_place: $(FLOW)/5_global_place.odb
scan_stitch:  $(FLOW)/6_scan_stitch.odb
detail_place: $(FLOW)/7_detail_place.odb

PLACED := 7_detail_place

# Clock tree, routing, final views and the project's own checks
include tools/backend.mk
include tools/handoff.mk
include tools/bench.mk

# ------------------------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------------------------

.PHONY: flow-checks floorplan-check equivalence placed-report placed-picture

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
	@convert $(UNITS_PNG) -resize 900x -colors 64 -strip doc/layout_units.png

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
	$(PINNED) signoff run signoff/drs.toml --early build/flow/$(PLACED).def --out build/signoff-early

# Runs a script of one's own in the layout tool with the stage settings, as in
# make layout-script SCRIPT=report.tcl LOG=report.log
.PHONY: layout-script
layout-script:
	$(call run_stage,$(SCRIPT),$(or $(LOG),$(FLOW)/script.log))

# ==============================================================================
# ECO 1: a valid sample never carries interval 0
# ==============================================================================

# Release 1.0 stays as it is built above. The ECO patches a copy of the
# sources under build/, synthesises it with the release's script, and changes
# the routed database of release 1.0 by a script of its own.

ECO1         := $(CURDIR)/build/eco1
ECO1_SRC     := $(ECO1)/design
ECO1_BASE    := $(ECO1)/base
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_NETLIST := $(ECO1)/synth/drs.v
ECO1_CONE    := $(ECO1)/cone/cone.tcl
ECO1_DB      := $(ECO1)/final/drs.odb
ECO1_DEF     := $(ECO1)/final/drs.def
ECO1_V       := $(ECO1)/final/drs.v
ECO1_GDS     := $(ECO1)/final/drs.gds

# The changed register, and the kept net at which its new cone is cut
ECO1_REGISTER := u_sample_arith.sample_word[46]$$_DFF_P_
ECO1_NET      := u_sample_arith.interval_zero

include tools/eco.mk

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

# design: every patch. base: the bench patch alone, on the RTL of release 1.0.
ECO_SOURCES = $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' | sort) design.json

# $(1) copy, $(2) patches
eco_copy = python3 scripts/eco_copy.py --out $(1) $(foreach patch,$(2),--patch $(patch))

$(ECO1)/keys/design: FORCE
	$(call content_key,$@,$(ECO_SOURCES) $(ECO1_PATCHES) scripts/eco_copy.py,$(call eco_copy,$(ECO1_SRC),$(ECO1_PATCHES)))

$(ECO1_SRC)/design.json: $(ECO1)/keys/design
	@$(call eco_copy,$(ECO1_SRC),$(ECO1_PATCHES))

$(ECO1)/keys/base: FORCE
	$(call content_key,$@,$(ECO_SOURCES) eco/eco1/bench.patch scripts/eco_copy.py,$(call eco_copy,$(ECO1_BASE),eco/eco1/bench.patch))

$(ECO1_BASE)/design.json: $(ECO1)/keys/base
	@$(call eco_copy,$(ECO1_BASE),eco/eco1/bench.patch)

.PHONY: eco1-design eco1-model-test
eco1-design: $(ECO1_SRC)/design.json

eco1-model-test: $(ECO1_SRC)/design.json
	cd $(ECO1_SRC)/model && python3 -m unittest test_model

# ------------------------------------------------------------------------------
# Zero-interval case on both RTLs
# ------------------------------------------------------------------------------

# The directed case must pass on the patched RTL and fail on that of release
# 1.0, with the bench's mismatch message and no other failure.
ECO1_CASE     := +test=zero_interval
ECO1_BENCH    := $(ECO1)/bench
eco_bench_files = { python3 -c 'import json; d = json.load(open("$(1)/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
  echo "-v $(BENCH_CELLS)"; } > $(1)/bench.f

.PHONY: eco1-bench-self-test
eco1-bench-self-test: $(ECO1_SRC)/design.json $(ECO1_BASE)/design.json
	@mkdir -p $(ECO1_BENCH)
	@$(call eco_bench_files,$(ECO1_SRC))
	@$(call eco_bench_files,$(ECO1_BASE))
	@status=0; \
	( $(call run_eco_bench,$(ECO1_SRC),$(ECO1_CASE) +cases=build/eco1/design/tests/cases/,$(ECO1_BENCH)/patched.log) ) || true; \
	if [ "$$(tail -n 1 $(ECO1_BENCH)/patched.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ECO1_BENCH)/patched.log; then \
	  echo "eco1 bench: zero_interval on the patched RTL passes as expected"; \
	else echo "eco1 bench: zero_interval on the patched RTL FAILS, but must pass"; status=1; fi; \
	( $(call run_eco_bench,$(ECO1_BASE),$(ECO1_CASE) +cases=build/eco1/base/tests/cases/,$(ECO1_BENCH)/release_1_0.log) ) || true; \
	if grep -q '^BENCH FAIL edge' $(ECO1_BENCH)/release_1_0.log && ! grep -q '^BENCH PASS' $(ECO1_BENCH)/release_1_0.log; then \
	  echo "eco1 bench: zero_interval on the RTL of release 1.0 fails as expected:"; \
	  grep -m 1 '^BENCH FAIL edge' $(ECO1_BENCH)/release_1_0.log; \
	else echo "eco1 bench: zero_interval on the RTL of release 1.0 does not fail, but must"; status=1; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Synthesis, cone and layout change
# ------------------------------------------------------------------------------

$(ECO1)/keys/synth: $(ECO1_SRC)/design.json FORCE
	$(call content_key,$@,$(ECO1_RTL) $(SDC) tools/synth.tcl,$(run_eco1_synth))

$(ECO1_NETLIST): $(ECO1)/keys/synth
	@mkdir -p $(ECO1)/synth
	@$(run_eco1_synth)

run_eco1_cone = python3 flow/eco_cone.py --netlist $(ECO1_NETLIST) --net '$(ECO1_NET)' \
  --register '$(ECO1_REGISTER)' --tcl $(ECO1_CONE) > $(ECO1)/cone/cone.txt

$(ECO1)/keys/cone: $(ECO1_NETLIST) FORCE
	$(call content_key,$@,$(ECO1_NETLIST) flow/eco_cone.py,$(run_eco1_cone))

$(ECO1_CONE): $(ECO1)/keys/cone
	@mkdir -p $(@D)
	@$(run_eco1_cone)
	@cat $(ECO1)/cone/cone.txt

$(ECO1)/keys/layout: $(FINAL_DEF) $(ECO1_CONE) FORCE
	$(call content_key,$@,$(FINAL_DB) $(BACKEND)/final/drs.spef $(ECO1_CONE) $(SDC) flow/eco.tcl $(BACKEND_COMMON),$(run_eco1_layout))

$(ECO1_DEF): $(ECO1)/keys/layout
	@mkdir -p $(@D)
	@$(run_eco1_layout)

$(ECO1_V) $(ECO1_DB): $(ECO1_DEF)

run_eco1_gds = $(PINNED) $(PYTHON_EXE) flow/gds.py --def $(ECO1_DEF) --tech $(KLAYOUT_TECH) \
  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty ^fakeram \
  --output $(ECO1_GDS) > $(ECO1)/final/gds.log 2>&1

$(ECO1)/keys/gds: $(ECO1_DEF) FORCE
	$(call content_key,$@,$(ECO1_DEF) flow/gds.py $(KLAYOUT_TECH) $(CELL_GDS),$(run_eco1_gds))

$(ECO1_GDS): $(ECO1)/keys/gds
	$(run_eco1_gds)

.PHONY: eco1-synth eco1-cone eco1-layout eco1-gds
eco1-synth:  $(ECO1_NETLIST)
eco1-cone:   $(ECO1_CONE)
eco1-layout: $(ECO1_DEF)
eco1-gds:    $(ECO1_GDS)

# ------------------------------------------------------------------------------
# Own checks and views of the ECO layout
# ------------------------------------------------------------------------------

.PHONY: eco1-own-checks eco1-floorplan-check
eco1-own-checks: $(ECO1_DEF)
	$(call own_checks,$(ECO1_DEF),$(ECO1_V),$(ECO1)/final/clock.tsv,$(ECO1)/checks)

eco1-floorplan-check: $(ECO1_DEF)
	@python3 scripts/check_floorplan.py --def $(ECO1)/final/drs_unfilled.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --plan $(FLOW)/floorplan/plan.json --settings flow/settings.tcl --chains $(FLOW)/scan_chains.txt \
	  | tee $(ECO1)/checks/floorplan.txt

# The views of release 1.1 are written by the same rules as those of release
# 1.0, from the ECO's final layout into a folder of their own.
ECO1_HANDOFF := $(ECO1)/handoff
ECO1_VIEWS   := $(addprefix $(ECO1_HANDOFF)/,drs.gds drs.lef drs_ss.lib drs_tt.lib drs_ff.lib drs.v drs.spef drs.sdc pins.csv)
ECO1_VIEW_SETTINGS = HANDOFF=$(ECO1_HANDOFF) HANDOFF_DB=$(ECO1_DB) HANDOFF_DEF=$(ECO1_DEF) \
  HANDOFF_V=$(ECO1_V) HANDOFF_GDS=$(ECO1_GDS)

# Cells that the ECO added, over the layout of release 1.0
ECO1_PNG := $(ECO1)/pictures/eco1_cells.png

.PHONY: eco1-picture
eco1-picture: $(ECO1_DEF)
	@mkdir -p $(ECO1)/pictures
	python3 flow/picture_eco.py --def $(ECO1)/final/drs_unfilled.def --start $(FINAL_DEF) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --cone $(ECO1)/cone/cone.txt --register '$(ECO1_REGISTER)' --png $(ECO1_PNG)
	convert $(ECO1_PNG) -resize 900x -colors 64 -strip runs/r09_eco1_cells.png

.PHONY: eco1-handoff eco1-handoff-commit
eco1-handoff: $(ECO1_GDS)
	@$(MAKE) --no-print-directory handoff $(ECO1_VIEW_SETTINGS)

# Release 1.1 keeps the abstract and the pin order of release 1.0, so only its
# models and constraints are committed, in a folder of their own.
eco1-handoff-commit: eco1-handoff
	mkdir -p handoff/eco1
	cp $(addprefix $(ECO1_HANDOFF)/,drs_ss.lib drs_tt.lib drs_ff.lib drs.sdc) handoff/eco1/

# ------------------------------------------------------------------------------
# Timing against release 1.0
# ------------------------------------------------------------------------------

# Compares the endpoint slacks of the two last whole sign-off runs, and gives
# each endpoint that moved by more than 2 ps its cause: the changed register,
# a start at a leaf register of the cone, a net that the ECO rewired, or
# coupling to the new wires (extracted capacitance changed, wires unchanged).
ECO1_TIMING := $(ECO1)/timing
ECO1_SLACK_DIFF = python3 scripts/slack_diff.py --before build/signoff/drs --after build/signoff/drs_eco1 \
  --leaves $(ECO1)/cone/cone.txt --endpoint '$(ECO1_REGISTER)/D'

.PHONY: eco1-timing-diff
eco1-timing-diff:
	@mkdir -p $(ECO1_TIMING)
	@python3 scripts/spef_diff.py build/signoff/drs/parasitics/SS.spef build/signoff/drs_eco1/parasitics/SS.spef \
	  --bound 0.05 --out $(ECO1_TIMING)/capacitance.tsv
	@$(ECO1_SLACK_DIFF) --write-endpoints $(ECO1_TIMING)/endpoints.all > /dev/null
	@sort -u $(ECO1_TIMING)/endpoints.all > $(ECO1_TIMING)/endpoints.txt
	@PATH_DB=$(ECO1_DB) PATH_SPEF=$(ECO1)/final/drs.spef PATH_ENDPOINTS=$(ECO1_TIMING)/endpoints.txt \
	  PATH_NETS=$(ECO1_TIMING)/path_nets.tsv $(call run_backend,flow/report_path_nets.tcl,$(ECO1_TIMING)/path_nets.log)
	@$(ECO1_SLACK_DIFF) --path-nets $(ECO1_TIMING)/path_nets.tsv --cap-diff $(ECO1_TIMING)/capacitance.tsv \
	  --wire-changes $(ECO1)/final/nets.tsv > $(ECO1_TIMING)/slack_diff.txt
	@sed -n '1,/^endpoints whose/p;/by cause/,$$p' $(ECO1_TIMING)/slack_diff.txt | grep -v '^endpoints whose'

# ------------------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------------------

.PHONY: eco1-signoff
eco1-signoff: $(ECO1_GDS) eco1-handoff
	status=0; \
	$(PINNED) signoff run signoff/drs_eco1.toml $(SIGNOFF_ARGS) --out build/signoff/drs_eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks eco1-floorplan-check || status=1; \
	$(MAKE) --no-print-directory eco1-timing-diff eco1-picture || status=1; \
	exit $$status

# ==============================================================================
# Tests
# ==============================================================================

# The reference model's own tests, then the testbench with its coverage and
# mutants through sign-off, then the flow through placement with its checks.
.PHONY: test model-test bench-check
model-test:
	cd model && python3 -m unittest test_model

bench-check:
	signoff run signoff/drs.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

# ECO 1: the patched copy, its model tests and bench runs through sign-off,
# and the zero-interval case on both RTLs.
.PHONY: eco1-bench-check
eco1-bench-check: $(ECO1_SRC)/design.json
	signoff run signoff/drs_eco1.toml --only lock,design,bench --out build/signoff-eco1-ci

test: model-test bench-check bench-bounds-self-test own-checks-self-test \
  eco1-model-test eco1-bench-check eco1-bench-self-test ci-flow

# ==============================================================================
# Sign-off
# ==============================================================================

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
	python3 scripts/power_groups.py --run build/signoff/drs --netlist $(FINAL_V) --limits signoff/drs.limits.toml \
	  --out $(POWER_DIR)/power_groups.tsv | tee $(POWER_DIR)/power_groups.txt

# Reports of the final layout for the documents
.PHONY: layout-reports
layout-reports: hold-report unit-picture picture

# Rebuilds every stage to the GDS and the hand-off views, runs the sign-off
# command, which compares the committed views with the new ones, then the
# project's own checks of what it does not measure. ECO 1 then changes that
# layout and goes through the same checks under its own configuration. Every
# part runs even when an earlier one fails, and the target fails if any does.
.PHONY: signoff
signoff: $(FINAL_GDS) $(HANDOFF_VIEWS)
	status=0; \
	$(PINNED) signoff run signoff/drs.toml $(SIGNOFF_ARGS) --out build/signoff/drs || status=1; \
	$(MAKE) --no-print-directory own-checks floorplan-check || status=1; \
	$(MAKE) --no-print-directory layout-reports power-groups || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	exit $$status
