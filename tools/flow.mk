# ==============================================================================
# flow.mk
# Tool command lines of the implementation flow
# ==============================================================================

# The root Makefile sets the libraries, FLOW, THREADS and the stage settings,
# then includes this file. Every command line of synthesis, layout, simulation and
# equivalence checking is defined here.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= laypnr
EQUIV_TOOL  ?= eqcheck
SIM_TOOL    ?= poppy
VIEWER_TOOL ?= openroad

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_ENV = \
  SYNTH_LIBS="$(call liberty_ss,$(SYNTH_VT)) $(MACRO_LIBS)" \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_RTL="$(RTL)" \
  SYNTH_SDC="$(SDC)" \
  SYNTH_PARAMS="LANES=$(LANES)" \
  SYNTH_OUT="$(FLOW)/synth" \
  SYNTH_THREADS="$(THREADS)"

# gatesyn only warns of an SDC line that it can't run (SDC-002), such as the
# error of the macro derate without macro views, so such a line fails the stage.
sdc_lines_ran = { ! grep 'SDC-002' $(1) || { echo "synthesis: a constraint did not run"; exit 1; }; }

run_synth = start=$$(date +%s) && $(SYNTH_ENV) $(PINNED) $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl > $(FLOW)/synth/synth.log 2>&1 \
  && $(call sdc_lines_ran,$(FLOW)/synth/synth.log) && echo "synthesis: $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# A stage script reads its settings from the environment. The layout tool can't
# hand its database to OpenROAD, so each stage also writes a DEF.
PNR_ENV = \
  FLOW="$(FLOW)" \
  PLATFORM="$(PLATFORM)" \
  TECH_LEF="$(TECH_LEF)" \
  CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(MACRO_LEFS)" \
  SS_LIBS="$(SS_LIBS)" \
  SDC="$(SDC)" \
  THREADS="$(THREADS)" \
  DONT_USE="$(DONT_USE)" \
  $(if $(LEVEL_SETTINGS),LEVEL_SETTINGS="$(abspath $(LEVEL_SETTINGS))")

# $(1) stage script, $(2) log, $(3) further settings
run_stage = start=$$(date +%s) && $(3) $(PNR_ENV) $(STAGE_ENV) $(PINNED) $(PNR_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
  && echo "layout: $(notdir $(1)) $$(( $$(date +%s) - start )) s"

# OpenROAD reads the DEF for pictures.
run_viewer = echo "picture: $(1)" && $(3) $(PNR_ENV) $(STAGE_ENV) QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs copied one folder below.
# $(1) netlist, $(2) folder
define run_equivalence
	@rm -rf $(2) && mkdir -p $(2)/in
	@$(SYNTH_TOOL) ref --top drs -G LANES=$(LANES) --remove-port scan_out \
	  $(foreach lib,$(SS_LIBS),--lib $(lib)) --findings $(2)/in/findings.txt \
	  -o $(2)/in/ref.v $(RTL) > $(2)/reference.log 2>&1
	@cp -r $(FLOW)/synth/stages $(2)/in/stages
	@python3 flow/strip_ports.py $(1) $(2)/in/net.v --port scan_out
	@golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case|z) ' $(2)/in/findings.txt && echo dont_care || echo free); \
	sed -e "s|LIBERTY|$(subst $(space),$(comma) ,$(strip $(SS_LIBS)))|" -e "s|GOLDEN_X|$$golden_x|" \
	  -e "s|THREADS|$(THREADS)|" $(TOOLS_DIR)/eqcheck/drs.yaml > $(2)/job.yaml
	@start=$$(date +%s) && cd $$(realpath $(2)) && { $(PINNED) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; } \
	  && if [ -n "$$status" ]; then tail -20 run.log; echo "equivalence: not proved (exit $$status)"; exit 1; fi \
	  && echo "equivalence: $$(( $$(date +%s) - start )) s" && tail -1 run.log | cut -c1-160
endef

empty :=
space := $(empty) $(empty)
comma := ,

# ------------------------------------------------------------------------------
# Tools present
# ------------------------------------------------------------------------------

.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) $(VIEWER_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
