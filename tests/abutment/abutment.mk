SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

# INPUTS
# LEVEL is the abutted macro, the block or a derivative such as kingsnake_hbe_i3, which keeps its
# results in build/LEVEL/.
LEVEL ?= kingsnake_hbe
LEVEL_BUILD ?= $(if $(filter kingsnake_hbe,$(LEVEL)),build,build/$(LEVEL))
BLOCK_NETLIST ?= $(LEVEL_BUILD)/flow/results/asap7/$(LEVEL)/base/6_final.v
BLOCK_PARASITICS ?= build/signoff/$(LEVEL)/parasitics
BLOCK_VIEWS ?= $(LEVEL_BUILD)/views
ABUTMENT ?= $(LEVEL_BUILD)/abutment

# LEVEL MACROS
# The sessions and the chip SDCs read the level's macros from HBE_MACROS, which the Makefile
# exports. Run alone, this file takes them from the level's design file.
HBE_MACROS ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' \
	$$(python3 scripts/signoff_config.py design signoff/$(LEVEL).toml))
export HBE_MACROS

# GRADE
# ABUTMENT_GRADE is the sign-off configuration whose limits give the chip SDCs the func period
# and the budgets outside the four instances (scripts/signoff_config.py chip): 888, 505 and 445 ps
# for kingsnake_hbe and kingsnake_hbe_i3, 800, 452 and 401 ps for kingsnake_hbe_1250mhz.
ABUTMENT_GRADE ?= $(LEVEL)
CHIP_FIGURES := $(shell python3 scripts/signoff_config.py chip signoff/$(ABUTMENT_GRADE).toml)
ifneq ($(words $(CHIP_FIGURES)),3)
$(error signoff/$(ABUTMENT_GRADE).toml gives no chip period and budgets)
endif
CHIP_PERIOD := $(word 1,$(CHIP_FIGURES))
CHIP_LANE_BUDGET := $(word 2,$(CHIP_FIGURES))
CHIP_RESET_BUDGET := $(word 3,$(CHIP_FIGURES))

ABUTMENT_CORNERS := SS FF
ABUTMENT_MODES := func shift
ABUTMENT_TABLES := $(foreach corner,$(ABUTMENT_CORNERS),$(foreach mode,$(ABUTMENT_MODES),$(foreach run,flat model,$(ABUTMENT)/$(run)_$(mode)_$(corner).tsv)))
lower = $(subst S,s,$(subst F,f,$(1)))

# $(call chip_session,RUN,MODE,CORNER,OUT_DIR[,LANE_BUDGET]) times the chip in one session. The flat run
# of a mode and corner comes first, because it measures the register clock arrival that the model
# run counts its port budgets from. LANE_BUDGET replaces the grade's lane budget outside.
define chip_session
	CORNER=$(3) MODE=$(2) RUN=$(1) CHIP_NETLIST=$(ABUTMENT)/chip.v CHIP_TOP=$(LEVEL)_chip CHIP_SDC=tests/abutment/chip_$(2).sdc \
	    CHIP_PERIOD=$(CHIP_PERIOD) CHIP_LANE_BUDGET=$(or $(5),$(CHIP_LANE_BUDGET)) CHIP_RESET_BUDGET=$(CHIP_RESET_BUDGET) \
	    BLOCK_NETLIST=$(BLOCK_NETLIST) BLOCK_MODEL=$(BLOCK_VIEWS)/$(LEVEL)_$(call lower,$(3)).lib \
	    INNER_SPEF=$(ABUTMENT)/inner_$(3).spef CHIP_SPEF=$(ABUTMENT)/chip_$(3).spef \
	    ARRIVAL_FILE=$(4)/arrival_$(2)_$(3).txt TIMING_TABLE=$(4)/$(1)_$(2)_$(3).tsv \
	    PATH_REPORT=$(4)/$(1)_$(2)_$(3)_paths.rpt OFFSET_REPORT=$(4)/$(1)_$(2)_$(3)_offsets.rpt \
	    $(PNR_SCRIPT) tests/abutment/chip_timing.tcl > $(4)/$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -20 $(4)/$(1)_$(2)_$(3).log; echo "abutment: $(1) $(2) $(3) session failed"; exit 1; }
	@tail -n 1 $(4)/$(1)_$(2)_$(3).log | grep -q "^chip_timing: done" \
	    || { tail -20 $(4)/$(1)_$(2)_$(3).log; echo "abutment: $(1) $(2) $(3) session did not finish"; exit 1; }

endef

# $(call block_spef,CORNER) splits the block SPEF into the block's own nets and the chip nets.
define block_spef
	python3 tests/abutment/chip_spef.py $(BLOCK_PARASITICS)/$(1).spef \
	    $(ABUTMENT)/inner_$(1).spef $(ABUTMENT)/chip_$(1).spef

endef

define chip_inputs
	$(if $(value PNR_SCRIPT),,$(error tools/tools.mk defines no PNR_SCRIPT))
	$(if $(strip $(HBE_MACROS)),,$(error no macros of $(LEVEL) in HBE_MACROS))
	@for file in $(BLOCK_NETLIST) $(foreach corner,$(ABUTMENT_CORNERS),$(BLOCK_PARASITICS)/$(corner).spef \
	    $(BLOCK_VIEWS)/$(LEVEL)_$(call lower,$(corner)).lib); do \
	    [ -s $$file ] || { echo "abutment: no $$file"; exit 1; }; done
	mkdir -p $(ABUTMENT)
	python3 tests/abutment/chip_netlist.py $(BLOCK_NETLIST) $(LEVEL) $(ABUTMENT)/chip.v
	$(foreach corner,$(ABUTMENT_CORNERS),$(call block_spef,$(corner)))
endef

ABUTMENT_SESSIONS := $(foreach corner,$(ABUTMENT_CORNERS),$(foreach mode,$(ABUTMENT_MODES),$(mode):$(corner)))
session_args = $(subst :, ,$(1))

.PHONY: abutment abutment_bad_budget
abutment:
	$(chip_inputs)
	rm -f $(ABUTMENT_TABLES)
	@echo "abutment: $(ABUTMENT_GRADE), period $(CHIP_PERIOD) ps, lanes $(CHIP_LANE_BUDGET) ps and reset and results $(CHIP_RESET_BUDGET) ps outside"
	$(foreach session,$(ABUTMENT_SESSIONS),$(foreach run,flat model,$(call chip_session,$(run),$(word 1,$(call session_args,$(session))),$(word 2,$(call session_args,$(session))),$(ABUTMENT))))
	python3 tests/abutment/abutment_table.py $(ABUTMENT_TABLES) | tee $(ABUTMENT)/abutment.rpt

# A chip lane budget 135 ps tighter than the block's (640 ps outside at 888 ps) must fail at the
# chip's west pins.
abutment_bad_budget:
	$(chip_inputs)
	mkdir -p $(ABUTMENT)/bad_budget
	$(call chip_session,flat,func,SS,$(ABUTMENT)/bad_budget,$(shell echo $$(($(CHIP_LANE_BUDGET) + 135))))
	! python3 tests/abutment/abutment_table.py $(ABUTMENT)/bad_budget/flat_func_SS.tsv > $(ABUTMENT)/bad_budget/table.log \
	    || { cat $(ABUTMENT)/bad_budget/table.log; echo "abutment: a tightened lane budget passed"; exit 1; }
	@grep "negative slack.*chip_west setup" $(ABUTMENT)/bad_budget/table.log \
	    || { cat $(ABUTMENT)/bad_budget/table.log; echo "abutment: the tightened budget failed for another reason"; exit 1; }
