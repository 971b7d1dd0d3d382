# ==============================================================================
# backend.mk
# Clock tree, routing, final views and own checks
# ==============================================================================

# The root Makefile includes this file once FLOW, PLACED, PINNED and
# content_key are set. Each stage keeps a key of its inputs' content and of its
# command line under $(BACKEND)/keys, and runs again only when the key changes.

BACKEND      := $(CURDIR)/build/backend
BACKEND_KEYS := $(BACKEND)/keys
PNR_HOOKS    := $(TOOLS_DIR)/hooks
PYTHON_EXE   ?= python3
SIM_TOOL     ?= poppy

PLACED_DB  = $(FLOW)/$(PLACED).odb
CTS_DB    := $(BACKEND)/cts/drs.odb
ROUTE_DB  := $(BACKEND)/route/drs.odb
FINAL_DEF := $(BACKEND)/final/drs.def
FINAL_V   := $(BACKEND)/final/drs.v
FINAL_GDS := $(BACKEND)/final/drs.gds
FINAL_PNG := $(BACKEND)/final/drs.png

BACKEND_COMMON := flow/corners.tcl flow/common.tcl flow/settings.tcl $(LEVEL_SETTINGS)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

BACKEND_ENV = \
  FF_LIBS="$(FF_LIBS)" \
  BACKEND="$(BACKEND)" \
  PLACED="$(PLACED_DB)" \
  PNR_HOOKS="$(PNR_HOOKS)"

