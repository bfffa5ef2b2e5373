include tools/tools.mk

# ECO1 TEST RUNS
# ECO1 holds every SRAM chip enable low while rst_n is low (eco/eco1_rtl.patch). Its test changes
# are eco/eco1_tests.patch, the SRAM clock check and the four-state bench. These targets apply
# every eco/eco1_*.patch to their own copy of rtl/, tb/, model/ and tests/ in ECO1_TESTS, as make
# eco-src does for the level's build folder, and run from that copy; they never write the level's
# build/*/eco1/ folders.
#
#   make -f tests/eco/eco1.mk eco1-mutant       the planted mutant must fail the patched SRAM clock
#                                               check, and the unmutated ECO RTL must pass it
#   make -f tests/eco/eco1.mk eco1-four-state    the patched four-state bench on release 1.2's RTL
#                                               (must fail) and on the ECO's (must pass), both levels
ECO1_TESTS ?= build/eco1_tests
ECO1_SRC := $(ECO1_TESTS)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_CLOCK_CHECK := $(ECO1_SRC)/tb/hbe_macro_clock_check.sv
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LVT_CELL_DIR := $(ECO1_TESTS)/cells
include tests/macro_checks/lvt_cells.mk

# PATCHED COPY
.PHONY: eco1-src FORCE
eco1-src: $(ECO1_TESTS)/src.done
$(ECO1_TESTS)/src.done: $(ECO1_PATCHES) $(shell find rtl tb model tests -type f)
	$(if $(ECO1_PATCHES),,$(error no patch eco/eco1_*.patch))
	rm -rf $(ECO1_SRC) $@
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch --quiet --forward -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

# $(call eco1_design,DESIGN_FILE,RTL_DIR,OUT) writes DESIGN_FILE with its RTL taken from RTL_DIR.
eco1_design = python3 -c 'import json, re, sys; design = json.load(open(sys.argv[1])); \
	design["files"] = [re.sub(r"^(build/(.*/)?eco1/src/)?rtl/", sys.argv[2] + "/", name) for name in design["files"]]; \
	json.dump(design, open(sys.argv[3], "w"), indent=1)' $(1) $(2) $(3)

# PLANTED FAILURE
# The mutant drops the reset term from both SRAM wrappers of the patched RTL, which gives back
# release 1.2's chip enable. The locked bench passes it; the patched SRAM clock check must fail
# it, run on the RTL in the macro-pin run of the locked bench's reset test (a reset in mid-frame
# among others) from an unknown start, and the same run must pass the unmutated patched RTL. From
# an unknown start the power-up reset gives the mutant an unknown enable, so the decisive lines
# are those with chip enable 1 in a cycle with rst_n low, which only a reset after power-up gives.
ECO1_MUTANT_DESIGN ?= design_eco1.json
ECO1_MUTANT_DIR := $(ECO1_TESTS)/mutant
ECO1_RESET_RUN := $(shell python3 -c 'import json, sys; plusargs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; print(*[i + 1 for i, p in enumerate(plusargs) if p.split()[0] == "+test=reset"])' $(ECO1_MUTANT_DESIGN))
ECO1_WRAPPERS := hbe_sram_256x256.sv hbe_sram_256x32.sv
# $(call eco1_macro_run,DESIGN,RUN_DIR[,CLOCK_CHECK])
eco1_macro_run = $(MAKE) --no-print-directory -f tests/macro_checks/macro_checks.mk macro-checks-unknown-$(ECO1_RESET_RUN) \
	MACRO_CHECKS_DESIGN=$(ECO1_MUTANT_DIR)/$(1).json MACRO_CHECKS_DIR=$(ECO1_MUTANT_DIR)/$(2) CLOCK_CHECK=$(or $(3),$(ECO1_CLOCK_CHECK))

