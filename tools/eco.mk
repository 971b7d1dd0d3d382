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

# ------------------------------------------------------------------------------
# Metal-only change by spare cells (ECO 2)
# ------------------------------------------------------------------------------

# The root Makefile sets ECO2, ECO2_PATCH and ECO2_OUT.
ECO2_ENV = \
  ECO_START="$(FINAL_DB)" \
  ECO_PATCH="$(ECO2_PATCH)" \
  ECO_OUT="$(ECO2_OUT)"

run_eco2_layout = start=$$(date +%s) && $(PNR_ENV) $(BACKEND_ENV) $(ECO2_ENV) $(PINNED) \
  $(PNR_TOOL) -no_init -no_splash -exit flow/eco_spares.tcl > $(ECO2_OUT)/eco.log 2>&1 \
  && echo "eco2 layout: $$(( $$(date +%s) - start )) s"

# The patch's match against the database alone, on a patch file $(1), log $(2)
run_eco2_match = $(PNR_ENV) $(BACKEND_ENV) ECO_START="$(FINAL_DB)" ECO_PATCH="$(1)" ECO_OUT="$(ECO2)/match" \
  ECO_CHECK_ONLY=1 $(PINNED) $(PNR_TOOL) -no_init -no_splash -exit flow/eco_spares.tcl > $(2) 2>&1

# Endpoint slack of a layout $(1) with parasitics $(2), endpoints $(3), table $(4)
run_eco2_endpoints = $(PNR_ENV) $(BACKEND_ENV) ENDPOINT_DB="$(1)" ENDPOINT_SPEF="$(2)" ENDPOINT_LIST="$(3)" \
  ENDPOINT_TSV="$(4)" $(PINNED) $(PNR_TOOL) -no_init -no_splash -exit flow/report_eco_endpoints.tcl \
  > $(4:.tsv=.log) 2>&1

# Slack and place of the endpoints $(2) on the layout and parasitics of the
# sign-off run in folder $(1), table $(3)
run_eco2_signoff_endpoints = $(PNR_ENV) $(BACKEND_ENV) ENDPOINT_RUN="$(1)" ENDPOINT_LIST="$(2)" \
  ENDPOINT_SDC="constraints/drs_func.sdc" ENDPOINT_TSV="$(3)" $(PINNED) $(PNR_TOOL) -no_init -no_splash -exit \
  flow/report_signoff_endpoints.tcl > $(3:.tsv=.log) 2>&1

# Latest arrivals at the pins listed in $(3), on a layout $(1) with parasitics $(2), table $(4)
run_eco2_arrivals = $(PNR_ENV) $(BACKEND_ENV) ARRIVAL_DB="$(1)" ARRIVAL_SPEF="$(2)" ARRIVAL_LIST="$(3)" \
  ARRIVAL_TSV="$(4)" $(PINNED) $(PNR_TOOL) -no_init -no_splash -exit flow/report_pin_arrivals.tcl \
  > $(4:.tsv=.log) 2>&1
