# ==============================================================================
# handoff.mk
# Hand-off views of the block for chip integration
# ==============================================================================

# The root Makefile includes this file after backend.mk. The hand-off reads the
# final views as they lie and never rebuilds them, so make gds (or make
# signoff) comes first. Each view keeps a key of its inputs' content and of its
# command line under $(HANDOFF)/keys, and is written again only when it changes.

HANDOFF        := $(CURDIR)/build/handoff
HANDOFF_KEYS   := $(HANDOFF)/keys
HANDOFF_PINNED ?= $(PINNED)

FINAL_DB  := $(BACKEND)/final/drs.odb

# The layout that the views are written from. ECO targets set these to their
# own final layout.
HANDOFF_DB  ?= $(FINAL_DB)
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_V   ?= $(FINAL_V)
HANDOFF_GDS ?= $(FINAL_GDS)
FUNC_SDC  := $(CURDIR)/constraints/drs_func.sdc
MODEL_SDC := $(HANDOFF)/model.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# TT at 0.7 V and 25 C, by threshold. The macros have a typical view only,
# which every corner shares.
liberty_tt = $(foreach vt,$(1), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)

TT_LIBS := $(call liberty_tt,$(VT_ALL)) $(MACRO_LIBS)

model_libs_ss := $(SS_LIBS)
model_libs_tt := $(TT_LIBS)
model_libs_ff := $(FF_LIBS)

# ------------------------------------------------------------------------------
# Command lines
# ------------------------------------------------------------------------------

HANDOFF_ENV = \
  PLATFORM="$(PLATFORM)" \
  TECH_LEF="$(TECH_LEF)" \
  CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(MACRO_LEFS)" \
  SS_LIBS="$(SS_LIBS)" \
  THREADS="$(THREADS)" \
  HANDOFF="$(HANDOFF)" \
  FINAL_DB="$(HANDOFF_DB)"

# The layout tool heads each view with its own name and version. The views that
# are committed carry the project's line instead, so that they compare equal
# across tool builds. $(1) file, $(2) comment start, $(3) comment end
view_header = sed -i "1s|^.*generated-by:.*|$(2) Hand-off view of the sampler, written by make handoff from the final layout$(3)|" $(1)

run_handoff_views = start=$$(date +%s) && FUNC_SDC="$(FUNC_SDC)" $(HANDOFF_ENV) \
  $(HANDOFF_PINNED) $(PNR_TOOL) -no_init -no_splash -exit flow/handoff.tcl > $(HANDOFF)/views.log 2>&1 \
  && $(call view_header,$(HANDOFF)/drs.lef,#,) && $(call view_header,$(HANDOFF)/drs.sdc,#,) \
  && echo "hand-off: LEF, SPEF, SDC $$(( $$(date +%s) - start )) s"

# $(1) corner
run_handoff_model = start=$$(date +%s) && MODEL_CORNER=$(1) MODEL_LIBS="$(model_libs_$(1))" MODEL_SDC="$(MODEL_SDC)" \
  $(HANDOFF_ENV) $(HANDOFF_PINNED) $(PNR_TOOL) -no_init -no_splash -exit flow/handoff_model.tcl \
  > $(HANDOFF)/model_$(1).log 2>&1 \
  && $(call view_header,$(HANDOFF)/drs_$(1).lib,/*, */) \
  && echo "hand-off: drs_$(1).lib $$(( $$(date +%s) - start )) s"

# The model SDC is the functional one without set_driving_cell.
make_model_sdc = sed "/^set_driving_cell/d" $(FUNC_SDC) > $(MODEL_SDC)

run_pin_order = python3 flow/pin_order.py --def $(HANDOFF_DEF) --csv $(HANDOFF)/pins.csv \
  --summary $(HANDOFF)/pins_summary.txt > /dev/null

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

$(HANDOFF_KEYS)/views: FORCE
	$(call content_key,$@,$(HANDOFF_DB) $(FUNC_SDC) flow/handoff.tcl,$(run_handoff_views))

$(HANDOFF)/drs.lef: $(HANDOFF_KEYS)/views
	@$(run_handoff_views)

$(HANDOFF)/drs.spef $(HANDOFF)/drs.sdc: $(HANDOFF)/drs.lef

$(HANDOFF_KEYS)/model_sdc: FORCE
	$(call content_key,$@,$(FUNC_SDC),$(make_model_sdc))

$(MODEL_SDC): $(HANDOFF_KEYS)/model_sdc
	@$(make_model_sdc)

# $(1) corner
define handoff_model
$(HANDOFF_KEYS)/model_$(1): $(HANDOFF)/drs.spef $(MODEL_SDC) FORCE
	$$(call content_key,$$@,$(HANDOFF_DB) $(HANDOFF)/drs.spef $(MODEL_SDC) flow/handoff_model.tcl,$$(call run_handoff_model,$(1)))

$(HANDOFF)/drs_$(1).lib: $(HANDOFF_KEYS)/model_$(1)
	@$$(call run_handoff_model,$(1))
endef

$(foreach corner,ss tt ff,$(eval $(call handoff_model,$(corner))))

$(HANDOFF_KEYS)/pins: FORCE
	$(call content_key,$@,$(HANDOFF_DEF) flow/pin_order.py,$(run_pin_order))

$(HANDOFF)/pins.csv: $(HANDOFF_KEYS)/pins
	@$(run_pin_order)

$(HANDOFF_KEYS)/gds: FORCE
	$(call content_key,$@,$(HANDOFF_GDS),cp)

$(HANDOFF)/drs.gds: $(HANDOFF_KEYS)/gds
	cp $(HANDOFF_GDS) $@

$(HANDOFF_KEYS)/netlist: FORCE
	$(call content_key,$@,$(HANDOFF_V),cp)

$(HANDOFF)/drs.v: $(HANDOFF_KEYS)/netlist
	cp $(HANDOFF_V) $@

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,drs.gds drs.lef drs_ss.lib drs_tt.lib drs_ff.lib drs.v drs.spef drs.sdc pins.csv)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# ------------------------------------------------------------------------------
# Read-back check
# ------------------------------------------------------------------------------

# OpenROAD reads the abstract with the technology LEF and the three models at
# their own corners, and holds its size and supply pins to the floorplan plan.
# HANDOFF_CHECK_LEF=FILE checks another abstract against the same plan.
HANDOFF_CHECK_LEF ?=

.PHONY: handoff-check
handoff-check: $(HANDOFF_VIEWS) $(PLAN)
	@HANDOFF="$(HANDOFF)" TECH_LEF="$(TECH_LEF)" PLAN="$(PLAN)" $(if $(HANDOFF_CHECK_LEF),CHECK_LEF="$(abspath $(HANDOFF_CHECK_LEF))") \
	  $(HANDOFF_PINNED) $(VIEWER_TOOL) -no_init -no_splash -exit \
	  flow/handoff_check.tcl > $(HANDOFF)/check.log 2>&1 || { grep -E '^(FAIL|Error)' $(HANDOFF)/check.log; exit 1; }
	@grep -E '^(PASS|FAIL|handoff check)' $(HANDOFF)/check.log

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The views that an integrator reads first are committed in handoff/, and every
# whole sign-off compares them with the ones just built. This copies a new build
# over them, after a change of the layout.
COMMITTED_VIEWS    := drs.lef drs_ss.lib drs_tt.lib drs_ff.lib drs.sdc pins.csv pins_summary.txt
HANDOFF_COMMIT_DIR ?= handoff

.PHONY: handoff-commit
handoff-commit: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_COMMIT_DIR)
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) $(HANDOFF_COMMIT_DIR)/
