# ==============================================================================
# eco.mk
# Tool command lines of the ECO stages
# ==============================================================================

# The root Makefile sets ECO1, ECO1_SRC, ECO1_RTL and the ECO's final paths,
# then includes this file after backend.mk and handoff.mk.

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The release's synthesis script and settings, on the patched copy
ECO1_SYNTH_ENV = \
  SYNTH_LIBS="$(call liberty_ss,$(SYNTH_VT)) $(MACRO_LIBS)" \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_RTL="$(ECO1_RTL)" \
  SYNTH_SDC="$(SDC)" \
  SYNTH_PARAMS="LANES=$(LANES)" \
  SYNTH_OUT="$(ECO1)/synth" \
  SYNTH_THREADS="$(THREADS)"

run_eco1_synth = start=$$(date +%s) && $(ECO1_SYNTH_ENV) $(PINNED) $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl \
  > $(ECO1)/synth/synth.log 2>&1 && echo "eco1 synthesis: $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Layout change on the routed database
# ------------------------------------------------------------------------------

ECO1_ENV = \
  ECO_START="$(FINAL_DB)" \
  ECO_START_SPEF="$(BACKEND)/final/drs.spef" \
  ECO_CONE="$(ECO1_CONE)" \
  ECO_OUT="$(ECO1)/final"

run_eco1_layout = start=$$(date +%s) && $(PNR_ENV) $(BACKEND_ENV) $(ECO1_ENV) $(PINNED) \
  $(PNR_TOOL) -no_init -no_splash -exit flow/eco.tcl > $(ECO1)/final/eco.log 2>&1 \
  && echo "eco1 layout: $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Bench runs on a copy
# ------------------------------------------------------------------------------

# $(1) copy, $(2) plusargs, $(3) log
run_eco_bench = cd $(CURDIR) && $(SIM_TOOL) sim -f $(1)/bench.f --top drs_tb \
  --timescale $(BENCH_TIMESCALE) $(2) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1
