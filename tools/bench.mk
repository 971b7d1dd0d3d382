# ==============================================================================
# bench.mk
# Testbench self-tests, directed case runs and RTL copy checks
# ==============================================================================

# The latency run fails when a start bank's worst latency exceeds the bound
# (12 cycles, +latency_bound=N), and the workload run fails when records per
# cycle fall below the bound (LANES - 0.1, +throughput_bound=X). Sign-off never
# passes these plusargs. The self-test runs the bench four times in the
# simulator and fails unless the runs with the default bounds pass and the runs
# with a bound set beyond the design's figure fail with the bound's message.

BENCH_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_BOUNDS_DIR ?= $(BENCH_ROOT)/build/bench-bounds
SIM_TOOL         ?= poppy
BENCH_PLATFORM   ?= $(or $(PLATFORM),$(FLOW_HOME)/platforms/asap7)

# The clock gate is a kit cell, so the kit's sequential models come along.
BENCH_CELLS ?= $(BENCH_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Sources, timescale and clock period as design.json gives them to sign-off
BENCH_DESIGN ?= design.json
bench_json   = $(shell cd $(BENCH_ROOT) && python3 -c 'import json; d = json.load(open("$(1)")); print($(2))')
bench_design = $(call bench_json,$(BENCH_DESIGN),$(1))
BENCH_FILES     = $(call bench_design," ".join(d["files"] + d["bench"]["files"]))
BENCH_TIMESCALE = $(call bench_design,d["bench"].get("timescale") or "1ns/1ps")
BENCH_PERIOD_NS = $(call bench_design,d["clocks"][0]["period_ns"])

BENCH_BOUNDS_OUT = $(abspath $(BENCH_BOUNDS_DIR))
BENCH_SIM = $(SIM_TOOL) sim -f $(BENCH_BOUNDS_OUT)/files.f --top drs_tb --timescale $(BENCH_TIMESCALE)

BENCH_LATENCY_MESSAGE    := latency bound missed: start bank
BENCH_THROUGHPUT_MESSAGE := throughput bound missed:

# One run from the repository root, where the bench finds tests/cases.
# $(1) name, $(2) plusargs, $(3) pass or fail, $(4) message a failing run must
# give; every failure it reports must be that message.
define bench_bounds_run
( log=$(BENCH_BOUNDS_OUT)/$(1).log; rc=0; \
  cd $(BENCH_ROOT) && $(BENCH_SIM) $(2) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || rc=$$?; \
  figure=$$(grep -E '^FIGURE (ack_to_sample_cycles|records_per_cycle) ' $$log | cut -d' ' -f2- | tr '\n' ' ' || true); \
  figure=$${figure% }; \
  if grep -q '^FIGURE ack_to_sample_cycles' $$log; then \
    banks=$$(awk '/by start bank/ { on = 1; next } on && /^ +[0-9]/ { printf "%s:%s ", $$1, $$4 } /^FIGURE/ { on = 0 }' $$log); \
    figure="$$figure (worst by start bank $${banks% })"; \
  fi; \
  if [ "$(3)" = pass ]; then \
    if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
      verdict="passes as expected"; ok=1; else verdict="FAILS, but must pass (exit $$rc)"; ok=0; fi; \
  else \
    if [ $$rc -ne 0 ] && grep -q '^BENCH FAIL: ' $$log && grep -q '$(4)' $$log \
       && ! grep '^BENCH FAIL edge' $$log | grep -v -q '$(4)'; then \
      verdict="fails as expected (exit $$rc)"; ok=1; else verdict="does not fail with the bound's message, but must (exit $$rc)"; ok=0; fi; \
  fi; \
  echo "bench-bounds: $(1) ($(2)): $$verdict; $${figure:-no figure}" | tee -a $(BENCH_BOUNDS_OUT)/summary.txt; \
  [ $$ok -eq 1 ] || { grep -E 'BENCH FAIL|FATAL|error' $$log | head -n 12; exit 1; } )
endef

.PHONY: bench-bounds-self-test
bench-bounds-self-test:
	@mkdir -p $(BENCH_BOUNDS_OUT)
	@rm -f $(BENCH_BOUNDS_OUT)/summary.txt $(BENCH_BOUNDS_OUT)/*.log
	@{ printf '%s\n' $(BENCH_FILES); echo "-v $(BENCH_CELLS)"; } > $(BENCH_BOUNDS_OUT)/files.f
	@status=0; \
	$(call bench_bounds_run,latency-default,+test=latency,pass,) || status=1; \
	$(call bench_bounds_run,latency-bound-9,+test=latency +latency_bound=9,fail,$(BENCH_LATENCY_MESSAGE)) || status=1; \
	$(call bench_bounds_run,workload-default,+test=workload,pass,) || status=1; \
	$(call bench_bounds_run,workload-bound-8.5,+test=workload +throughput_bound=8.5,fail,$(BENCH_THROUGHPUT_MESSAGE)) || status=1; \
	if [ $$status -eq 0 ]; then echo "bench-bounds: all four runs behave as expected"; \
	else echo "bench-bounds: FAILED, logs in $(BENCH_BOUNDS_OUT)"; fi; \
	exit $$status

# ==============================================================================
# Clock-gating checker
# ==============================================================================

# tb/drs_gating_check.sv binds assertions on every clock gate into the design.
# Sign-off's bench may not reach inside the design, so the checker runs here:
# gating-check runs every bench run of design.json with it, and each must end
# in BENCH PASS with the checker's summary and no error. The self-test runs the latency case three times in the simulator with the
# checker: as it is, which must pass and print the checker's summary, and with
# the ENA pin of bank 0's macro gate held at 1 and at 0 (+gating_force=on,
# +gating_force=off), which must both fail with the checker's message for a
# bank 0 macro.

BENCH_GATING_DIR     ?= $(BENCH_ROOT)/build/gating-self-test
BENCH_GATING_OUT      = $(abspath $(BENCH_GATING_DIR))
BENCH_GATING_CHECKER := tb/drs_gating_check.sv
BENCH_GATING_CASE    := +test=latency
BENCH_GATING_SIM      = $(SIM_TOOL) sim -f $(BENCH_GATING_OUT)/files.f --top drs_tb --timescale $(BENCH_TIMESCALE)

BENCH_GATING_SUMMARY := ^GATING CHECK:
BENCH_GATING_MESSAGE := gating check: bank macro u_bank_arbiter.gen_bank\[0\]\.

# One run from the repository root. $(1) name, $(2) plusargs, $(3) pass or
# fail. The simulator prints each $error on a line starting with ERROR and
# then exits with 1.
define bench_gating_run
( log=$(BENCH_GATING_OUT)/$(1).log; rc=0; \
  cd $(BENCH_ROOT) && $(BENCH_GATING_SIM) $(2) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || rc=$$?; \
  banks=$$(grep -E '$(BENCH_GATING_SUMMARY)' $$log | sed -E 's/^GATING CHECK: ([^;]*);.*/\1/'); \
  messages=$$(grep -c '$(BENCH_GATING_MESSAGE)' $$log || true); \
  if [ "$(3)" = pass ]; then \
    if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q -E '^ERROR|BENCH FAIL' $$log \
       && [ -n "$$banks" ]; then \
      verdict="passes as expected ($$banks)"; ok=1; else verdict="FAILS, but must pass (exit $$rc)"; ok=0; fi; \
  else \
    if [ $$rc -ne 0 ] && grep -q -E '^ERROR.*$(BENCH_GATING_MESSAGE)' $$log; then \
      verdict="fails as expected (exit $$rc, $$messages bank 0 macro messages)"; ok=1; \
    else verdict="does not fail with the checker's bank 0 message, but must (exit $$rc)"; ok=0; fi; \
  fi; \
  echo "gating-self-test: $(1) ($(2)): $$verdict" | tee -a $(BENCH_GATING_OUT)/summary.txt; \
  [ $$ok -eq 1 ] || { grep -E '^ERROR|BENCH FAIL|FATAL' $$log | head -n 12; exit 1; } )
endef

.PHONY: gating-self-test
gating-self-test:
	@mkdir -p $(BENCH_GATING_OUT)
	@rm -f $(BENCH_GATING_OUT)/summary.txt $(BENCH_GATING_OUT)/*.log
	@{ printf '%s\n' $(filter-out $(BENCH_GATING_CHECKER),$(BENCH_FILES)) $(BENCH_GATING_CHECKER); echo "-v $(BENCH_CELLS)"; } > $(BENCH_GATING_OUT)/files.f
	@status=0; \
	$(call bench_gating_run,plain,$(BENCH_GATING_CASE),pass) || status=1; \
	$(call bench_gating_run,forced-on,$(BENCH_GATING_CASE) +gating_force=on,fail) || status=1; \
	$(call bench_gating_run,forced-off,$(BENCH_GATING_CASE) +gating_force=off,fail) || status=1; \
	if [ $$status -eq 0 ]; then echo "gating-self-test: all three runs behave as expected"; \
	else echo "gating-self-test: FAILED, logs in $(BENCH_GATING_OUT)"; fi; \
	exit $$status

.PHONY: gating-check
gating-check:
	@mkdir -p $(BENCH_GATING_OUT)/runs
	@rm -f $(BENCH_GATING_OUT)/runs/*
	@{ printf '%s\n' $(filter-out $(BENCH_GATING_CHECKER),$(BENCH_FILES)) $(BENCH_GATING_CHECKER); echo "-v $(BENCH_CELLS)"; } > $(BENCH_GATING_OUT)/files.f
	@cd $(BENCH_ROOT) && python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(BENCH_GATING_OUT)/runs/plusargs.txt
	@status=0; count=0; \
	while read -r plusargs; do \
	  count=$$((count + 1)); log=$(BENCH_GATING_OUT)/runs/run_$$count.log; rc=0; \
	  ( cd $(BENCH_ROOT) && $(BENCH_GATING_SIM) $$plusargs +period_ns=$(BENCH_PERIOD_NS) ) > $$log 2>&1 || rc=$$?; \
	  summary=$$(grep -E '$(BENCH_GATING_SUMMARY)' $$log | cut -c1-80); \
	  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q -E '^ERROR|BENCH FAIL' $$log \
	     && [ -n "$$summary" ]; then echo "gating-check: $$plusargs: passes ($$summary)"; \
	  else echo "gating-check: $$plusargs: FAILS (exit $$rc)"; grep -E '^ERROR|BENCH FAIL' $$log | head -n 6; status=1; fi; \
	done < $(BENCH_GATING_OUT)/runs/plusargs.txt; \
	if [ $$count -eq 0 ]; then echo "gating-check: no bench run found"; status=1; fi; \
	echo "gating-check: $$count runs, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# ==============================================================================
# Directed cases of the extra bench and RTL copies that must fail them
# ==============================================================================

# case-check runs every run of the extra bench in signoff/drs.toml (or in the
# configuration that BENCH_EXTRA_CONFIG names) in the simulator on the RTL, and
# each must end in BENCH PASS. copy-check reads tests/rtl_copies.txt, one row
# a copy (name, case, sed expression, file): it copies rtl/ into
# build/rtl-copies/NAME, applies the expression to the file and runs the case
# on the copy. A row passes when the expression changed the file, the case
# passes on the RTL, and the bench started on the copy and failed there (BENCH
# FAIL or a nonzero exit).

BENCH_CASES_DIR    ?= $(BENCH_ROOT)/build/case-check
BENCH_CASES_OUT     = $(abspath $(BENCH_CASES_DIR))
BENCH_COPIES_DIR   ?= $(BENCH_ROOT)/build/rtl-copies
BENCH_COPIES_OUT    = $(abspath $(BENCH_COPIES_DIR))
BENCH_COPY_TABLE   ?= $(BENCH_ROOT)/tests/rtl_copies.txt
BENCH_CASE_SIM      = $(SIM_TOOL) sim --top drs_tb --timescale $(BENCH_TIMESCALE)
BENCH_EXTRA_CONFIG ?= signoff/drs.toml

BENCH_EXTRA_RUNS = cd $(BENCH_ROOT) && python3 -c 'import tomllib; \
  config = tomllib.load(open("$(BENCH_EXTRA_CONFIG)", "rb")); \
  print("\n".join(run for bench in config.get("extra_bench", []) for run in bench["plusargs"]))'

# One run from the repository root. $(1) log, $(2) file list, $(3) plusargs.
# Sets rc, verdict (pass, fail or none when the bench never started), took
# (milliseconds) and result (cycles and samples, or the first failure).
define bench_case_run
rc=0; begin=$$(date +%s%N); \
( cd $(BENCH_ROOT) && $(BENCH_CASE_SIM) -f $(2) $(3) +period_ns=$(BENCH_PERIOD_NS) ) < /dev/null > $(1) 2>&1 || rc=$$?; \
took=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
if ! grep -q '^drs_tb: test' $(1); then verdict=none; \
elif [ $$rc -eq 0 ] && [ "$$(tail -n 1 $(1))" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then verdict=pass; \
else verdict=fail; fi; \
result=$$(sed -n -E 's/^summary: case [^,]*, ([0-9]+) edges,.* ([0-9]+) samples,.*/\1 cycles, \2 samples/p' $(1)); \
if [ $$verdict = fail ]; then \
  result="$$(grep -c '^BENCH FAIL edge' $(1)) failures, first: $$(grep -m 1 -E '^BENCH FAIL|FATAL|[Ee]rror' $(1) | cut -c1-100)"; fi
endef

.PHONY: case-check
case-check:
	@mkdir -p $(BENCH_CASES_OUT)
	@rm -f $(BENCH_CASES_OUT)/summary.txt $(BENCH_CASES_OUT)/*.log
	@{ printf '%s\n' $(BENCH_FILES); echo "-v $(BENCH_CELLS)"; } > $(BENCH_CASES_OUT)/files.f
	@$(BENCH_EXTRA_RUNS) > $(BENCH_CASES_OUT)/runs.txt
	@status=0; count=0; \
	while read -r plusargs; do \
	  count=$$((count + 1)); name=$$(echo "$$plusargs" | sed -E 's/^\+test=([^ ]+).*/\1/'); \
	  $(call bench_case_run,$(BENCH_CASES_OUT)/$$name.log,$(BENCH_CASES_OUT)/files.f,$$plusargs); \
	  if [ $$verdict = pass ]; then line="passes ($$result, $$took ms)"; \
	  else line="FAILS (exit $$rc, $${result:-the bench did not start})"; status=1; fi; \
	  echo "case-check: $$name: $$line" | tee -a $(BENCH_CASES_OUT)/summary.txt; \
	done < $(BENCH_CASES_OUT)/runs.txt; \
	if [ $$count -eq 0 ]; then echo "case-check: no run in the extra bench"; status=1; fi; \
	echo "case-check: $$count runs, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

.PHONY: copy-check
copy-check:
	@mkdir -p $(BENCH_COPIES_OUT)
	@rm -f $(BENCH_COPIES_OUT)/summary.txt $(BENCH_COPIES_OUT)/*.log $(BENCH_COPIES_OUT)/*.f
	@{ printf '%s\n' $(BENCH_FILES); echo "-v $(BENCH_CELLS)"; } > $(BENCH_COPIES_OUT)/files.f
	@status=0; count=0; \
	while read -r name test rest; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); \
	  file=$$(printf '%s\n' "$$rest" | awk '{ print $$NF }'); \
	  expression=$$(printf '%s\n' "$$rest" | sed -E 's/[[:space:]]+[^[:space:]]+[[:space:]]*$$//'); \
	  copy=$(BENCH_COPIES_OUT)/$$name; target=$$copy/$${file#rtl/}; \
	  rm -rf $$copy; mkdir -p $$copy; cp -R $(BENCH_ROOT)/rtl/. $$copy/; \
	  if [ -z "$$test" ] || [ -z "$$expression" ] || [ "$${file#rtl/}" = "$$file" ] || [ ! -f $$target ]; then \
	    echo "copy-check: $$name: FAILS, the row needs a name, a case, an expression and a file under rtl/" \
	      | tee -a $(BENCH_COPIES_OUT)/summary.txt; status=1; continue; fi; \
	  if ! sed -i -e "$$expression" $$target || cmp -s $(BENCH_ROOT)/$$file $$target; then \
	    echo "copy-check: $$name: FAILS, the expression does not change $$file" \
	      | tee -a $(BENCH_COPIES_OUT)/summary.txt; status=1; continue; fi; \
	  sed "s#^rtl/#$$copy/#" $(BENCH_COPIES_OUT)/files.f > $(BENCH_COPIES_OUT)/$$name.f; \
	  $(call bench_case_run,$(BENCH_COPIES_OUT)/$$name.rtl.log,$(BENCH_COPIES_OUT)/files.f,+test=$$test); \
	  plain=$$verdict; \
	  $(call bench_case_run,$(BENCH_COPIES_OUT)/$$name.copy.log,$(BENCH_COPIES_OUT)/$$name.f,+test=$$test); \
	  if [ $$plain != pass ]; then line="FAILS, $$test does not pass on the RTL"; status=1; \
	  elif [ $$verdict = fail ]; then line="passes, $$test fails on the copy (exit $$rc, $$result)"; \
	  elif [ $$verdict = none ]; then line="FAILS, the bench did not start on the copy (exit $$rc)"; status=1; \
	  else line="FAILS, $$test passes on the copy"; status=1; fi; \
	  echo "copy-check: $$name ($$file): $$line" | tee -a $(BENCH_COPIES_OUT)/summary.txt; \
	done < $(BENCH_COPY_TABLE); \
	if [ $$count -eq 0 ]; then echo "copy-check: no row in $(BENCH_COPY_TABLE)"; status=1; fi; \
	echo "copy-check: $$count copies, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# ==============================================================================
# ECO 2 of release 1.6
# ==============================================================================

# The ECO level runs the locked testbench on the patched RTL of the copy that
# eco2-design writes, with the release 1.6 cases that its design.json names by
# +case= from tests/cases at the root. eco2-bench builds the bench once in
# Verilator, as sign-off does, and runs every run of the copy's design.json.
# Each must end in BENCH PASS, there may be twelve runs at most, and together
# they must take less than 40 s. eco2-copy-check runs the ECO level's ecc run
# on the release 1.5 RTL, on the patched RTL and on copies of the patched RTL
# made by the rows of eco/eco2/copies.txt, in the format of rtl_copies.txt.
# It passes when the release 1.5 RTL and every copy fail the run and the
# patched RTL passes it. eco2-gating-check is gating-check on the copy's
# design.json.

ECO2_SRC            ?= $(BENCH_ROOT)/build/eco2/design
BENCH_ECO2_DIR      ?= $(BENCH_ROOT)/build/eco2-verif
BENCH_ECO2_OUT       = $(abspath $(BENCH_ECO2_DIR))
BENCH_ECO2_TABLE    ?= $(BENCH_ROOT)/eco/eco2/copies.txt
BENCH_ECO2_DESIGN    = $(patsubst $(BENCH_ROOT)/%,%,$(abspath $(ECO2_SRC)))/design.json
BENCH_ECO2_LIMIT_MS := 40000
BENCH_ECO2_RUNS_MAX := 12

VERILATOR        ?= verilator
BENCH_BUILD_JOBS ?= 3

BENCH_ECO2_BINARY = $(BENCH_ECO2_OUT)/bench/obj/V$(call bench_json,$(BENCH_ECO2_DESIGN),d["bench"]["top"])

eco2_files = { printf '%s\n' $(call bench_json,$(BENCH_ECO2_DESIGN)," ".join(d["files"] + d["bench"]["files"])); \
  echo "-v $(BENCH_CELLS)"; }
eco2_runs  = cd $(BENCH_ROOT) && python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_ECO2_DESIGN)"))["bench"]["plusargs"]))'

# Verilator ends a run with lines of its own, each starting with "- ", so the
# last line is looked for among the others.
.PHONY: eco2-bench
eco2-bench: eco2-design
	@mkdir -p $(BENCH_ECO2_OUT)/bench/runs
	@rm -f $(BENCH_ECO2_OUT)/bench/summary.txt $(BENCH_ECO2_OUT)/bench/runs/*.log
	@$(eco2_files) > $(BENCH_ECO2_OUT)/bench/files.f
	@$(eco2_runs) > $(BENCH_ECO2_OUT)/bench/runs.txt
	@cd $(BENCH_ROOT) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(call bench_json,$(BENCH_ECO2_DESIGN),d["bench"]["top"]) \
	  --timescale $(call bench_json,$(BENCH_ECO2_DESIGN),d["bench"].get("timescale") or "1ns/1ps") \
	  -j $(BENCH_BUILD_JOBS) -Mdir $(BENCH_ECO2_OUT)/bench/obj -f $(BENCH_ECO2_OUT)/bench/files.f \
	  > $(BENCH_ECO2_OUT)/bench/build.log 2>&1 \
	  || { grep -m 6 '%Error' $(BENCH_ECO2_OUT)/bench/build.log; echo "eco2-bench: the bench does not build"; exit 1; }
	@status=0; count=0; total=0; \
	while read -r plusargs; do \
	  count=$$((count + 1)); log=$(BENCH_ECO2_OUT)/bench/runs/run_$$count.log; rc=0; begin=$$(date +%s%N); \
	  ( cd $(BENCH_ROOT) && $(BENCH_ECO2_BINARY) $$plusargs +period_ns=$(call bench_json,$(BENCH_ECO2_DESIGN),d["clocks"][0]["period_ns"]) ) \
	    < /dev/null > $$log 2>&1 || rc=$$?; \
	  took=$$(( ($$(date +%s%N) - begin) / 1000000 )); total=$$((total + took)); \
	  if [ $$rc -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $$log; then \
	    line="passes ($$(sed -n -E 's/^summary: case ([^,]*), ([0-9]+) edges,.* ([0-9]+) samples,.*/case \1, \2 cycles, \3 samples/p' $$log), $$took ms)"; \
	  else line="FAILS (exit $$rc, $$({ grep -m 1 -E 'BENCH FAIL|%Error' $$log || echo 'no failure line'; } | cut -c1-100))"; status=1; fi; \
	  echo "eco2-bench: $$plusargs: $$line" | tee -a $(BENCH_ECO2_OUT)/bench/summary.txt; \
	done < $(BENCH_ECO2_OUT)/bench/runs.txt; \
	if [ $$count -eq 0 ] || [ $$count -gt $(BENCH_ECO2_RUNS_MAX) ]; then \
	  echo "eco2-bench: $$count runs, but 1 to $(BENCH_ECO2_RUNS_MAX) are allowed"; status=1; fi; \
	if [ $$total -ge $(BENCH_ECO2_LIMIT_MS) ]; then \
	  echo "eco2-bench: the runs took $$total ms, over the $(BENCH_ECO2_LIMIT_MS) ms budget"; status=1; fi; \
	echo "eco2-bench: $$count runs in $$total ms, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" \
	  | tee -a $(BENCH_ECO2_OUT)/bench/summary.txt; \
	exit $$status

.PHONY: eco2-copy-check
eco2-copy-check: eco2-design
	@mkdir -p $(BENCH_ECO2_OUT)/copies
	@rm -f $(BENCH_ECO2_OUT)/copies/summary.txt $(BENCH_ECO2_OUT)/copies/*.log $(BENCH_ECO2_OUT)/copies/*.f
	@: > $(BENCH_ECO2_OUT)/copies/checked.txt
	@$(eco2_files) > $(BENCH_ECO2_OUT)/copies/patched.f
	@{ printf '%s\n' $(BENCH_FILES); echo "-v $(BENCH_CELLS)"; } > $(BENCH_ECO2_OUT)/copies/release.f
	@$(eco2_runs) > $(BENCH_ECO2_OUT)/copies/runs.txt
	@source=$(patsubst $(BENCH_ROOT)/%,%,$(abspath $(ECO2_SRC))); out=$(BENCH_ECO2_OUT)/copies; \
	summary() { echo "eco2-copy-check: $$1" | tee -a $$out/summary.txt; }; \
	status=0; count=0; \
	while read -r name test rest; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); \
	  plusargs=$$(grep -m 1 -E "^\+test=$$test( |$$)" $$out/runs.txt || true); \
	  if [ -n "$$plusargs" ] && ! grep -q -x -F -e "$$plusargs" $$out/checked.txt; then \
	    echo "$$plusargs" >> $$out/checked.txt; log=$$out/$$test; \
	    $(call bench_case_run,$$log.patched.log,$$out/patched.f,$$plusargs); \
	    if [ $$verdict = pass ]; then summary "patched RTL: passes $$plusargs ($$result, $$took ms)"; \
	    else summary "patched RTL: FAILS $$plusargs (exit $$rc, $${result:-the bench did not start})"; status=1; fi; \
	    $(call bench_case_run,$$log.release.log,$$out/release.f,$$plusargs); \
	    if [ $$verdict = fail ]; then summary "release 1.5 RTL: passes, $$plusargs fails there (exit $$rc, $$result)"; \
	    else summary "release 1.5 RTL: FAILS, $$plusargs does not fail there ($$verdict, exit $$rc)"; status=1; fi; \
	  fi; \
	  file=$$(printf '%s\n' "$$rest" | awk '{ print $$NF }'); \
	  expression=$$(printf '%s\n' "$$rest" | sed -E 's/[[:space:]]+[^[:space:]]+[[:space:]]*$$//'); \
	  copy=$$out/$$name; target=$$copy/$${file#rtl/}; \
	  rm -rf $$copy; mkdir -p $$copy; cp -R $(ECO2_SRC)/rtl/. $$copy/; \
	  if [ -z "$$plusargs" ] || [ -z "$$expression" ] || [ "$${file#rtl/}" = "$$file" ] || [ ! -f $$target ]; then \
	    summary "$$name: FAILS, the row needs a name, a run of the ECO level, an expression and a file under rtl/"; \
	    status=1; continue; fi; \
	  if ! sed -i -e "$$expression" $$target || cmp -s $(ECO2_SRC)/$$file $$target; then \
	    summary "$$name: FAILS, the expression does not change $$file"; status=1; continue; fi; \
	  sed "s#^$$source/rtl/#$$copy/#" $$out/patched.f > $$out/$$name.f; \
	  if cmp -s $$out/patched.f $$out/$$name.f; then \
	    summary "$$name: FAILS, the file list does not name the copy"; status=1; continue; fi; \
	  $(call bench_case_run,$$out/$$name.log,$$out/$$name.f,$$plusargs); \
	  if [ $$verdict = fail ]; then line="passes, $$plusargs fails on the copy (exit $$rc, $$result)"; \
	  elif [ $$verdict = none ]; then line="FAILS, the bench did not start on the copy (exit $$rc)"; status=1; \
	  else line="FAILS, $$plusargs passes on the copy"; status=1; fi; \
	  summary "$$name ($$file): $$line"; \
	done < $(BENCH_ECO2_TABLE); \
	if [ $$count -eq 0 ]; then summary "no row in $(BENCH_ECO2_TABLE)"; status=1; fi; \
	summary "$$count copies, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

.PHONY: eco2-gating-check
eco2-gating-check: eco2-design
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gating-check \
	  BENCH_DESIGN=$(BENCH_ECO2_DESIGN) BENCH_GATING_DIR=$(BENCH_ECO2_OUT)/gating

# ==============================================================================
# Release 1.7: derivative with 256 x 128 record banks
# ==============================================================================

# The derivative runs the locked testbench on the sources of wide/design.json,
# in which its own copies of the top, bank arbiter, reduction and sample
# arithmetic replace the base's files, and on the release 1.6 cases that it
# names by +case=. Its gating checker names one macro a bank, so the gating
# targets run with wide/tb/drs_gating_check.sv in place of the base's. The
# case check runs the extra bench of signoff/drs_wide.toml.
#
# wide-copy-check reads wide/copies.txt, in the format of eco/eco2/copies.txt
# with files under wide/rtl/. The run of a row is the first bench run of
# wide/design.json, or else of the extra bench of signoff/drs_wide.toml, with
# that test. A row passes when the run passes on the
# derivative's RTL, the expression changed the file in a copy of wide/rtl/, and
# the run started on the copy and failed there.

BENCH_WIDE_DESIGN  := wide/design.json
BENCH_WIDE_CHECKER := wide/tb/drs_gating_check.sv
BENCH_WIDE_CONFIG  := signoff/drs_wide.toml
BENCH_WIDE_SOURCE  := wide/rtl
BENCH_WIDE_DIR     ?= $(BENCH_ROOT)/build/wide-verif
BENCH_WIDE_OUT      = $(abspath $(BENCH_WIDE_DIR))
BENCH_WIDE_TABLE   ?= $(BENCH_ROOT)/wide/copies.txt

# $(1) target of the base, $(2) its output folder setting
bench_wide = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) \
  BENCH_DESIGN=$(BENCH_WIDE_DESIGN) BENCH_GATING_CHECKER=$(BENCH_WIDE_CHECKER) \
  BENCH_EXTRA_CONFIG=$(BENCH_WIDE_CONFIG) $(2)

.PHONY: wide-gating-check wide-gating-self-test wide-case-check wide-copy-check
wide-gating-check:
	@$(call bench_wide,gating-check,BENCH_GATING_DIR=$(BENCH_WIDE_OUT)/gating)

wide-gating-self-test:
	@$(call bench_wide,gating-self-test,BENCH_GATING_DIR=$(BENCH_WIDE_OUT)/gating-self-test)

wide-case-check:
	@$(call bench_wide,case-check,BENCH_CASES_DIR=$(BENCH_WIDE_OUT)/cases)

wide_files = { printf '%s\n' $(call bench_json,$(BENCH_WIDE_DESIGN)," ".join(d["files"] + d["bench"]["files"])); \
  echo "-v $(BENCH_CELLS)"; }
wide_runs  = cd $(BENCH_ROOT) && python3 -c 'import json, tomllib; \
  runs = json.load(open("$(BENCH_WIDE_DESIGN)"))["bench"]["plusargs"]; \
  config = tomllib.load(open("$(BENCH_WIDE_CONFIG)", "rb")); \
  runs += [run for bench in config.get("extra_bench", []) for run in bench["plusargs"]]; \
  print("\n".join(runs))'

wide-copy-check:
	@mkdir -p $(BENCH_WIDE_OUT)/copies
	@rm -f $(BENCH_WIDE_OUT)/copies/summary.txt $(BENCH_WIDE_OUT)/copies/*.log $(BENCH_WIDE_OUT)/copies/*.f
	@: > $(BENCH_WIDE_OUT)/copies/checked.txt
	@$(wide_files) > $(BENCH_WIDE_OUT)/copies/wide.f
	@$(wide_runs) > $(BENCH_WIDE_OUT)/copies/runs.txt
	@source=$(BENCH_WIDE_SOURCE); out=$(BENCH_WIDE_OUT)/copies; \
	summary() { echo "wide-copy-check: $$1" | tee -a $$out/summary.txt; }; \
	status=0; count=0; \
	while read -r name test rest; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); \
	  plusargs=$$(grep -m 1 -E "^\+test=$$test( |$$)" $$out/runs.txt || true); \
	  if [ -n "$$plusargs" ] && ! grep -q -x -F -e "$$plusargs" $$out/checked.txt; then \
	    echo "$$plusargs" >> $$out/checked.txt; \
	    $(call bench_case_run,$$out/$$test.wide.log,$$out/wide.f,$$plusargs); \
	    if [ $$verdict = pass ]; then summary "derivative RTL: passes $$plusargs ($$result, $$took ms)"; \
	    else summary "derivative RTL: FAILS $$plusargs (exit $$rc, $${result:-the bench did not start})"; status=1; fi; \
	  fi; \
	  file=$$(printf '%s\n' "$$rest" | awk '{ print $$NF }'); \
	  expression=$$(printf '%s\n' "$$rest" | sed -E 's/[[:space:]]+[^[:space:]]+[[:space:]]*$$//'); \
	  copy=$$out/$$name; target=$$copy/$${file#$$source/}; \
	  rm -rf $$copy; mkdir -p $$copy; cp -R $(BENCH_ROOT)/$$source/. $$copy/; \
	  if [ -z "$$plusargs" ] || [ -z "$$expression" ] || [ "$${file#$$source/}" = "$$file" ] || [ ! -f $$target ]; then \
	    summary "$$name: FAILS, the row needs a name, a run of the derivative, an expression and a file under $$source/"; \
	    status=1; continue; fi; \
	  if ! sed -i -e "$$expression" $$target || cmp -s $(BENCH_ROOT)/$$file $$target; then \
	    summary "$$name: FAILS, the expression does not change $$file"; status=1; continue; fi; \
	  sed "s#^$$source/#$$copy/#" $$out/wide.f > $$out/$$name.f; \
	  if cmp -s $$out/wide.f $$out/$$name.f; then \
	    summary "$$name: FAILS, the file list does not name the copy"; status=1; continue; fi; \
	  $(call bench_case_run,$$out/$$name.log,$$out/$$name.f,$$plusargs); \
	  if [ $$verdict = fail ]; then line="passes, $$plusargs fails on the copy (exit $$rc, $$result)"; \
	  elif [ $$verdict = none ]; then line="FAILS, the bench did not start on the copy (exit $$rc)"; status=1; \
	  else line="FAILS, $$plusargs passes on the copy"; status=1; fi; \
	  summary "$$name ($$file): $$line"; \
	done < $(BENCH_WIDE_TABLE); \
	if [ $$count -eq 0 ]; then summary "no row in $(BENCH_WIDE_TABLE)"; status=1; fi; \
	summary "$$count copies, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# ==============================================================================
# Retire rate against send events
# ==============================================================================

# send-rate runs the case send_rate on the base RTL (design.json), on the
# patched RTL of release 1.6 and on the derivative's RTL (wide/design.json)
# in the simulator. The case holds one
# throughput window of back-to-back ranges of 8 records for each offered rate
# of send events on other connections. scripts/send_rate.py reads each run's
# log with the stimulus and prints by window the send events, cycles, send
# events and records per cycle, LANES less the send events per cycle (the
# rate at one bank cycle per send event) and the walk cycles lost per send
# event. The target fails when a run does not pass or its log cannot be read.

BENCH_SEND_RATE_DIR  ?= $(BENCH_ROOT)/build/send-rate
BENCH_SEND_RATE_OUT   = $(abspath $(BENCH_SEND_RATE_DIR))
BENCH_SEND_RATE_CASE := send_rate

.PHONY: send-rate
send-rate: eco2-design
	@mkdir -p $(BENCH_SEND_RATE_OUT)
	@rm -f $(BENCH_SEND_RATE_OUT)/*.txt $(BENCH_SEND_RATE_OUT)/*.log $(BENCH_SEND_RATE_OUT)/*.f
	@{ printf '%s\n' $(BENCH_FILES); echo "-v $(BENCH_CELLS)"; } > $(BENCH_SEND_RATE_OUT)/base.f
	@$(eco2_files) > $(BENCH_SEND_RATE_OUT)/eco2.f
	@$(wide_files) > $(BENCH_SEND_RATE_OUT)/wide.f
	@out=$(BENCH_SEND_RATE_OUT); status=0; \
	for level in base eco2 wide; do \
	  $(call bench_case_run,$$out/$$level.log,$$out/$$level.f,+test=$(BENCH_SEND_RATE_CASE)); \
	  if [ $$verdict = pass ]; then line="passes ($$result, $$took ms)"; \
	  else line="FAILS (exit $$rc, $${result:-the bench did not start})"; status=1; fi; \
	  echo "send-rate: $$level RTL: $$line" | tee -a $$out/summary.txt; \
	  ( cd $(BENCH_ROOT) && python3 scripts/send_rate.py tests/cases/$(BENCH_SEND_RATE_CASE).stim $$out/$$level.log \
	    --title "send-rate: $$level RTL, $(BENCH_SEND_RATE_CASE) by window" ) > $$out/$$level.txt 2>&1 || status=1; \
	  tee -a $$out/summary.txt < $$out/$$level.txt; \
	done; \
	echo "send-rate: $$([ $$status -eq 0 ] && echo PASS || echo FAIL), tables in $$out/summary.txt"; \
	exit $$status
