# SRAM CLOCK GATE MODEL
# The kit models only its RVT cells, and the SRAM clock gate is an SLVT cell. Its model is the RVT
# model renamed, as scripts/cell_models.py writes it for the gate-level runs. The renamed file
# leaves out the UDPs, which the kit's RVT file still defines. A run sets LVT_CELL_DIR to its own
# build folder first, so that runs side by side never write the same file.
LVT_CELL_DIR ?= build/cell_models
LVT_CELL_MODELS := $(LVT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101_SL.v

$(LVT_CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(LVT_CELL_DIR)
	@grep -q "^module ICGx8DC_ASAP7_75t_SL " $@ || { echo "no model of ICGx8DC_ASAP7_75t_SL in $@"; exit 1; }
