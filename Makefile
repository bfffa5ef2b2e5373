SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/level.mk

# LEVEL
# LEVEL names the level to build, the block by default. The block keeps its paths in build/, and
# a derivative, such as kingsnake_hbe_i3, builds in build/LEVEL/ from the block's RTL and its own top.
BLOCK := kingsnake_hbe
LEVEL ?= $(BLOCK)
DESIGN := $(LEVEL)
LEVEL_BUILD := $(if $(filter $(BLOCK),$(LEVEL)),build,build/$(LEVEL))
FLOW_THREADS ?= 8

# The own checks' scripts take the level from HBE_LEVEL, as the flow's settings do.
export HBE_LEVEL := $(LEVEL)

# SIGN-OFF CONFIGURATIONS AND GRADES
# Each speed grade of a level is a sign-off configuration, signoff/GRADE.toml, that judges the
# level's one layout with its own SDCs. The block has two, kingsnake_hbe_1250mhz at 800 ps and
# kingsnake_hbe at 888 ps, and the derivative one, its own at 888 ps. GRADES= names the ones that
# make signoff runs, such as GRADES=kingsnake_hbe_1250mhz for one grade; the default is all of them.
config_field = $(shell python3 scripts/signoff_config.py $(1) signoff/$(2).toml $(3))
LEVEL_GRADES := $(if $(filter $(BLOCK),$(LEVEL)),$(BLOCK)_1250mhz $(BLOCK),$(LEVEL))
GRADES ?= $(LEVEL_GRADES)
ifneq ($(filter-out $(LEVEL_GRADES),$(GRADES)),)
$(error GRADES: $(filter-out $(LEVEL_GRADES),$(GRADES)) is not a grade of $(LEVEL) ($(LEVEL_GRADES)))
endif
ifeq ($(strip $(GRADES)),)
$(error GRADES names no grade of $(LEVEL) ($(LEVEL_GRADES)))
endif

# A grade's SDC of a mode is the one that its sign-off configuration names: $(call grade_sdc,GRADE,MODE)
MODES := func shift
define read_grade_sdcs
GRADE_SDCS := $$(call config_field,sdc,$(1),$(MODES))
GRADE_SDC_$(1)_func := $$(word 1,$$(GRADE_SDCS))
GRADE_SDC_$(1)_shift := $$(word 2,$$(GRADE_SDCS))
endef
$(foreach grade,$(LEVEL_GRADES),$(eval $(call read_grade_sdcs,$(grade))))
grade_sdc = $(or $(GRADE_SDC_$(1)_$(2)),$(error signoff/$(1).toml names no SDC of mode $(2)))

# A level's design file is the one that its own configuration names. Its bench defines give
# the model the smoother iterations (the RTL's default of 2 where they give none), and the level
# has an SRAM for each row-store row, one for the flags and two for each iteration. The block's
# grades share the RTL and the bench, and their design files differ only in the clock.
design_file = $(call config_field,design,$(1))
LEVEL_DESIGN_JSON := $(call design_file,$(LEVEL))
ifeq ($(LEVEL_DESIGN_JSON),)
$(error signoff/$(LEVEL).toml names no design file)
endif
LEVEL_ITERATIONS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"].get("defines", {}).get("HBE_ITERATIONS", 2))' $(LEVEL_DESIGN_JSON))
LEVEL_SRAMS := $(shell echo $$((3 + 1 + 2 * $(LEVEL_ITERATIONS))))
# The level's macros, as its design file names them, reach synthesis, the flow and the own checks
# in HBE_MACROS. A macro's simulation model is the project's own in model/ where the kit ships
# none, else the kit's.
LEVEL_MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(LEVEL_DESIGN_JSON))
export HBE_MACROS := $(LEVEL_MACROS)
macro_model = $(or $(wildcard model/$(1).sv),$(FLOW_HOME)/platforms/asap7/verilog/$(1).v)
LEVEL_MACRO_MODELS := $(foreach macro,$(LEVEL_MACROS),$(call macro_model,$(macro)))

