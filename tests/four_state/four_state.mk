include tools/tools.mk

FOUR_STATE_BENCH ?= tests/four_state/four_state_tb.sv

# The level comes from its design file, design_i3.json for kingsnake_hbe_i3.
DESIGN_JSON ?= design.json
FOUR_STATE ?= build/four_state
FOUR_STATE_TOP := kingsnake_hbe_four_state_tb
FOUR_STATE_SEEDS := 1 2 3
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LVT_CELL_DIR := $(FOUR_STATE)/cells
include tests/macro_checks/lvt_cells.mk
DESIGN_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
LEVEL_DEFINES := $(FOUR_STATE)/level.svh
FOUR_STATE_SOURCES := $(LEVEL_DEFINES) tests/four_state/macro_models.sv $(CELL_MODELS) $(LVT_CELL_MODELS) $(DESIGN_FILES) \
	model/hbe_model.sv $(FOUR_STATE_BENCH)

# A run passes only on a zero exit and the bench's own pass line.
define four_state_run
	@mkdir -p $(FOUR_STATE)
	$(1) $(FOUR_STATE_SOURCES) > $(FOUR_STATE)/$(2).log 2>&1 \
		|| { tail -20 $(FOUR_STATE)/$(2).log; echo "four-state run $(2) failed"; exit 1; }
	@grep -q "^FOUR-STATE PASS" $(FOUR_STATE)/$(2).log \
		|| { tail -20 $(FOUR_STATE)/$(2).log; echo "four-state run $(2) has no pass line"; exit 1; }
	@grep "^FOUR-STATE" $(FOUR_STATE)/$(2).log

endef

.PHONY: four_state
four_state: $(LVT_CELL_MODELS)
	$(if $(DESIGN_TOP),,$(error $(DESIGN_JSON) names no top))
	$(if $(DESIGN_FILES),,$(error $(DESIGN_JSON) names no design files))
	$(if $(value FOUR_STATE_SIM),,$(error tools/tools.mk defines no FOUR_STATE_SIM))
	$(if $(value FOUR_STATE_SIM_RANDOM),,$(error tools/tools.mk defines no FOUR_STATE_SIM_RANDOM))
	@mkdir -p $(FOUR_STATE)
	python3 scripts/level_defines.py $(DESIGN_JSON) $(LEVEL_DEFINES)
	$(call four_state_run,$(call FOUR_STATE_SIM,$(FOUR_STATE_TOP),1),unknown_start)
	$(foreach seed,$(FOUR_STATE_SEEDS),$(call four_state_run,$(call FOUR_STATE_SIM_RANDOM,$(FOUR_STATE_TOP),$(seed),$(DESIGN_TOP)),random_start_$(seed)))