.PHONY: eco1-mutant
eco1-mutant: $(ECO1_TESTS)/src.done
	$(if $(filter 1,$(words $(ECO1_RESET_RUN))),,$(error $(ECO1_MUTANT_DESIGN) has no single +test=reset run))
	rm -rf $(ECO1_MUTANT_DIR)
	mkdir -p $(ECO1_MUTANT_DIR)
	cp -r $(ECO1_SRC)/rtl $(ECO1_MUTANT_DIR)/rtl
	sed -i 's/^\( *assign macro_enable = enable & ~test_mode\) & rst_n;/\1;/' $(addprefix $(ECO1_MUTANT_DIR)/rtl/,$(ECO1_WRAPPERS))
	@for file in $(ECO1_WRAPPERS); do \
	    [ "$$(diff $(ECO1_SRC)/rtl/$$file $(ECO1_MUTANT_DIR)/rtl/$$file | grep -c '^>')" -eq 1 ] \
	        && grep -q '^ *assign macro_enable = enable & ~test_mode;' $(ECO1_MUTANT_DIR)/rtl/$$file \
	        || { echo "eco1 mutant: the reset term was not removed from $$file"; exit 1; }; \
	done
	@[ "$$(diff -r $(ECO1_SRC)/rtl $(ECO1_MUTANT_DIR)/rtl | grep -c '^>')" -eq 2 ] || { echo "eco1 mutant: not exactly two lines changed"; exit 1; }
	$(call eco1_design,$(ECO1_MUTANT_DESIGN),$(ECO1_SRC)/rtl,$(ECO1_MUTANT_DIR)/patched.json)
	$(call eco1_design,$(ECO1_MUTANT_DESIGN),$(ECO1_MUTANT_DIR)/rtl,$(ECO1_MUTANT_DIR)/mutant.json)
	$(call eco1_macro_run,patched,patched) || { echo "eco1 mutant: FAIL, the patched RTL fails the patched SRAM clock check"; exit 1; }
	@if $(call eco1_macro_run,mutant,mutant) > $(ECO1_MUTANT_DIR)/mutant.out 2>&1; then \
	    cat $(ECO1_MUTANT_DIR)/mutant.out; echo "eco1 mutant: FAIL, the mutant passes the patched SRAM clock check"; exit 1; \
	fi
	@log=$(ECO1_MUTANT_DIR)/mutant/unknown_$(ECO1_RESET_RUN).log; \
	    lines=$$(grep -c "with chip enable 1 in a cycle with rst_n low" $$log); \
	    grep -m 2 -A 1 "with chip enable 1 in a cycle with rst_n low" $$log; \
	    [ $$lines -gt 0 ] || { tail -1 $(ECO1_MUTANT_DIR)/mutant.out; echo "eco1 mutant: FAIL, failed but not on a macro access in a reset after power-up"; exit 1; }; \
	    echo "eco1 mutant: PASS, killed by the SRAM clock check in run $(ECO1_RESET_RUN) (+test=reset) from an unknown start:" \
	         "$$(grep -c '^ERROR' $$log) failure lines, $$lines with chip enable 1 in a cycle with rst_n low"
	@# For the record only, whatever its verdict: release 1.2's check on the same mutant.
	@$(call eco1_macro_run,mutant,release_check,tb/hbe_macro_clock_check.sv) > $(ECO1_MUTANT_DIR)/release_check.out 2>&1 \
	    && echo "eco1 mutant: for reference, release 1.2's SRAM clock check passes the mutant" \
	    || echo "eco1 mutant: for reference, release 1.2's SRAM clock check fails the mutant"

# FOUR-STATE BENCH
# The patched four-state bench of the patched copy, from its unknown start and three random
# starts, on each level's release 1.2 RTL, which must fail, and on its ECO1 RTL, which must pass.
# Each start is a target of its own, so that -j runs them side by side.
ECO1_FOUR_STATE_DIR := $(ECO1_TESTS)/four_state
ECO1_FOUR_STATE_CASES := block_rel12:design.json:fail block_eco1:design_eco1.json:pass \
	i3_rel12:design_i3.json:fail i3_eco1:design_i3_eco1.json:pass
ECO1_FOUR_STATE_STARTS := unknown 1 2 3
eco1_field = $(word $(2),$(subst :, ,$(1)))
eco1_four_state_sim = $(if $(filter unknown,$(2)),$(call FOUR_STATE_SIM,kingsnake_hbe_four_state_tb,1),$(call FOUR_STATE_SIM_RANDOM,kingsnake_hbe_four_state_tb,$(2),$(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(1))))

define eco1_four_state_run
.PHONY: eco1-four-state-$(call eco1_field,$(1),1)-$(2)
eco1-four-state-$(call eco1_field,$(1),1)-$(2): $(ECO1_TESTS)/src.done $(LVT_CELL_MODELS)
	@mkdir -p $(ECO1_FOUR_STATE_DIR)/$(call eco1_field,$(1),1)
	@python3 scripts/level_defines.py $(call eco1_field,$(1),2) $(ECO1_FOUR_STATE_DIR)/$(call eco1_field,$(1),1)/level.svh
	@log=$(ECO1_FOUR_STATE_DIR)/$(call eco1_field,$(1),1)/start_$(2).log; \
	    $(call eco1_four_state_sim,$(call eco1_field,$(1),2),$(2)) $(ECO1_FOUR_STATE_DIR)/$(call eco1_field,$(1),1)/level.svh \
	        tests/four_state/macro_models.sv $(CELL_MODELS) $(LVT_CELL_MODELS) \
	        $$$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call eco1_field,$(1),2)) \
	        model/hbe_model.sv $(ECO1_SRC)/tests/four_state/four_state_tb.sv > $$$$log 2>&1; \
	    status=$$$$?; \
	    if [ $$$$status -eq 0 ] && grep -q "^FOUR-STATE PASS" $$$$log; then verdict=pass; else verdict=fail; fi; \
	    grep -m 2 -A 1 -e "^ERROR" -e "^%Error" $$$$log | cut -c1-200; grep "^FOUR-STATE [PF]" $$$$log; \
	    summary="$$$$(grep -c '^ERROR' $$$$log) failure lines, $$$$(grep -c '^FOUR-STATE macro' $$$$log) macros judged in the power-up reset"; \
	    if [ $$$$verdict = $(call eco1_field,$(1),3) ]; then \
	        echo "eco1 four-state $(call eco1_field,$(1),1) start $(2): $$$$verdict as expected, $$$$summary"; \
	    else \
	        echo "eco1 four-state $(call eco1_field,$(1),1) start $(2): $$$$verdict, expected $(call eco1_field,$(1),3), $$$$summary"; exit 1; \
	    fi

endef

$(foreach case,$(ECO1_FOUR_STATE_CASES),$(foreach start,$(ECO1_FOUR_STATE_STARTS),$(eval $(call eco1_four_state_run,$(case),$(start)))))

.PHONY: eco1-four-state
eco1-four-state: $(foreach case,$(ECO1_FOUR_STATE_CASES),$(foreach start,$(ECO1_FOUR_STATE_STARTS),eco1-four-state-$(call eco1_field,$(case),1)-$(start)))

FORCE:
