include tools/tools.mk

MACRO_CHECKS_DIR ?= build/macro_checks
MACRO_CHECKS_RTL ?= rtl
MACRO_CHECKS_SEED ?= 1
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DESIGN_FILES := $(patsubst rtl/%,$(MACRO_CHECKS_RTL)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TOP := kingsnake_hbe_tb
MACRO_CHECK_SOURCES := tests/four_state/macro_models.sv $(CELL_MODELS) $(DESIGN_FILES) $(BENCH_FILES) \
	tb/hbe_macro_checks.sv

# RUNS
# Every run of the sign-off bench, numbered as in design.json, from two starts. A first_store_1
# that never loads (mutant 90 in runs/mutants.rst) shows on the macro pins only when it starts
# high, which the unknown start never gives, so each run also starts from random values in the
# design.
BENCH_RUNS := $(shell python3 -c 'import json; print(*range(1, len(json.load(open("design.json"))["bench"]["plusargs"]) + 1))')
bench_plusargs = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][$(1) - 1])')
STARTS := unknown random
start_simulator = $(if $(filter random,$(1)),$(call FOUR_STATE_SIM_RANDOM,$(BENCH_TOP),$(MACRO_CHECKS_SEED),kingsnake_hbe),$(call FOUR_STATE_SIM,$(BENCH_TOP),$(MACRO_CHECKS_SEED)))

# The simulator exits 1 on a failed check, and 0 on a bench that prints BENCH FAIL. A run passes
# only on a zero exit, a BENCH PASS line, no failure line, and a report of checked writes from
# the u_flags check and from at least one u_forward check, so that a bind that found no macro
# fails too.
define macro_check_run
.PHONY: macro-checks-$(1)-$(2)
macro-checks-$(1)-$(2):
	@mkdir -p $(MACRO_CHECKS_DIR)
	@log=$(MACRO_CHECKS_DIR)/$(1)_$(2).log; \
	    $(call start_simulator,$(1)) $(MACRO_CHECK_SOURCES) $(call bench_plusargs,$(2)) > $$$$log 2>&1; \
	    status=$$$$?; \
	    if [ $$$$status -ne 0 ] || ! grep -qx "BENCH PASS" $$$$log || grep -q -e "BENCH FAIL" -e "^ERROR" $$$$log; then \
	        grep -m 4 -A 1 -e "^ERROR" -e "BENCH FAIL" $$$$log || tail -20 $$$$log; \
	        echo "macro checks $(1) start, run $(2) ($(call bench_plusargs,$(2))): FAIL, exit $$$$status"; exit 1; \
	    fi; \
	    flag_checks=$$$$(grep -c "^MACRO CHECK u_flags .*: [1-9][0-9]* writes checked$$$$" $$$$log); \
	    forward_checks=$$$$(grep -c "^MACRO CHECK u_forward .*: [1-9][0-9]* writes checked$$$$" $$$$log); \
	    idle_checks=$$$$(grep -c "^MACRO CHECK .*: 0 writes checked$$$$" $$$$log); \
	    if [ $$$$flag_checks -ne 1 ] || [ $$$$forward_checks -lt 1 ] || [ $$$$idle_checks -ne 0 ]; then \
	        grep "^MACRO CHECK" $$$$log; \
	        echo "macro checks $(1) start, run $(2): FAIL, checks missing or without writes"; exit 1; \
	    fi; \
	    echo "macro checks $(1) start, run $(2) ($(call bench_plusargs,$(2))): PASS, $$$$(grep -m1 '^run ' $$$$log)"

endef

$(foreach start,$(STARTS),$(foreach run,$(BENCH_RUNS),$(eval $(call macro_check_run,$(start),$(run)))))

MACRO_CHECK_RUNS := $(foreach start,$(STARTS),$(foreach run,$(BENCH_RUNS),macro-checks-$(start)-$(run)))

# Every run goes ahead whichever fails.
.PHONY: macro_checks macro-checks-runs
macro_checks:
	$(if $(value FOUR_STATE_SIM_RANDOM),,$(error tools/tools.mk defines no FOUR_STATE_SIM_RANDOM))
	$(if $(wildcard $(CELL_MODELS)),,$(error cell models not found: $(CELL_MODELS)))
	$(if $(BENCH_RUNS),,$(error design.json names no bench runs))
	$(if $(wildcard $(DESIGN_FILES)),,$(error design files not found in $(MACRO_CHECKS_RTL)))
	@$(MAKE) --no-print-directory -k -f tests/macro_checks/macro_checks.mk macro-checks-runs

macro-checks-runs: $(MACRO_CHECK_RUNS)
