# Commands that CI needs on the path
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy

# SYNTHESIS
# $(SYNTHESIZE) OUT_DIR [FILE_LIST]
SYNTHESIZE = gatesyn tools/synth.tcl
# The cell count, estimated slack and self-check lines of a synthesis log: $(SYNTH_SUMMARY) LOG
SYNTH_SUMMARY = grep -h "FLOW-040\|PROOF-001"

# EQUIVALENCE
# $(PROVE_EQUAL) SYNTH_DIR NETLIST WORK_DIR [scan]
PROVE_EQUAL = tools/eqcheck/run.sh

# PLACE AND ROUTE
# The flow's steps run on the in-house placer and router, which take OpenROAD's commands.
PNR_EXE = /usr/local/bin/laypnr
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)
# A session of the placer on a script: $(PNR_SCRIPT) SCRIPT
PNR_SCRIPT = $(PNR_EXE) -exit -no_init

# SIMULATION
# Four-state simulation: $(SIMULATE_4STATE) WORDS
SIMULATE_4STATE = poppy sim
# RTL in four states from an unknown start: $(call FOUR_STATE_SIM,TOP,SEED) SOURCES
FOUR_STATE_SIM = poppy sim --top $(1) --seed $(2)
# The same from a random two-state start of one module: $(call FOUR_STATE_SIM_RANDOM,TOP,SEED,MODULE) SOURCES
FOUR_STATE_SIM_RANDOM = poppy sim --top $(1) --seed $(2) --two-state=random:$(2) --two-state-module $(3)
# A gate netlist in four states, cells without delays: $(call GATE_SIM,TOP,FILE_LIST,PLUSARGS)
GATE_SIM = poppy sim -nospecify -f $(2) --top $(1) $(3)

-include tools/flow.mk
