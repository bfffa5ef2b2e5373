include tools/tools.mk

# The level comes from its design file, design_i3.json for kingsnake_hbe_i3, whose bench
# defines also give the model its iteration count.
DESIGN_JSON ?= design.json
CHAIN ?= build/chain
CHAIN_TOP := kingsnake_hbe_chain_tb
CHAIN_SEEDS := 1 2 3 4 5
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LVT_CELL_DIR := $(CHAIN)/cells
include tests/macro_checks/lvt_cells.mk
DESIGN_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
LEVEL_DEFINES := $(CHAIN)/level.svh
CHAIN_SOURCES := $(LEVEL_DEFINES) tests/four_state/macro_models.sv $(CELL_MODELS) $(LVT_CELL_MODELS) $(DESIGN_FILES) \
	model/hbe_model.sv tests/chain/chain_tb.sv

# $(call chain_sim,NAME,SEED,PLUSARGS) runs the bench from a random start of every instance.
chain_sim = $(call FOUR_STATE_SIM_RANDOM,$(CHAIN_TOP),$(2),$(DESIGN_TOP)) $(CHAIN_SOURCES) $(3) \
	> $(CHAIN)/$(1).log 2>&1

# A run passes only on a zero exit and a pass line at the end of its log.
define chain_run
	@mkdir -p $(CHAIN)
	$(call chain_sim,$(1),$(2),$(3)) \
		|| { tail -20 $(CHAIN)/$(1).log; echo "chain run $(1) failed"; exit 1; }
	@tail -n 1 $(CHAIN)/$(1).log | grep -q "^CHAIN PASS" \
		|| { tail -20 $(CHAIN)/$(1).log; echo "chain run $(1) has no pass line"; exit 1; }
	@grep "^chain: \|^CHAIN" $(CHAIN)/$(1).log

endef

define chain_inputs
	$(if $(DESIGN_TOP),,$(error $(DESIGN_JSON) names no top))
	$(if $(DESIGN_FILES),,$(error $(DESIGN_JSON) names no design files))
	$(if $(value FOUR_STATE_SIM_RANDOM),,$(error tools/tools.mk defines no FOUR_STATE_SIM_RANDOM))
	@mkdir -p $(CHAIN)
	python3 scripts/level_defines.py $(DESIGN_JSON) $(LEVEL_DEFINES)
endef

.PHONY: chain chain_bad_reset
chain: $(LVT_CELL_MODELS)
	$(chain_inputs)
	$(foreach seed,$(CHAIN_SEEDS),$(call chain_run,random_start_$(seed),$(seed)))

# A short reset with words on the west lanes must make the bench fail.
chain_bad_reset: $(LVT_CELL_MODELS)
	$(chain_inputs)
	! $(call chain_sim,bad_reset,1,+reset_cycles=2 +noisy_reset) \
		|| { tail -20 $(CHAIN)/bad_reset.log; echo "chain bench passed a bad reset"; exit 1; }
	@tail -n 1 $(CHAIN)/bad_reset.log | grep -q "^CHAIN FAIL" \
		|| { tail -20 $(CHAIN)/bad_reset.log; echo "chain bench ended without a fail line"; exit 1; }
	@grep "^chain: \|^CHAIN" $(CHAIN)/bad_reset.log
