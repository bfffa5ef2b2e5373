include tools/tools.mk

UNIT_DIR ?= build/unit
UNIT_RTL ?= rtl
UNIT_SEED ?= 1
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LVT_CELL_DIR := $(UNIT_DIR)/cells
include tests/macro_checks/lvt_cells.mk

# BENCHES
# The front bench carries its own macro and clock gate models. The periphery and smoother
# benches carry macro models and take the clock gates from the kit, the SRAM gate's LVT model
# renamed from RVT. The step bench checks the recursion step alone against its formula.
FRONT_TOP := hbe_front_unit_tb
FRONT_SOURCES := tb/unit/hbe_front_unit_tb.sv \
	$(addprefix $(UNIT_RTL)/,hbe_clock_gate.sv hbe_sram_clock_gate.sv hbe_sram_256x256.sv hbe_sram_256x32.sv \
	hbe_port_arbiter.sv hbe_lane_port.sv hbe_config.sv hbe_sequencer_position.sv hbe_sequencer.sv hbe_gradient.sv \
	hbe_row_store_reader.sv hbe_row_store.sv hbe_detector_reader.sv hbe_halo_detector.sv)
FRONT_TESTS := frames errors reset wide random edges

PERIPHERY_TOP := hbe_periphery_unit_tb
PERIPHERY_SOURCES := tb/unit/hbe_periphery_unit_tb.sv \
	$(addprefix $(UNIT_RTL)/,hbe_sram_256x256.sv hbe_sram_256x32.sv hbe_clock_gate.sv hbe_sram_clock_gate.sv \
	hbe_port_arbiter.sv hbe_lane_port.sv hbe_config.sv hbe_normalizer.sv hbe_result_port.sv) \
	$(CELL_MODELS) $(LVT_CELL_MODELS)
PERIPHERY_TESTS := port lane config normalizer

# The smoother bench runs at its default of two iterations, as built.
SMOOTHER_TOP := hbe_smoother_unit_tb
SMOOTHER_SOURCES := tb/unit/hbe_smoother_unit_tb.sv \
	$(addprefix $(UNIT_RTL)/,hbe_smoother.sv hbe_iteration.sv hbe_iteration_forward.sv hbe_vertical_pass.sv \
	hbe_horizontal_pass.sv hbe_blend_step.sv hbe_smoother_coefficient.sv hbe_smoother_code_reader.sv \
	hbe_port_arbiter.sv hbe_sram_256x256.sv hbe_clock_gate.sv hbe_sram_clock_gate.sv) \
	$(CELL_MODELS) $(LVT_CELL_MODELS)
SMOOTHER_TESTS := mixed edge wide slow reset

# The same bench at MAX_WIDTH 512 runs on 64-word macros, with the project's own 64x256 model.
UNIT_MACRO_MODEL ?= model/fakeram7_64x256.sv
FRONT_W512_TOP := hbe_front_w512_unit_tb
FRONT_W512_SOURCES := $(FRONT_SOURCES) $(UNIT_RTL)/hbe_sram_64x256.sv $(UNIT_MACRO_MODEL)
FRONT_W512_TESTS := limit wide frames random edges reset

SMOOTHER_W512_TOP := hbe_smoother_w512_unit_tb
SMOOTHER_W512_SOURCES := $(SMOOTHER_SOURCES) $(UNIT_RTL)/hbe_sram_64x256.sv $(UNIT_MACRO_MODEL)
SMOOTHER_W512_TESTS := limit sweep wide mixed reset

STEP_TOP := hbe_blend_step_unit_tb
STEP_SOURCES := tb/unit/hbe_blend_step_unit_tb.sv $(UNIT_RTL)/hbe_blend_step.sv
STEP_TESTS := near ends random pass enables loop

BENCHES := FRONT FRONT_W512 PERIPHERY SMOOTHER SMOOTHER_W512 STEP
bench_name = $(shell echo $(1) | tr A-Z a-z)
UNIT_RUNS := $(foreach bench,$(BENCHES),$(foreach test,$($(bench)_TESTS),unit-$(call bench_name,$(bench))-$(test)))

# RUNS
# The simulator exits 0 on a bench that prints BENCH FAIL, so a run passes only on a zero
# exit, BENCH PASS as the last line and no failure line before it.
define unit_run
.PHONY: unit-$(call bench_name,$(1))-$(2)
unit-$(call bench_name,$(1))-$(2): $(LVT_CELL_MODELS)
	@mkdir -p $(UNIT_DIR)
	$$(if $$(value FOUR_STATE_SIM),,$$(error tools/tools.mk defines no FOUR_STATE_SIM))
	@log=$(UNIT_DIR)/$(call bench_name,$(1))_$(2).log; \
	    $$(call FOUR_STATE_SIM,$($(1)_TOP),$(UNIT_SEED)) $($(1)_SOURCES) +test=$(2) > $$$$log 2>&1 \
	    || { tail -20 $$$$log; echo "unit $(call bench_name,$(1)) $(2): simulator failed"; exit 1; }; \
	    if [ "$$$$(tail -1 $$$$log)" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "^ERROR" $$$$log; then \
	        tail -20 $$$$log; echo "unit $(call bench_name,$(1)) $(2): FAIL"; exit 1; \
	    fi; \
	    echo "unit $(call bench_name,$(1)) $(2): PASS"

endef

$(foreach bench,$(BENCHES),$(foreach test,$($(bench)_TESTS),$(eval $(call unit_run,$(bench),$(test)))))

# Every run goes ahead whichever fails.
.PHONY: unit unit-runs
unit:
	$(if $(wildcard $(CELL_MODELS)),,$(error cell models not found: $(CELL_MODELS)))
	@$(MAKE) --no-print-directory -k -f tests/unit/unit.mk unit-runs

unit-runs: $(UNIT_RUNS)
