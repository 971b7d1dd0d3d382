# ==============================================================================
# eco.mk
# Tool command lines of the ECO stages
# ==============================================================================

# The root Makefile sets ECO_DIR, ECO_RTL, ECO_CONE and the ECO's final paths,
# then includes this file after backend.mk and handoff.mk.

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The release's synthesis script and settings, on the patched copy
ECO_SYNTH_ENV = \
  SYNTH_LIBS="$(call liberty_ss,$(SYNTH_VT)) $(MACRO_LIBS)" \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_RTL="$(ECO_RTL)" \
  SYNTH_SDC="$(SDC)" \
  SYNTH_PARAMS="LANES=$(LANES)" \
  SYNTH_OUT="$(ECO_DIR)/synth" \
  SYNTH_THREADS="$(THREADS)"

run_eco_synth = start=$$(date +%s) && $(ECO_SYNTH_ENV) $(PINNED) $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl \
  > $(ECO_DIR)/synth/synth.log 2>&1 && $(call sdc_lines_ran,$(ECO_DIR)/synth/synth.log) \
  && echo "$(ECO) synthesis: $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Layout change on the routed database
# ------------------------------------------------------------------------------

ECO_ENV = \
  ECO_START="$(FINAL_DB)" \
  ECO_START_SPEF="$(BACKEND)/final/drs.spef" \
  ECO_CONE="$(ECO_CONE)" \
  ECO_OUT="$(ECO_DIR)/final"

run_eco_layout = start=$$(date +%s) && $(PNR_ENV) $(BACKEND_ENV) $(ECO_ENV) $(PINNED) \
  $(PNR_TOOL) -no_init -no_splash -exit flow/eco.tcl > $(ECO_DIR)/final/eco.log 2>&1 \
  && echo "$(ECO) layout: $$(( $$(date +%s) - start )) s"