# $(1) stage script, $(2) log
run_backend = $(PNR_ENV) $(BACKEND_ENV) $(PINNED) $(PNR_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1

$(BACKEND_KEYS)/cts: $(PLACED_DB) FORCE
	$(call content_key,$@,$(PLACED_DB) $(SDC) flow/cts.tcl flow/scan_order.tcl flow/clock_even.tcl $(BACKEND_COMMON) \
	  $(PNR_HOOKS)/cts_options.tcl,$(call run_backend,flow/cts.tcl,cts.log))

$(CTS_DB): $(BACKEND_KEYS)/cts
	mkdir -p $(@D)
	$(call run_backend,flow/cts.tcl,$(@D)/cts.log)

$(BACKEND_KEYS)/route: $(CTS_DB) FORCE
	$(call content_key,$@,$(CTS_DB) $(SDC) flow/route.tcl flow/clock_even.tcl $(BACKEND_COMMON) \
	  $(PNR_HOOKS)/routed_repair.tcl $(PNR_HOOKS)/routed_hold_repair.tcl $(PNR_HOOKS)/global_overflow.tcl,$(call run_backend,flow/route.tcl,route.log))

$(ROUTE_DB): $(BACKEND_KEYS)/route
	mkdir -p $(@D)
	$(call run_backend,flow/route.tcl,$(@D)/route.log)

$(BACKEND_KEYS)/finish: $(ROUTE_DB) FORCE
	$(call content_key,$@,$(ROUTE_DB) $(SDC) flow/finish.tcl $(BACKEND_COMMON),$(call run_backend,flow/finish.tcl,finish.log))

$(FINAL_DEF): $(BACKEND_KEYS)/finish
	mkdir -p $(@D)
	$(call run_backend,flow/finish.tcl,$(@D)/finish.log)

$(FINAL_V): $(FINAL_DEF)

.PHONY: cts route finish
cts: $(CTS_DB)
route: $(ROUTE_DB)
finish: $(FINAL_DEF)

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

# The DEF is merged with the kit's cell layouts by KLayout, with the platform's
# layer map, and the cells stay instances.
CELL_GDS     := $(foreach vt,$(VT_ALL),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt

run_gds = $(PINNED) $(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --tech $(KLAYOUT_TECH) \
  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty ^fakeram \
  --output $(FINAL_GDS) > $(BACKEND)/final/gds.log 2>&1

$(BACKEND_KEYS)/gds: $(FINAL_DEF) FORCE
	$(call content_key,$@,$(FINAL_DEF) flow/gds.py $(KLAYOUT_TECH) $(CELL_GDS),$(run_gds))

$(FINAL_GDS): $(BACKEND_KEYS)/gds
	$(run_gds)

$(BACKEND_KEYS)/picture: $(FINAL_DEF) FORCE
	$(call content_key,$@,$(FINAL_DEF) flow/picture.tcl,$(call picture,$(FINAL_DEF),$(FINAL_PNG),0.2))

$(FINAL_PNG): $(BACKEND_KEYS)/picture
	$(call picture,$(FINAL_DEF),$(FINAL_PNG),0.2)

.PHONY: gds picture
gds: $(FINAL_GDS)
picture: $(FINAL_PNG)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

CHECKS := $(BACKEND)/checks

# The gate-level simulations take the kit's combinational models. The scripts
# fill in {files} and {top}.
STDCELL_MODELS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM)/verilog/stdcell/empty.v
MACRO_MODELS   := tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv
GATE_SIM        = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --top {top} -f {files}

# $(1) final DEF, $(2) final netlist, $(3) clock report, $(4) result folder
define own_checks
	mkdir -p $(4)
	python3 scripts/check_slvt.py --def $(1) | tee $(4)/slvt.log
	python3 scripts/check_clock.py $(3) $(if $(CLOCK_MACROS),--macros $(CLOCK_MACROS)) | tee $(4)/clock.log
	python3 scripts/check_chains.py --netlist $(2) --chains 8 --out $(4)/chains.tsv \
	  | tee $(4)/chains.log
	$(PINNED) python3 scripts/scan_shift_sim.py --netlist $(2) --chains $(4)/chains.tsv \
	  --models $(STDCELL_MODELS) --macros $(MACRO_MODELS) --work $(4)/scan \
	  --simulator '$(GATE_SIM)' | tee $(4)/scan.log
	$(PINNED) python3 scripts/xprop.py --netlist $(2) \
	  --models $(STDCELL_MODELS) --macros $(MACRO_MODELS) --work $(4)/xprop \
	  --simulator '$(GATE_SIM)' | tee $(4)/xprop.log
endef

.PHONY: own-checks own-checks-self-test
own-checks: $(FINAL_DEF)
	$(call own_checks,$(FINAL_DEF),$(FINAL_V),$(BACKEND)/final/clock.tsv,$(CHECKS))

own-checks-self-test:
	python3 scripts/check_slvt.py --self-test
	python3 scripts/check_clock.py --self-test
	python3 scripts/check_chains.py --self-test
	python3 scripts/scan_shift_sim.py --self-test --models $(STDCELL_MODELS) \
	  --work $(CHECKS)/scan_self_test --simulator '$(GATE_SIM)'
	python3 scripts/xprop.py --self-test --models $(STDCELL_MODELS) \
	  --work $(CHECKS)/xprop_self_test --simulator '$(GATE_SIM)'
	python3 scripts/gating_summary.py --self-test

# ------------------------------------------------------------------------------
# Hold buffers by class
# ------------------------------------------------------------------------------

HOLD_REPORT := $(BACKEND)/checks/hold
run_hold_report = HOLD_DB=$(BACKEND)/final/drs.odb HOLD_TSV=$(HOLD_REPORT)/buffers.tsv \
  $(call run_backend,flow/report_hold.tcl,$(HOLD_REPORT)/summary.log)

.PHONY: hold-report
hold-report: $(FINAL_DEF)
	mkdir -p $(HOLD_REPORT)
	$(run_hold_report)
	sed -n '/^class/,$$p' $(HOLD_REPORT)/summary.log

# Runs a script of one's own on the back-end databases, as in
# make backend-script SCRIPT=report.tcl LOG=report.log
.PHONY: backend-script
backend-script:
	$(call run_backend,$(SCRIPT),$(or $(LOG),$(BACKEND)/script.log))
