# HBE_LEVEL is the block, kingsnake_hbe, or a derivative (kingsnake_hbe_i3, kingsnake_hbe_w512),
# which builds in build/LEVEL/.
HBE_LEVEL ?= kingsnake_hbe

export PLATFORM         = asap7
export DESIGN_NAME      = $(HBE_LEVEL)
export DESIGN_NICKNAME  = $(HBE_LEVEL)

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR    := $(PROJECT_DIR)/flow
LEVEL_BUILD := $(PROJECT_DIR)/build$(if $(filter kingsnake_hbe,$(HBE_LEVEL)),,/$(HBE_LEVEL))

# INPUTS
export SYNTH_NETLIST_FILES ?= $(LEVEL_BUILD)/synth/$(HBE_LEVEL).v
# The block is closed at the 1.25 GHz grade, a derivative at 888 ps with its own flow SDC where it
# has one (its SRAM clock leads differ). The flow unsets SDC_FILE before the clock tree stage,
# where post_cts.tcl reads HBE_FLOW_SDC again.
LEVEL_FLOW_SDC := $(wildcard $(PROJECT_DIR)/constraints/$(HBE_LEVEL)_flow.sdc)
export HBE_FLOW_SDC        ?= $(if $(filter kingsnake_hbe,$(HBE_LEVEL)),$(PROJECT_DIR)/constraints/kingsnake_hbe_1250mhz_flow.sdc,$(or $(LEVEL_FLOW_SDC),$(PROJECT_DIR)/constraints/kingsnake_hbe_flow.sdc))
export SDC_FILE            ?= $(HBE_FLOW_SDC)

# LIBRARIES
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER        = WC
# The level's macros come from its design file through the Makefile, the block's by default.
export HBE_MACROS    ?= fakeram7_256x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(HBE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(HBE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# FLOORPLAN
# Each outline is 54.0% full with the cells and macros of its level's first synthesis, inside a
# 2.16 um margin.
ifeq ($(HBE_LEVEL),kingsnake_hbe)
# Core 188.784 x 255.15 um (3496 sites by 945 rows) for 26,010 um2.
export DIE_AREA  = 0 0 193.104 259.47
export CORE_AREA = 2.16 2.16 190.944 257.31
else ifeq ($(HBE_LEVEL),kingsnake_hbe_i3)
# Core 225.018 x 274.32 um (4167 sites by 1016 rows) for 33,335 um2.
export DIE_AREA  = 0 0 229.338 278.64
export CORE_AREA = 2.16 2.16 227.178 276.48
else ifeq ($(HBE_LEVEL),kingsnake_hbe_w512)
# Core 156.816 x 213.3 um (2904 sites by 790 rows) for 18,063 um2.
export DIE_AREA  = 0 0 161.136 217.62
export CORE_AREA = 2.16 2.16 158.976 215.46
else
$(error no outline for level $(HBE_LEVEL))
endif
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_lane_band.tcl
export PWR_NETS_VOLTAGES   = VDD 0.63
export GND_NETS_VOLTAGES   = VSS 0.0

# PLACEMENT
export PLACE_DENSITY         = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
export MIN_CLK_ROUTING_LAYER  = M5
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
# Lead that post_cts.tcl asks of each SRAM clock pin over its launching registers, in ps
export SRAM_LEAD_MARGIN       = $(if $(filter kingsnake_hbe_w512,$(HBE_LEVEL)),4.0,2.0)
# 1 holds each SRAM clock gate on a free site in front of its pin (post_cts.tcl, GATE SITES): on
# kingsnake_hbe_i3 the sites there are full and legalization moved five gates 17 to 37 um away
export SRAM_GATE_FIRM         = $(if $(filter kingsnake_hbe_i3,$(HBE_LEVEL)),1,0)
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
