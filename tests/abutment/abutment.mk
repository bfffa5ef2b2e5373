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

ABUTMENT_CORNERS := SS FF
ABUTMENT_MODES := func shift
ABUTMENT_TABLES := $(foreach corner,$(ABUTMENT_CORNERS),$(foreach mode,$(ABUTMENT_MODES),$(foreach run,flat model,$(ABUTMENT)/$(run)_$(mode)_$(corner).tsv)))
lower = $(subst S,s,$(subst F,f,$(1)))

# $(call chip_session,RUN,MODE,CORNER,OUT_DIR,SDC_DIR) times the chip in one session. The flat run of a
# mode and corner comes first, because it measures the register clock arrival that the model
# run counts its port budgets from.
define chip_session
	CORNER=$(3) MODE=$(2) RUN=$(1) CHIP_NETLIST=$(ABUTMENT)/chip.v CHIP_TOP=$(LEVEL)_chip CHIP_SDC=$(5)/chip_$(2).sdc \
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
	$(foreach session,$(ABUTMENT_SESSIONS),$(foreach run,flat model,$(call chip_session,$(run),$(word 1,$(call session_args,$(session))),$(word 2,$(call session_args,$(session))),$(ABUTMENT),tests/abutment)))
	python3 tests/abutment/abutment_table.py $(ABUTMENT_TABLES) | tee $(ABUTMENT)/abutment.rpt

# A chip lane budget 135 ps tighter than the block's must fail at the chip's west pins.
abutment_bad_budget:
	$(chip_inputs)
	mkdir -p $(ABUTMENT)/bad_budget
	sed 's/505 + /640 + /' tests/abutment/chip_func.sdc > $(ABUTMENT)/bad_budget/chip_func.sdc
	! grep -q "505 + " $(ABUTMENT)/bad_budget/chip_func.sdc
	$(call chip_session,flat,func,SS,$(ABUTMENT)/bad_budget,$(ABUTMENT)/bad_budget)
	! python3 tests/abutment/abutment_table.py $(ABUTMENT)/bad_budget/flat_func_SS.tsv > $(ABUTMENT)/bad_budget/table.log \
	    || { cat $(ABUTMENT)/bad_budget/table.log; echo "abutment: a tightened lane budget passed"; exit 1; }
	@grep "negative slack.*chip_west setup" $(ABUTMENT)/bad_budget/table.log \
	    || { cat $(ABUTMENT)/bad_budget/table.log; echo "abutment: the tightened budget failed for another reason"; exit 1; }