# PATHS
SYNTH_DIR := $(LEVEL_BUILD)/synth
STAMPS := $(LEVEL_BUILD)/stamps
FLOW_WORK := $(CURDIR)/$(LEVEL_BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
CI_DIR := $(LEVEL_BUILD)/ci
CI_WORK := $(CURDIR)/$(CI_DIR)/flow
CI_RESULTS := $(CI_WORK)/results/asap7/$(DESIGN)/base
VIEWS := $(LEVEL_BUILD)/views

# SOURCES
# rtl/files.f names the RTL, package first; paths count from the project root or from the list's folder.
RTL_LIST := $(wildcard rtl/files.f)
RTL_NAMES := $(if $(RTL_LIST),$(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(RTL_LIST)),$(sort $(wildcard rtl/*.sv)))
RTL := $(foreach name,$(RTL_NAMES),$(if $(wildcard $(name)),$(name),$(dir $(RTL_LIST))$(name)))
# A derivative's top is rtl/LEVEL.sv, outside the block's list. It has the block's ports and
# clock, so it shares the block's constraints.
LEVEL_TOP := $(if $(filter $(BLOCK),$(LEVEL)),,rtl/$(LEVEL).sv)
# The block is laid out against the 1.25 GHz grade's constraints and signed off at both grades.
# The derivative has only the 888 ps grade.
# A derivative whose SRAM clock leads differ from the other derivative's has a flow SDC of its
# own, constraints/LEVEL_flow.sdc.
FLOW_GRADE := $(if $(LEVEL_TOP),$(BLOCK),$(BLOCK)_1250mhz)
FLOW_SDC := $(or $(if $(LEVEL_TOP),$(wildcard constraints/$(LEVEL)_flow.sdc)),constraints/$(FLOW_GRADE)_flow.sdc)
export HBE_FLOW_SDC := $(CURDIR)/$(FLOW_SDC)

# Hook scripts by the stage that first reads them; any other file of flow/ but the ECO stage's
# script counts for the floorplan.
PLACE_HOOKS := $(wildcard flow/scan_stitch.tcl)
CTS_HOOKS := $(wildcard flow/cts.tcl flow/post_cts.tcl flow/sram_clock.tcl)
ROUTE_HOOKS := $(wildcard flow/global_route.tcl flow/detail_route.tcl)
FINAL_HOOKS := $(wildcard flow/final.tcl flow/write_def.tcl)
FLOORPLAN_HOOKS := $(filter-out $(PLACE_HOOKS) $(CTS_HOOKS) $(ROUTE_HOOKS) $(FINAL_HOOKS) flow/eco.tcl,$(sort $(wildcard flow/*)))
TOOL_FILES := tools/tools.mk $(wildcard tools/flow.mk)

# FLOW CALLS
# The platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) is barred on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
FLOW = env $(FLOW_TOOL_VARS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk HBE_LEVEL=$(LEVEL) NUM_CORES=$(FLOW_THREADS) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)'
# The netlist comes from synthesis, so the flow's own synthesis outputs are held as made;
# without this every flow call redoes every stage.
HELD = -o $(1)/1_2_yosys.v -o $(1)/1_2_yosys.sdc

.PHONY: all synth floorplan place cts route final views signoff ci check-tools model clean FORCE
all: final

# STAGE SUMS
# A stage reruns when the sum of its inputs changes; touching a file is not enough.
define stage_sum
$(STAMPS)/$(1).sum: FORCE | $(2)
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS := $(RTL) $(RTL_LIST) $(FLOW_SDC) tools/synth.tcl $(TOOL_FILES) scripts/vt_share.py
SYNTH_COMMAND := $(SYNTHESIZE) $(SYNTH_DIR) $(RTL_LIST)
ifneq ($(LEVEL_TOP),)
SYNTH_INPUTS += $(LEVEL_TOP) tools/synth_level.tcl tools/level.mk
SYNTH_COMMAND := $(SYNTHESIZE_LEVEL) $(LEVEL) $(LEVEL_TOP) $(SYNTH_DIR) $(RTL_LIST)
endif
$(eval $(call stage_sum,synth,,$(SYNTH_INPUTS)))
$(eval $(call stage_sum,floorplan,$(STAMPS)/synth.done,$(SYNTH_DIR)/$(DESIGN).v $(FLOW_SDC) $(FLOORPLAN_HOOKS) $(TOOL_FILES)))
$(eval $(call stage_sum,place,$(STAMPS)/floorplan.done,$(STAMPS)/floorplan.sum $(PLACE_HOOKS)))
$(eval $(call stage_sum,cts,$(STAMPS)/place.done,$(STAMPS)/place.sum $(CTS_HOOKS)))
$(eval $(call stage_sum,route,$(STAMPS)/cts.done,$(STAMPS)/cts.sum $(ROUTE_HOOKS)))
$(eval $(call stage_sum,final,$(STAMPS)/route.done,$(STAMPS)/route.sum $(FINAL_HOOKS)))

# SYNTHESIS
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(SYNTH_COMMAND) > $(SYNTH_DIR).log 2>&1 || { tail -20 $(SYNTH_DIR).log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_DIR).log
	python3 scripts/vt_share.py --depth 3 $(SYNTH_DIR)/$(DESIGN).v > $(SYNTH_DIR)/vt_share.rpt || { cat $(SYNTH_DIR)/vt_share.rpt; exit 1; }
	tail -1 $(SYNTH_DIR)/vt_share.rpt
	touch $@

# LAYOUT
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(FLOW) WORK_HOME=$(FLOW_WORK) clean_synth clean_floorplan
	$(FLOW) WORK_HOME=$(FLOW_WORK) floorplan
	touch $@

place cts route: %: $(STAMPS)/%.done
$(STAMPS)/place.done $(STAMPS)/cts.done $(STAMPS)/route.done: $(STAMPS)/%.done: $(STAMPS)/%.sum
	$(FLOW) WORK_HOME=$(FLOW_WORK) $(call HELD,$(FLOW_RESULTS)) clean_$*
	$(FLOW) WORK_HOME=$(FLOW_WORK) $(call HELD,$(FLOW_RESULTS)) $*
	touch $@

final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.sum
	$(FLOW) WORK_HOME=$(FLOW_WORK) $(call HELD,$(FLOW_RESULTS)) clean_finish
	$(FLOW) WORK_HOME=$(FLOW_WORK) $(call HELD,$(FLOW_RESULTS)) finish
	touch $@

# SIGN-OFF OUTPUTS
# Each grade's sign-off command writes SIGNOFF_ROOT/GRADE/ (build/signoff/GRADE/). The grades
# judge one layout, so the hand-off views, their checks, the abutment timing and the ECO stage
# read the parasitics and the sequential Liberty of one sign-off run, VIEW_GRADE's: for the block
# build/signoff/kingsnake_hbe/ (the 888 ps grade's run, whose command runs last), for the
# derivative its own, and with GRADES set to one grade, that grade's, so that no check reads an
# older run's files.
SIGNOFF_ROOT ?= build/signoff
signoff_out = $(SIGNOFF_ROOT)/$(1)
VIEW_GRADE := $(if $(filter $(LEVEL),$(GRADES)),$(LEVEL),$(firstword $(GRADES)))
HANDOFF_PARASITICS ?= $(call signoff_out,$(VIEW_GRADE))/parasitics
SIGNOFF_LIBERTY ?= $(call signoff_out,$(VIEW_GRADE))/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM

# HAND-OFF VIEWS
# The timing models are written once, from VIEW_GRADE's func SDC without its drivers, because a
# driver on clk would be counted into every arc. The models hold no period, and check-views holds
# them against each grade's timing. Each corner has a session of its own. They read the
# parasitics that sign-off extracted, which is also the SPEF handed off, because with the
# flow's own SPEF the lane inputs came out up to 9.9 ps away from sign-off's timing.
# Each grade, mode and corner gets a hand-off SDC of its own, GRADE_MODE_CORNER.sdc in the views
# (kingsnake_hbe_func_ss.sdc at 888 ps, kingsnake_hbe_1250mhz_func_ss.sdc at 800 ps), written from
# the grade's sign-off SDC, whose port delays count from the register clock pin nearest that
# corner's mean arrival, the pin that sign-off picks in its session of that corner. One pin for
# every corner missed sign-off's slacks by up to 1.13 ps, because the pin also sets the clock path
# that the timer credits as common. The arrivals are measured in openroad, as sign-off does,
# because the router's session picks other pins from the same SDC.
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_RUN = make views at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# The openroad sessions of the hand-off SDCs and of their check run VIEW_JOBS at a time. Each
# takes one thread, about 1 GB and one to three minutes.
VIEW_JOBS ?= 6

# $(call handoff_sdc_rule,GRADE,MODE,CORNER) writes one hand-off SDC of a grade.
define handoff_sdc_rule
.PHONY: handoff-sdc-$(1)-$(2)-$(3)
handoff-sdc-$(1)-$(2)-$(3):
	CORNER=$(3) FINAL_DEF=$(HANDOFF_RESULTS)/6_final.def FINAL_SPEF=$(HANDOFF_PARASITICS)/$(3).spef \
	    SIGNOFF_SDC=$(call grade_sdc,$(1),$(2)) ARRIVAL_TABLE=$(VIEWS)/arrivals_$(1)_$(2)_$(3).tsv \
	    openroad -exit -no_init -threads 1 scripts/clock_arrivals.tcl > $(VIEWS)/arrivals_$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -20 $(VIEWS)/arrivals_$(1)_$(2)_$(3).log; exit 1; }
	python3 scripts/pick_reference_pin.py $(3)=$(VIEWS)/arrivals_$(1)_$(2)_$(3).tsv > $(VIEWS)/reference_$(1)_$(2)_$(3).txt
	CORNER=$(3) SIGNOFF_SDC=$(call grade_sdc,$(1),$(2)) REFERENCE=$(VIEWS)/reference_$(1)_$(2)_$(3).txt \
	    FINAL_DEF=$(HANDOFF_RESULTS)/6_final.def FINAL_SPEF=$(HANDOFF_PARASITICS)/$(3).spef HANDOFF_RUN="$$(HANDOFF_RUN)" \
	    HANDOFF_SDC=$(VIEWS)/$(1)_$(2)_$(call lower,$(3)).sdc tclsh scripts/write_handoff_sdc.tcl

endef
$(foreach grade,$(LEVEL_GRADES),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(grade),$(mode),$(corner))))))
HANDOFF_SDC_TARGETS := $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-$(grade)-$(mode)-$(corner))))

views: $(STAMPS)/final.done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $(call grade_sdc,$(VIEW_GRADE),func) > $(VIEWS)/model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    FINAL_ODB=$(HANDOFF_RESULTS)/6_final.odb FINAL_SPEF=$(HANDOFF_PARASITICS)/$$corner.spef \
	    VIEW_SDC=$(VIEWS)/model.sdc CORNER=$$corner OUT_DIR=$(VIEWS) \
	    $(PNR_SCRIPT) scripts/write_views.tcl > $(VIEWS)/$$corner.log 2>&1 || { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	rm $(VIEWS)/model.sdc
	cp $(HANDOFF_RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(HANDOFF_RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_PARASITICS)/$$corner.spef $(VIEWS)/$(DESIGN)_$$(echo $$corner | tr A-Z a-z).spef; \
	done
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) $(HANDOFF_SDC_TARGETS)

# HAND-OFF CHECKS
# The one set of timing models is timed in a wrapper and held within 10 ps of the routed block
# at each grade and corner, with the grade's func SDC, on the parasitics that sign-off
# extracted, so make signoff comes first. The pin check reads the final DEF and the abstract.
# Each grade's results are in VIEW_CHECK/GRADE/.
VIEW_CHECK := $(LEVEL_BUILD)/views_check
.PHONY: check-views check-pins check-sdc

# $(call check_views_rule,GRADE,CORNER)
define check_views_rule
.PHONY: check-views-$(1)-$(2)
check-views-$(1)-$(2):
	mkdir -p $(VIEW_CHECK)/$(1)
	grep -v '^set_driving_cell' $(call grade_sdc,$(1),func) > $(VIEW_CHECK)/$(1)/model_$(2).sdc
	python3 scripts/check_views.py wrapper $(VIEWS)/$(DESIGN)_$(call lower,$(2)).lib $(VIEW_CHECK)/$(1)/wrapper_$(2).v
	CORNER=$(2) PORT_DEF=$(HANDOFF_RESULTS)/6_final.def PORT_SPEF=$(HANDOFF_PARASITICS)/$(2).spef \
	    PORT_SDC=$(VIEW_CHECK)/$(1)/model_$(2).sdc PORT_TABLE=$(VIEW_CHECK)/$(1)/block_$(2).tsv \
	    $(PNR_SCRIPT) scripts/port_timing.tcl > $(VIEW_CHECK)/$(1)/block_$(2).log 2>&1 \
	    || { tail -20 $(VIEW_CHECK)/$(1)/block_$(2).log; exit 1; }
	CORNER=$(2) PORT_MODEL=$(VIEWS)/$(DESIGN)_$(call lower,$(2)).lib PORT_WRAPPER=$(VIEW_CHECK)/$(1)/wrapper_$(2).v \
	    PORT_SDC=$(VIEW_CHECK)/$(1)/model_$(2).sdc PORT_TABLE=$(VIEW_CHECK)/$(1)/model_$(2).tsv \
	    $(PNR_SCRIPT) scripts/port_timing.tcl > $(VIEW_CHECK)/$(1)/model_$(2).log 2>&1 \
	    || { tail -20 $(VIEW_CHECK)/$(1)/model_$(2).log; exit 1; }
	python3 scripts/check_views.py compare $(VIEW_CHECK)/$(1)/block_$(2).tsv $(VIEW_CHECK)/$(1)/model_$(2).tsv

endef
$(foreach grade,$(LEVEL_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call check_views_rule,$(grade),$(corner)))))
check-views: $(foreach grade,$(GRADES),$(foreach corner,$(HANDOFF_CORNERS),check-views-$(grade)-$(corner)))

check-pins:
	python3 scripts/check_pins.py $(HANDOFF_RESULTS)/6_final.def
	python3 scripts/check_pins.py $(VIEWS)/$(DESIGN).lef

# Every hand-off SDC of a grade and the grade's sign-off SDC are read in fresh sessions on the
# final netlist and sign-off's parasitics, and each port's setup and hold slack must agree within
# 1 ps. Each corner reads its own hand-off SDC, which must exist and name that corner in its
# header. The sign-off SDC is timed on the sequential Liberty files that the sign-off command
# timed with, which pass the clock through a clock gate whose SE is held at 1, and the hand-off
# SDC on the kit's own files, as a chip's STA reads them. No scan flop or port may be
# unconstrained. HANDOFF_SDC_DIR points the check at another set of hand-off SDCs.
SDC_CASES := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDC_DIR ?= $(VIEWS)
handoff_sdc = $(HANDOFF_SDC_DIR)/$(1)_$(call lower,$(2)).sdc

# $(call check_sdc_session,GRADE,CASE,SIDE) times one side of a case in one session.
define check_sdc_session
.PHONY: check-sdc-$(1)-$(2)-$(3)
check-sdc-$(1)-$(2)-$(3):
	CORNER=$(lastword $(subst _, ,$(2))) FINAL_NETLIST=$(HANDOFF_RESULTS)/6_final.v \
	    FINAL_SPEF=$(HANDOFF_PARASITICS)/$(lastword $(subst _, ,$(2))).spef \
	    $(if $(filter signoff,$(3)),SDC=$(call grade_sdc,$(1),$(firstword $(subst _, ,$(2)))) SDC_CORNER= SEQUENTIAL_LIBERTY=$(SIGNOFF_LIBERTY), \
	    SDC=$(call handoff_sdc,$(1),$(2)) SDC_CORNER=$(lastword $(subst _, ,$(2))) SEQUENTIAL_LIBERTY=) \
	    PORT_TABLE=$(VIEW_CHECK)/$(1)/sdc/$(2)_$(3).tsv \
	    openroad -exit -no_init -threads 1 scripts/check_handoff_sdc.tcl > $(VIEW_CHECK)/$(1)/sdc/$(2)_$(3).log 2>&1 \
	    || { tail -20 $(VIEW_CHECK)/$(1)/sdc/$(2)_$(3).log; exit 1; }

endef

# $(call check_sdc_rule,GRADE)
define check_sdc_rule
$(foreach case,$(SDC_CASES),$(foreach side,signoff handoff,$(call check_sdc_session,$(1),$(case),$(side))))
.PHONY: check-sdc-$(1)
check-sdc-$(1):
	mkdir -p $(VIEW_CHECK)/$(1)/sdc
	ls $(SIGNOFF_LIBERTY)/asap7sc7p5t_SEQ_*.lib > /dev/null
	for sdc in $(foreach case,$(SDC_CASES),$(call handoff_sdc,$(1),$(case))); do \
	    [ -s $$$$sdc ] || { echo "check-sdc: FAIL, no hand-off SDC $$$$sdc"; exit 1; }; \
	done
	$$(MAKE) --no-print-directory -j$(VIEW_JOBS) $(foreach case,$(SDC_CASES),$(foreach side,signoff handoff,check-sdc-$(1)-$(case)-$(side)))
	python3 scripts/check_views.py sdc $(VIEW_CHECK)/$(1)/sdc $(SDC_CASES)

endef
$(foreach grade,$(LEVEL_GRADES),$(eval $(call check_sdc_rule,$(grade))))
check-sdc: $(addprefix check-sdc-,$(GRADES))

# The views with their acceptance checks.
.PHONY: handoff
handoff: views
	$(MAKE) --no-print-directory -k check-views check-pins check-sdc

# LAYOUT PICTURE
# The viewer's image is cut down to opaque RGB, so that doc/layout.png stays near 600 px and
# below 300 kB. A derivative's picture is doc/layout_SUFFIX.png, such as doc/layout_i3.png.
PICTURE_DIR := $(LEVEL_BUILD)/picture
PICTURE := $(if $(LEVEL_TOP),doc/layout_$(patsubst $(BLOCK)_%,%,$(LEVEL)).png,doc/layout.png)
.PHONY: picture
picture: $(STAMPS)/final.done
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_IMAGE=$(PICTURE_DIR)/layout.png \
	    LAYOUT_PIXELS=560 openroad -exit -no_init scripts/render_layout.tcl > $(PICTURE_DIR)/render.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/render.log; exit 1; }
	python3 scripts/shrink_png.py $(PICTURE_DIR)/layout.png $(PICTURE) \
	    --note "Generated by make picture (scripts/render_layout.tcl, scripts/shrink_png.py)"

# FLOORPLAN CHECK AND PICTURE
# The floorplan stage as DEF, its pin match and floorplan targets, and a picture of it, in the level's
# build folder. The scan chains are left to the placed design's check.
FLOORPLAN_DEF := $(PICTURE_DIR)/floorplan.def
.PHONY: check-floorplan floorplan-picture
$(FLOORPLAN_DEF): $(STAMPS)/floorplan.done
	mkdir -p $(PICTURE_DIR)
	$(call STAGE_DEF,$(FLOW_RESULTS)/2_floorplan.odb,$@) > $(PICTURE_DIR)/floorplan_def.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/floorplan_def.log; exit 1; }

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_pins.py $(FLOORPLAN_DEF)
	CHECK_STAGE=floorplan PLACED_ODB=$(FLOW_RESULTS)/2_floorplan.odb SYNTH_NETLIST=$(SYNTH_DIR)/$(DESIGN).v \
	    $(PNR_SCRIPT) scripts/check_floorplan.tcl > $(PICTURE_DIR)/check_floorplan.log 2>&1 \
	    || { grep -v "^read " $(PICTURE_DIR)/check_floorplan.log | tail -40; exit 1; }
	grep -E "^(outline|utilization|lane band|FAIL|check_floorplan)" $(PICTURE_DIR)/check_floorplan.log

floorplan-picture: $(FLOORPLAN_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOORPLAN_DEF) LAYOUT_IMAGE=$(PICTURE_DIR)/floorplan.png \
	    LAYOUT_PIXELS=900 openroad -exit -no_init scripts/render_layout.tcl > $(PICTURE_DIR)/floorplan_render.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/floorplan_render.log; exit 1; }

# BUMP SOURCES
# Prints the feed points of the bumps on the final layout's M9 straps, for [power] in the
# sign-off configuration.
.PHONY: bump-sources
bump-sources: $(STAMPS)/final.done
	LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb $(PNR_SCRIPT) scripts/bump_sources.tcl | grep '^sources\.'

# SCAN SHIFT
# Shifts random bits through every chain of a netlist and checks each scan output. The chain
# report gives the lengths; every scan flop must be in one of them. The bench instantiates the
# level's top, which the define file names.
# $(call scan_shift,NETLIST,CHAIN_REPORT,WORK_DIR)
define scan_shift
	mkdir -p $(3)
	python3 scripts/cell_models.py $(3)/cells
	python3 scripts/level_defines.py $(LEVEL_DESIGN_JSON) $(3)/level.svh
	(echo $(3)/level.svh; cat $(3)/cells/cells.f; ls $(LEVEL_MACRO_MODELS); \
	    echo $(1); echo tests/scan_shift/scan_shift_tb.sv) > $(3)/scan_shift.f
	flops=$$(grep -cE '^\s*SDFH' $(1)); chained=$$(awk '/^chain/ {sum += $$6} END {print sum + 0}' $(2)); \
	    [ "$$flops" -gt 0 ] && [ "$$flops" -eq "$$chained" ] \
	    || { echo "scan: $$flops scan flops in $(1), $$chained in the chains of $(2)"; exit 1; }
	$(call GATE_SIM,scan_shift_tb,$(3)/scan_shift.f,$$(awk '/^chain/ {printf "+length%s=%s ", $$2, $$6}' $(2))) \
	    > $(3)/scan_shift.log 2>&1 || { tail -20 $(3)/scan_shift.log; exit 1; }
	tail -1 $(3)/scan_shift.log
endef

.PHONY: scan-shift
scan-shift: $(STAMPS)/final.done
	$(call scan_shift,$(FLOW_RESULTS)/6_final.v,$(FLOW_WORK)/reports/asap7/$(DESIGN)/base/scan_chains.rpt,$(LEVEL_BUILD)/scan_shift)

# SIGN-OFF
# The sign-off command of each grade in GRADES, one after the other (the block's 800 ps grade
# first, then its 888 ps grade), then the project's own checks of what it does not measure and
# the hand-off views with their checks, and the timing of four abutted instances, which reads the
# views. These run whatever the verdicts, and the clock report and the views read the
# parasitics that the commands have just extracted, so they come after them. The checks that
# read an SDC run at each grade with the grade's own; the rest judge the one netlist and RTL once.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff-command clock-report slvt-share four-state chain abutment netlist-clock

# SRAM CLOCKS ON THE ROUTED NETLIST
# The bench on the final netlist, with every macro clock edge held to a cycle that accesses it.
netlist-clock: $(STAMPS)/final.done
	$(MAKE) --no-print-directory -f tests/macro_checks/netlist_clock.mk netlist_clock \
	    NETLIST_CLOCK_DESIGN=$(LEVEL_DESIGN_JSON) NETLIST_CLOCK_DIR=$(LEVEL_BUILD)/netlist_clock \
	    NETLIST=$(FLOW_RESULTS)/6_final.v

SIGNOFF_CHECKS := scan-shift clock-report slvt-share four-state chain macro-checks netlist-clock handoff
signoff: $(STAMPS)/final.done
	status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory abutment || status=1; \
	exit $$status

# Never two at once: each run takes the machine's cores for itself.
signoff-command:
	status=0; for grade in $(GRADES); do \
	    echo "signoff-command: $$grade"; \
	    signoff run signoff/$$grade.toml --out $(SIGNOFF_ROOT)/$$grade $(SIGNOFF_FLAGS) || status=1; \
	done; exit $$status

# The clock report takes one corner a session. On the routed layout it reads the parasitics of
# each grade's own sign-off run and the grade's func SDC. clock-report-placed checks only the
# SRAM gates' connections, as the clock is ideal at placement, and clock-report-tree times the
# tree on wires estimated from placement; both read the flow SDC's grade.
CLOCK_REPORT = CLOCK_SRAMS=$(LEVEL_SRAMS) $(PNR_SCRIPT) scripts/clock_report.tcl
CLOCK_FLOW_SDC := $(call grade_sdc,$(firstword $(LEVEL_GRADES)),func)
.PHONY: clock-report-placed clock-report-tree
clock-report:
	status=0; $(foreach grade,$(GRADES),for corner in SS FF; do \
	    echo "clock-report: $(grade) ($(call grade_sdc,$(grade),func)), $$corner"; \
	    CLOCK_CORNER=$$corner CLOCK_STAGE=routed CLOCK_DEF=$(FLOW_RESULTS)/6_final.def \
	    CLOCK_SPEF=$(call signoff_out,$(grade))/parasitics/$$corner.spef CLOCK_SDC=$(call grade_sdc,$(grade),func) \
	    $(CLOCK_REPORT) || status=1; \
	done;) exit $$status

clock-report-placed:
	CLOCK_CORNER=SS CLOCK_STAGE=placement CLOCK_DB=$(FLOW_RESULTS)/3_place.odb CLOCK_SDC=$(CLOCK_FLOW_SDC) $(CLOCK_REPORT)

clock-report-tree:
	status=0; for corner in SS FF; do \
	    CLOCK_CORNER=$$corner CLOCK_STAGE=tree CLOCK_DB=$(FLOW_RESULTS)/4_cts.odb CLOCK_SDC=$(CLOCK_FLOW_SDC) $(CLOCK_REPORT) || status=1; \
	done; exit $$status

four-state:
	$(MAKE) --no-print-directory -f tests/four_state/four_state.mk four_state \
	    DESIGN_JSON=$(LEVEL_DESIGN_JSON) FOUR_STATE=$(LEVEL_BUILD)/four_state

chain:
	$(MAKE) --no-print-directory -f tests/chain/chain.mk chain \
	    DESIGN_JSON=$(LEVEL_DESIGN_JSON) CHAIN=$(LEVEL_BUILD)/chain

# ABUTMENT
# Four abutted instances at each grade, in ABUTMENT/GRADE/, with the grade's period and budgets
# in the chip SDCs, from the one netlist, parasitics and timing models of the views.
ABUTMENT ?= $(LEVEL_BUILD)/abutment
define abutment_rule
.PHONY: abutment-$(1)
abutment-$(1):
	$(MAKE) --no-print-directory -f tests/abutment/abutment.mk abutment LEVEL=$(LEVEL) ABUTMENT_GRADE=$(1) \
	    BLOCK_NETLIST=$(HANDOFF_RESULTS)/6_final.v BLOCK_PARASITICS=$(HANDOFF_PARASITICS) \
	    BLOCK_VIEWS=$(VIEWS) ABUTMENT=$(ABUTMENT)/$(1)

endef
$(foreach grade,$(LEVEL_GRADES),$(eval $(call abutment_rule,$(grade))))
abutment:
	status=0; for grade in $(GRADES); do $(MAKE) --no-print-directory abutment-$$grade || status=1; done; exit $$status

# A derivative's cells sit one level further down, under its instance of the block (u_hbe).
VT_DEPTH := $(if $(LEVEL_TOP),4,3)
slvt-share:
	python3 scripts/vt_share.py --depth $(VT_DEPTH) $(FLOW_RESULTS)/6_final.v > $(FLOW_RESULTS)/vt_share.rpt \
	    || { cat $(FLOW_RESULTS)/vt_share.rpt; exit 1; }
	tail -1 $(FLOW_RESULTS)/vt_share.rpt

# ECO
# The ECO stage runs only when asked, never as part of make or make signoff. It reads a routed
# database with sign-off's SS and FF parasitics (those that the views read) and the flow SDC,
# sources ECO_EDITS if given, and repairs only the setup and hold misses, with the flow's cells.
# The default input is the level's own final layout; ECO_DB and ECO_PARASITICS point it at
# another. Its database, DEF, netlist and GDS go in ECO_DIR, and make eco-signoff runs the
# sign-off checks of ECO_CHECKS on that layout at each grade of GRADES, into ECO_SIGNOFF_OUT/GRADE.
ECO_DIR ?= $(LEVEL_BUILD)/eco
ECO_DB ?= $(FLOW_RESULTS)/6_final.odb
ECO_PARASITICS ?= $(HANDOFF_PARASITICS)
ECO_EDITS ?=
ECO_CHECKS ?= timing,layout
ECO_SIGNOFF_OUT ?= $(ECO_DIR)/signoff
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_LEFS := $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(LEVEL_MACROS),$(ECO_PLATFORM)/lef/$(macro).lef)
ECO_CELL_GDS := $(foreach vt,L R SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
.PHONY: eco eco-signoff
eco: $(ECO_DB) $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef $(ECO_EDITS)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	ECO_DB=$(ECO_DB) ECO_SDC=$(FLOW_SDC) ECO_SPEF_SLOW=$(ECO_PARASITICS)/SS.spef ECO_SPEF_FAST=$(ECO_PARASITICS)/FF.spef \
	    ECO_EDITS=$(if $(ECO_EDITS),$(abspath $(ECO_EDITS))) ECO_REPAIR_ARGS='$(ECO_REPAIR_ARGS)' ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_OUT=$(ECO_DIR) \
	    $(PNR_SCRIPT) -threads $(FLOW_THREADS) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep '^eco: [0-9]' $(ECO_DIR)/eco.log
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/KLayout/asap7.lyt \
	    --output $(ECO_DIR)/klayout.lyt --lef-files $(ECO_LEFS) --reference-dir $(ECO_DIR) --map-files
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_DIR)/eco.def \
	    -rd in_files="$(ECO_CELL_GDS)" -rd seal_file= -rd out_file=$(ECO_DIR)/eco.gds \
	    -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	! grep -i '^\(error\|\[error\]\)' $(ECO_DIR)/gds.log

eco-signoff:
	mkdir -p $(ECO_SIGNOFF_OUT)
	status=0; for grade in $(GRADES); do \
	    signoff run signoff/$$grade.toml --only $(ECO_CHECKS) --out $(ECO_SIGNOFF_OUT)/$$grade -D layout=$(ECO_DIR)/eco || status=1; \
	done; exit $$status

# CONTINUOUS INTEGRATION
# The function checks and the layout checks both run, whichever fails first. Coverage is
# judged from RTL freeze on. The parts run CI_JOBS at a time, each in a folder of its own, the
# longest first. The layout flow's own steps are not safe to run side by side, so it runs them
# one at a time.
# Sign-off's lock, design and bench checks run on every configuration: the block's two grades
# and the derivative. Mutants and coverage run once, on the block's kingsnake_hbe configuration:
# both grades' design files name the same RTL and bench and differ in the clock alone, the draw
# of mutants does not depend on the configuration, and design.json is the design file that the
# own benches read and that the recorded mutant survivors (runs/mutants.rst) were drawn with.
CI_JOBS ?= 4
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_GRADE_CHECKS ?= lock,design,bench
CI_NETLIST := $(CURDIR)/$(CI_DIR)/synth/$(DESIGN).v
CI_ODB := $(CI_RESULTS)/3_3_place_gp.odb
# The floorplan check judges cells against the pin fronts once they are legal, after detailed
# placement; at global placement cells still overlap the cut rows.
CI_LEGAL_ODB := $(CI_RESULTS)/3_5_place_dp.odb
# The layout in CI is the block's, at the grade that it is closed against (800 ps), whose flow
# SDC the flow reads and whose configuration the early check takes.
CI_LAYOUT_GRADE := $(firstword $(LEVEL_GRADES))
CI_OTHER_GRADES := $(filter-out $(LEVEL),$(LEVEL_GRADES))

.PHONY: ci-function ci-grades ci-layout
check-tools:
	@for tool in $(TOOL_COMMANDS) signoff verilator openroad klayout; do \
	    command -v $$tool > /dev/null || { echo "not installed: $$tool"; exit 1; }; \
	done

ci: check-tools
	$(if $(LEVEL_TOP),$(error make ci runs from the block, LEVEL=$(BLOCK)))
	rm -rf $(CI_DIR) $(CI_W512_DIR)
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) ci-layout ci-w512-placed ci-function macro-checks ci-derivative ci-w512 \
	    iterations unit reset-mutant ci-grades

# UNIT BENCHES
.PHONY: unit
unit:
	$(MAKE) --no-print-directory -f tests/unit/unit.mk unit UNIT_DIR=$(CI_DIR)/unit

# ITERATION RANGE AND MACRO-PIN CHECKS
# The block bench at one and three iterations, and at two with the checks of the u_flags and
# u_forward write order on the macro pins, which sign-off's bench may not hold.
.PHONY: iterations macro-checks
iterations:
	$(MAKE) --no-print-directory -f tests/iterations/iterations.mk iterations ITERATIONS_DIR=$(CI_DIR)/iterations

macro-checks:
	$(MAKE) --no-print-directory -f tests/macro_checks/macro_checks.mk macro_checks MACRO_CHECKS_DIR=$(CI_DIR)/macro_checks \
	    MACRO_CHECKS_DESIGN=$(LEVEL_DESIGN_JSON)

# PLANTED RESET-TERM MUTANT
# A copy of rtl/ whose SRAM wrappers, those of the level's design file, drop the reset term from
# the chip enable must fail the SRAM clock check in the reset run of the macro-pin checks, and
# rtl/ must pass that run.
.PHONY: reset-mutant
reset-mutant:
	$(MAKE) --no-print-directory -f tests/macro_checks/reset_mutant.mk reset_mutant RESET_MUTANT_DIR=$(CI_DIR)/reset_mutant \
	    RESET_MUTANT_DESIGN=$(LEVEL_DESIGN_JSON)

ci-function:
	mkdir -p $(CI_DIR)
	signoff run signoff/$(LEVEL).toml --only $(CI_CHECKS) --out $(CI_DIR)/function

# The block's other grades: lock, design and bench.
ci-grades:
	mkdir -p $(CI_DIR)
	status=0; for grade in $(CI_OTHER_GRADES); do \
	    signoff run signoff/$$grade.toml --only $(CI_GRADE_CHECKS) --out $(CI_DIR)/function_$$grade || status=1; \
	done; exit $$status

# The placed check builds the level's layout to global placement and checks its constraints,
# equivalence and scan chains there and its floorplan after detailed placement: the block's in
# ci-layout, the 512-column derivative's in ci-w512-placed.
CI_SYNTHESIZE := $(if $(LEVEL_TOP),$(SYNTHESIZE_LEVEL) $(LEVEL) $(LEVEL_TOP),$(SYNTHESIZE))
.PHONY: ci-placed
ci-layout: ci-placed

ci-placed:
	mkdir -p $(CI_DIR)
	$(CI_SYNTHESIZE) $(CI_DIR)/synth $(RTL_LIST) > $(CI_DIR)/synth.log 2>&1 || { tail -20 $(CI_DIR)/synth.log; exit 1; }
	python3 scripts/vt_share.py $(CI_NETLIST)
	$(FLOW) -j1 WORK_HOME=$(CI_WORK) SYNTH_NETLIST_FILES=$(CI_NETLIST) $(CI_ODB)
	PLACED_ODB=$(CI_ODB) FLOW_SDC=$(FLOW_SDC) OUT_DIR=$(CI_DIR)/placed \
	    $(PNR_SCRIPT) scripts/check_placed.tcl > $(CI_DIR)/check_placed.log 2>&1 \
	    || { grep -v "^read " $(CI_DIR)/check_placed.log | tail -40; exit 1; }
	tail -1 $(CI_DIR)/check_placed.log
	$(PROVE_EQUAL) $(CI_DIR)/synth $(CI_DIR)/placed/$(DESIGN).v $(CI_DIR)/equivalence scan
	$(call scan_shift,$(CI_DIR)/placed/$(DESIGN).v,$(CI_WORK)/reports/asap7/$(DESIGN)/base/scan_chains.rpt,$(CI_DIR)/scan_shift)
	signoff run signoff/$(CI_LAYOUT_GRADE).toml --early $(CI_DIR)/placed/$(DESIGN).def --out $(CI_DIR)/early
	$(FLOW) -j1 WORK_HOME=$(CI_WORK) SYNTH_NETLIST_FILES=$(CI_NETLIST) $(CI_LEGAL_ODB)
	PLACED_ODB=$(CI_LEGAL_ODB) SYNTH_NETLIST=$(CI_NETLIST) $(PNR_SCRIPT) scripts/check_floorplan.tcl

# DERIVATIVE IN CI
# The derivative's locked limits, design file and bench through sign-off, its four-state,
# chain and macro-pin benches, and the early checks of its constraints on its own synthesized
# netlist. Its layout is not built in CI.
CI_DERIVATIVE := kingsnake_hbe_i3
CI_DERIVATIVE_DIR := $(CI_DIR)/$(CI_DERIVATIVE)
CI_DERIVATIVE_JSON = $(call design_file,$(CI_DERIVATIVE))
.PHONY: ci-derivative ci-derivative-function ci-derivative-benches ci-derivative-early ci-derivative-macro-checks
ci-derivative: ci-derivative-macro-checks ci-derivative-function ci-derivative-benches ci-derivative-early

ci-derivative-function:
	mkdir -p $(CI_DERIVATIVE_DIR)
	signoff run signoff/$(CI_DERIVATIVE).toml --only lock,design,bench --out $(CI_DERIVATIVE_DIR)/function

ci-derivative-benches:
	$(MAKE) --no-print-directory -f tests/four_state/four_state.mk four_state \
	    DESIGN_JSON=$(CI_DERIVATIVE_JSON) FOUR_STATE=$(CI_DERIVATIVE_DIR)/four_state
	$(MAKE) --no-print-directory -f tests/chain/chain.mk chain \
	    DESIGN_JSON=$(CI_DERIVATIVE_JSON) CHAIN=$(CI_DERIVATIVE_DIR)/chain

ci-derivative-macro-checks:
	$(MAKE) --no-print-directory -j4 -f tests/macro_checks/macro_checks.mk macro_checks \
	    MACRO_CHECKS_DIR=$(CI_DERIVATIVE_DIR)/macro_checks MACRO_CHECKS_DESIGN=$(CI_DERIVATIVE_JSON)

ci-derivative-early:
	mkdir -p $(CI_DERIVATIVE_DIR)
	$(SYNTHESIZE_LEVEL) $(CI_DERIVATIVE) rtl/$(CI_DERIVATIVE).sv $(CI_DERIVATIVE_DIR)/synth $(RTL_LIST) \
	    > $(CI_DERIVATIVE_DIR)/synth.log 2>&1 || { tail -20 $(CI_DERIVATIVE_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(CI_DERIVATIVE_DIR)/synth.log
	signoff run signoff/$(CI_DERIVATIVE).toml --early $(CI_DERIVATIVE_DIR)/synth/$(CI_DERIVATIVE).v \
	    --out $(CI_DERIVATIVE_DIR)/early

# 512-COLUMN DERIVATIVE IN CI
# Its locked limits, design file and bench through sign-off, its four-state, chain and macro-pin
# benches, the planted reset-term mutant in its wrappers, and the placed check of its own layout, which runs as the block's does with the
# level's top, macros and flow constraints.
CI_W512 := kingsnake_hbe_w512
CI_W512_DIR := build/$(CI_W512)/ci
CI_W512_JSON = $(call design_file,$(CI_W512))
.PHONY: ci-w512 ci-w512-placed
ci-w512:
	mkdir -p $(CI_W512_DIR)
	signoff run signoff/$(CI_W512).toml --only lock,design,bench --out $(CI_W512_DIR)/function
	$(MAKE) --no-print-directory -f tests/four_state/four_state.mk four_state \
	    DESIGN_JSON=$(CI_W512_JSON) FOUR_STATE=$(CI_W512_DIR)/four_state
	$(MAKE) --no-print-directory -f tests/chain/chain.mk chain \
	    DESIGN_JSON=$(CI_W512_JSON) CHAIN=$(CI_W512_DIR)/chain
	$(MAKE) --no-print-directory -j4 -f tests/macro_checks/macro_checks.mk macro_checks \
	    MACRO_CHECKS_DIR=$(CI_W512_DIR)/macro_checks MACRO_CHECKS_DESIGN=$(CI_W512_JSON)
	$(MAKE) --no-print-directory -f tests/macro_checks/reset_mutant.mk reset_mutant \
	    RESET_MUTANT_DESIGN=$(CI_W512_JSON) RESET_MUTANT_DIR=$(CI_W512_DIR)/reset_mutant

ci-w512-placed:
	$(MAKE) --no-print-directory LEVEL=$(CI_W512) ci-placed

# REFERENCE MODEL
model:
	verilator --lint-only -Wall -Wno-fatal model/hbe_model.sv

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(SYNTH_DIR).log $(FLOW_WORK) $(CI_DIR) $(VIEWS) $(VIEW_CHECK) $(PICTURE_DIR)
