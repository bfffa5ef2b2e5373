include tools/tools.mk

# LEVEL
# MACRO_CHECKS_DESIGN=design_i3.json runs the checks on kingsnake_hbe_i3 with its own bench top
# and defines. Every level contains the block as kingsnake_hbe, whose registers the random start
# fills.
MACRO_CHECKS_DESIGN ?= design.json
MACRO_CHECKS_DIR ?= build/macro_checks
MACRO_CHECKS_RTL ?= rtl
MACRO_CHECKS_SEED ?= 1
# The SRAM clock check
CLOCK_CHECK ?= tb/hbe_macro_clock_check.sv
design_field = $(shell python3 -c 'import json; bench = json.load(open("$(MACRO_CHECKS_DESIGN)"))["bench"]; $(1)')
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LVT_CELL_DIR := $(MACRO_CHECKS_DIR)/cells
include tests/macro_checks/lvt_cells.mk
DESIGN_FILES := $(patsubst rtl/%,$(MACRO_CHECKS_RTL)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(MACRO_CHECKS_DESIGN)"))["files"]))'))
BENCH_FILES := $(call design_field,print(" ".join(bench["files"])))
BENCH_TOP := $(call design_field,print(bench["top"]))
# An SRAM for each row-store row, one for the flags and two for each iteration (two by default)
MACRO_COUNT := $(call design_field,print(3 + 1 + 2 * int(bench.get("defines", {}).get("HBE_ITERATIONS", 2))))
BENCH_DEFINES := $(call design_field,print(" ".join(f"+define+{name}={value}" for name, value in bench.get("defines", {}).items())))
MACRO_CHECK_SOURCES := +define+HBE_BENCH_TOP=$(BENCH_TOP) $(BENCH_DEFINES) \
	tests/four_state/macro_models.sv $(CELL_MODELS) $(LVT_CELL_MODELS) $(DESIGN_FILES) $(BENCH_FILES) tb/hbe_macro_checks.sv \
	$(CLOCK_CHECK)

# RUNS
# Every run of the sign-off bench, numbered as in the design file, and the shift run, from two
# starts. A first_store_1 that never loads (mutant 90 in runs/mutants.rst) shows on the macro
# pins only when it starts high, which the unknown start never gives, so each run also starts
# from random values in the design. The shift run is not in the design file, because sign-off
# takes at most 12 runs and its bench cannot see the SRAM enables that the run is there for.
BENCH_RUNS := $(call design_field,print(*range(1, len(bench["plusargs"]) + 1))) shift
bench_plusargs = $(if $(filter shift,$(1)),+test=shift,$(call design_field,print(bench["plusargs"][$(1) - 1])))
STARTS := unknown random
start_simulator = $(if $(filter random,$(1)),$(call FOUR_STATE_SIM_RANDOM,$(BENCH_TOP),$(MACRO_CHECKS_SEED),kingsnake_hbe),$(call FOUR_STATE_SIM,$(BENCH_TOP),$(MACRO_CHECKS_SEED)))

# The simulator exits 1 on a failed check, and 0 on a bench that prints BENCH FAIL. A run passes
# only on a zero exit, a BENCH PASS line, no failure line, and end reports with work done from
# the u_flags check, at least one u_forward check, every collect check and the clock check of
# every macro, so that a bind that found nothing fails too. The shift run must also show shift
# cycles at every macro and at least one client request that test_mode held off.
define macro_check_run
.PHONY: macro-checks-$(1)-$(2)
macro-checks-$(1)-$(2): $(LVT_CELL_MODELS)
	@mkdir -p $(MACRO_CHECKS_DIR)
	@log=$(MACRO_CHECKS_DIR)/$(1)_$(2).log; \
	    $(call start_simulator,$(1)) $(MACRO_CHECK_SOURCES) $(call bench_plusargs,$(2)) > $$$$log 2>&1; \
	    status=$$$$?; \
	    if [ $$$$status -ne 0 ] || ! grep -qx "BENCH PASS" $$$$log || grep -q -e "BENCH FAIL" -e "^ERROR" -e "^%Error" $$$$log; then \
	        grep -m 4 -A 1 -e "^ERROR" -e "^%Error" -e "BENCH FAIL" $$$$log || tail -20 $$$$log; \
	        echo "macro checks $(1) start, run $(2) ($(call bench_plusargs,$(2))): FAIL, exit $$$$status"; exit 1; \
	    fi; \
	    flag_checks=$$$$(grep -c "^MACRO CHECK u_flags .*: [1-9][0-9]* writes checked$$$$" $$$$log); \
	    forward_checks=$$$$(grep -c "^MACRO CHECK u_forward .*: [1-9][0-9]* writes checked$$$$" $$$$log); \
	    collect_checks=$$$$(grep -c "^MACRO CHECK collect .*: [1-9][0-9]* collects checked$$$$" $$$$log); \
	    mode_checks=$$$$(grep -c "^MACRO CHECK test_mode " $$$$log); \
	    clock_checks=$$$$(grep -c "^MACRO CHECK clock .*: [1-9][0-9]* cycles checked, [1-9][0-9]* edges, " $$$$log); \
	    idle_checks=$$$$(grep -c -e "^MACRO CHECK .*: 0 writes checked$$$$" -e "^MACRO CHECK .*: 0 collects checked$$$$" $$$$log); \
	    if [ $$$$flag_checks -ne 1 ] || [ $$$$forward_checks -lt 1 ] || [ $$$$collect_checks -lt 1 ] || \
	       [ $$$$mode_checks -lt 1 ] || [ $$$$idle_checks -ne 0 ] || [ $$$$clock_checks -ne $(MACRO_COUNT) ]; then \
	        grep "^MACRO CHECK" $$$$log; \
	        echo "macro checks $(1) start, run $(2): FAIL, checks missing or without work"; exit 1; \
	    fi; \
	    if [ "$(2)" = shift ] && { grep -q -e "^MACRO CHECK test_mode .*: 0 cycles in shift mode" \
	           -e "^MACRO CHECK clock .*, 0 cycles in shift mode$$$$" $$$$log || \
	       ! grep -q "^MACRO CHECK test_mode .*, [1-9][0-9]* requests held off$$$$" $$$$log; }; then \
	        grep -e "^MACRO CHECK test_mode" -e "^MACRO CHECK clock" $$$$log; \
	        echo "macro checks $(1) start, run $(2): FAIL, shift mode not seen at every macro or with no request"; exit 1; \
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
	$(if $(wildcard $(MACRO_CHECKS_DESIGN)),,$(error design file not found: $(MACRO_CHECKS_DESIGN)))
	$(if $(filter-out shift,$(BENCH_RUNS)),,$(error $(MACRO_CHECKS_DESIGN) names no bench runs))
	$(if $(BENCH_TOP),,$(error $(MACRO_CHECKS_DESIGN) names no bench top))
	$(if $(wildcard $(DESIGN_FILES)),,$(error design files not found in $(MACRO_CHECKS_RTL)))
	@$(MAKE) --no-print-directory -k -f tests/macro_checks/macro_checks.mk macro-checks-runs

macro-checks-runs: $(MACRO_CHECK_RUNS)
