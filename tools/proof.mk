# ==============================================================================
# proof.mk
# Proof of the release 1.7 loss rule against release 1.6
# ==============================================================================

# The root Makefile includes this file after flow.mk. rule-proof proves the
# release 1.7 top, reduction and sample arithmetic equal to the release 1.6
# RTL (the base RTL with eco/eco2/rtl.patch). The checker proves the top and
# the reduction with registers paired by name. It gives no answer on the
# sample arithmetic, whose registers differ on states that the design never
# reaches, so that block is proved by induction with its invariants in
# wide/proof/. The checker's run on it is kept as a listed miss.

RULE_PROOF_DIR  ?= $(CURDIR)/build/rule-proof
RULE_PLAIN_ARITH ?=
RULE_PROOF_OUT   = $(abspath $(RULE_PROOF_DIR))
RULE_PROOF_LIBS  = $(call liberty_ss,R)
RULE_BLOCKS      = drs_append drs_bank_arbiter drs_config_decoder drs_range_walker drs_read_lanes \
  drs_reduction drs_reset_tree drs_sample_arith drs_sample_queue drs_segment_table drs_through_bus

# ------------------------------------------------------------------------------
# Checker runs
# ------------------------------------------------------------------------------

# The golden is the reference of the patched block. The candidate is the
# release 1.7 block read by Yosys into its gate cells, unoptimised, with the
# same boxes, and box parameters removed since the checker takes none.
# $(1) run name, $(2) top, $(3) release 1.6 files, $(4) release 1.7 files, $(5) boxes
define rule_equivalence
	dir=$(RULE_PROOF_OUT)/eqcheck-$(1); rm -rf $$dir && mkdir -p $$dir/in; start=$$(date +%s); rc=5; \
	if $(SYNTH_TOOL) ref --top $(2) $(foreach lib,$(RULE_PROOF_LIBS),--lib $(lib)) \
	     $(foreach box,$(5),--blackbox $(box)) --findings $$dir/in/findings.txt \
	     -o $$dir/in/golden.v $(3) > $$dir/reference.log 2>&1 \
	   && yosys -q -l $$dir/candidate.log -p 'read_liberty -lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/fakeram_256x128.lib; read_slang $(4) --top $(2) $(foreach box,$(5),--blackboxed-module $(box)); hierarchy -top $(2); proc; flatten; memory; techmap; opt_expr -mux_undef; write_verilog -noattr -noexpr '$$dir/in/plain.v > /dev/null \
	   && perl -0pi -e 's/(\n  \w+) #\(\n(?:    [^\n]*\n)*?  \) /$$1 /g' $$dir/in/plain.v \
	   && sed -e "s|TOP|$(2)|" -e "s|LIBERTY|$(subst $(space),$(comma) ,$(strip $(RULE_PROOF_LIBS)))|" \
	        -e "s|THREADS|$(THREADS)|" $(TOOLS_DIR)/eqcheck/rule_paired.yaml > $$dir/job.yaml; then \
	  rc=0; (cd $$(realpath $$dir) && $(PINNED) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1) || rc=$$?; \
	else echo "rule proof: checker $(1): the inputs were not built, see $$dir"; fi; \
	verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\) (exit [0-9]*).*/\1/p' $$dir/run.log 2>/dev/null | tail -1); \
	echo "rule proof: checker $(1): $${verdict:-no verdict} (exit $$rc, $$(( $$(date +%s) - start )) s)"
endef

release_16 = $(RULE_PROOF_OUT)/release-1.6/rtl
release_17 = $(RULE_PROOF_OUT)/plain

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The induction run also lays out both releases' files for the checker runs.
.PHONY: rule-proof rule-proof-self-test
rule-proof:
	@status=0; \
	PLATFORM=$(PLATFORM) $(PINNED) wide/proof/rule_proof.sh $(if $(RULE_PLAIN_ARITH),--plain-arith $(RULE_PLAIN_ARITH)) \
	  $(RULE_PROOF_OUT) arith settle || status=1; \
	[ -f $(release_16)/release.f ] && [ -f $(release_17)/release.f ] || { echo "rule proof: no release files"; exit 1; }; \
	$(call rule_equivalence,top,drs,-F $(release_16)/release.f,-F $(release_17)/release.f,$(RULE_BLOCKS)); \
	[ "$$rc" = 0 ] || status=1; \
	$(call rule_equivalence,reduction,drs_reduction,$(release_16)/drs_pkg.sv $(release_16)/drs_reduction.sv $(release_16)/drs_clock_gate.sv,$(release_17)/drs_pkg.sv $(release_17)/drs_reduction.sv $(release_17)/drs_clock_gate.sv,); \
	[ "$$rc" = 0 ] || status=1; \
	$(call rule_equivalence,arith,drs_sample_arith,$(release_16)/drs_pkg.sv $(release_16)/drs_sample_arith.sv $(release_16)/drs_conn_state.sv $(release_16)/drs_clock_gate.sv,$(release_17)/drs_pkg.sv $(release_17)/drs_sample_arith.sv $(release_17)/drs_conn_state.sv $(release_17)/drs_sram_256x128.sv $(release_17)/drs_clock_gate.sv,drs_conn_state); \
	case "$$rc" in \
	  0) echo "rule proof: checker arith: proved, the listed miss can be closed" ;; \
	  2) echo "rule proof: checker arith: no answer, a listed miss (the induction above proves the block)" ;; \
	  *) status=1 ;; \
	esac; \
	echo "rule proof: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

rule-proof-self-test:
	@PLATFORM=$(PLATFORM) $(PINNED) wide/proof/rule_proof.sh --self-test $(RULE_PROOF_OUT)-self-test
