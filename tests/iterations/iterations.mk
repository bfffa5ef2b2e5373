include tools/tools.mk

ITERATIONS_DIR ?= build/iterations
ITERATIONS_SEED ?= 1
ITERATION_COUNTS ?= 1 3
# The design file whose RTL and bench run
ITERATIONS_DESIGN ?= design.json
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LVT_CELL_DIR := $(ITERATIONS_DIR)/cells
include tests/macro_checks/lvt_cells.mk
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ITERATIONS_DESIGN)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ITERATIONS_DESIGN)"))["bench"]["files"]))')
BENCH_TOP := kingsnake_hbe_tb

# The count reaches the model and the design through a define file read ahead of the model.
define_file = $(ITERATIONS_DIR)/$(1)/iterations.svh
bench_copy = $(ITERATIONS_DIR)/$(1)/kingsnake_hbe_tb.sv
iteration_sources = $(call define_file,$(1)) tests/four_state/macro_models.sv $(CELL_MODELS) $(LVT_CELL_MODELS) \
	$(DESIGN_FILES) $(patsubst tb/kingsnake_hbe_tb.sv,$(call bench_copy,$(1)),$(BENCH_FILES)) \
	tests/iterations/iterations_report.sv

# RUNS
# Every test of the block bench, mixed at two seeds. The runs take about half a minute a size.
ITERATION_TESTS := workload narrow gaps config errors reset edges drain_start phases mixed-1 mixed-2
test_plusargs = +test=$(firstword $(subst -, ,$(1)))$(if $(word 2,$(subst -, ,$(1))), +seed=$(word 2,$(subst -, ,$(1))))

# Known misses
ITERATION_MISSES :=

# The simulator exits 0 on a bench that prints BENCH FAIL, so a run passes only on a zero exit,
# the count asked for in both the design and the model, BENCH PASS as the last line and no
# failure line before it.
define iteration_run
.PHONY: iterations-$(1)-$(2)
iterations-$(1)-$(2): $(call define_file,$(1)) $(call bench_copy,$(1)) $(LVT_CELL_MODELS)
	$$(if $$(value FOUR_STATE_SIM),,$$(error tools/tools.mk defines no FOUR_STATE_SIM))
	@log=$(ITERATIONS_DIR)/$(1)/$(2).log; \
	    $$(call FOUR_STATE_SIM,$(BENCH_TOP),$(ITERATIONS_SEED)) $(call iteration_sources,$(1)) \
	        $(call test_plusargs,$(2)) > $$$$log 2>&1 \
	    || { tail -20 $$$$log; echo "iterations $(1) $(2): simulator failed"; exit 1; }; \
	    if ! grep -q "^ITERATIONS design $(1) model $(1)$$$$" $$$$log; then \
	        grep "^ITERATIONS" $$$$log; echo "iterations $(1) $(2): not built with $(1) iterations"; exit 1; \
	    fi; \
	    if [ "$$$$(tail -1 $$$$log)" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "^ERROR" $$$$log; then \
	        tail -20 $$$$log; echo "iterations $(1) $(2): FAIL$(if $(filter iterations-$(1)-$(2),$(ITERATION_MISSES)), (listed miss))"; exit 1; \
	    fi; \
	    echo "iterations $(1) $(2): PASS ($$$$(grep -m1 '^run ' $$$$log))"

endef

$(ITERATIONS_DIR)/%/iterations.svh: FORCE
	@mkdir -p $(@D)
	@echo '`define HBE_ITERATIONS $*' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The sign-off bench may not set the design's parameters, so each size runs a copy of the bench
# whose design instance takes the model's count.
$(ITERATIONS_DIR)/%/kingsnake_hbe_tb.sv: tb/kingsnake_hbe_tb.sv
	@mkdir -p $(@D)
	@sed 's/^\( *\)kingsnake_hbe dut (/\1kingsnake_hbe #(.ITERATIONS(ITERATIONS)) dut (/' $< > $@.new
	@[ "$$(grep -c '^ *kingsnake_hbe #(.ITERATIONS(ITERATIONS)) dut ($$' $@.new)" -eq 1 ] \
	    || { rm $@.new; echo "iterations: no single design instance found in $<"; exit 1; }
	@mv $@.new $@

$(foreach count,$(ITERATION_COUNTS),$(foreach test,$(ITERATION_TESTS),$(eval $(call iteration_run,$(count),$(test)))))

ITERATION_RUNS := $(foreach count,$(ITERATION_COUNTS),$(foreach test,$(ITERATION_TESTS),iterations-$(count)-$(test)))

# Every run goes ahead whichever fails, and a listed miss still fails the target.
.PHONY: iterations iterations-runs FORCE
iterations:
	$(if $(wildcard $(CELL_MODELS)),,$(error cell models not found: $(CELL_MODELS)))
	$(if $(DESIGN_FILES),,$(error $(ITERATIONS_DESIGN) names no design files))
	@$(MAKE) --no-print-directory -k -f tests/iterations/iterations.mk iterations-runs

iterations-runs: $(ITERATION_RUNS)

FORCE:
