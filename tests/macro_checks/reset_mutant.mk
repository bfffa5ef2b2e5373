include tools/tools.mk

# PLANTED RESET-TERM MUTANT
# Every SRAM wrapper holds its chip enable low while rst_n is low (rtl/hbe_sram_WORDSxBITS.sv:
# assign macro_enable = enable & ~test_mode & rst_n;). The mutant is a copy of rtl/ whose
# wrappers drop "& rst_n", which gives back release 1.2's chip enable. They are the wrappers
# that the level's design file names, or those given in RESET_MUTANT_WRAPPERS, such as
# hbe_sram_64x256.sv alone.
# It changes no output that the locked bench checks, so only the SRAM clock check
# (tb/hbe_macro_clock_check.sv) can catch it. The check runs on the RTL in the macro-pin run of
# the locked bench's reset test (a reset in mid-frame among others) from an unknown start: the
# mutant must fail it and rtl/ must pass the same run. From an unknown start the power-up reset
# gives the mutant an unknown enable, so the decisive lines are those with chip enable 1 in a
# cycle with rst_n low, which only a reset after power-up gives.
#
#   make -f tests/macro_checks/reset_mutant.mk reset_mutant [RESET_MUTANT_DIR=...] [RESET_MUTANT_DESIGN=...]
RESET_MUTANT_DIR ?= build/reset_mutant
RESET_MUTANT_DESIGN ?= design.json
RESET_MUTANT_WRAPPERS ?= $(shell python3 -c 'import json, re, sys; \
	print(*[name[4:] for name in json.load(open(sys.argv[1]))["files"] if re.fullmatch(r"rtl/hbe_sram_\d+x\d+\.sv", name)])' \
	$(RESET_MUTANT_DESIGN))
RESET_MUTANT_RTL := $(RESET_MUTANT_DIR)/mutant_rtl
RESET_RUN := $(shell python3 -c 'import json, sys; plusargs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; print(*[i + 1 for i, p in enumerate(plusargs) if p.split()[0] == "+test=reset"])' $(RESET_MUTANT_DESIGN))

# $(call reset_run,NAME,RTL_DIR) runs the reset run of the macro-pin checks on the RTL in RTL_DIR.
reset_run = $(MAKE) --no-print-directory -f tests/macro_checks/macro_checks.mk macro-checks-unknown-$(RESET_RUN) \
	MACRO_CHECKS_DESIGN=$(RESET_MUTANT_DESIGN) MACRO_CHECKS_RTL=$(2) MACRO_CHECKS_DIR=$(RESET_MUTANT_DIR)/$(1)

.PHONY: reset_mutant
reset_mutant:
	$(if $(filter 1,$(words $(RESET_RUN))),,$(error $(RESET_MUTANT_DESIGN) has no single +test=reset run))
	$(if $(RESET_MUTANT_WRAPPERS),,$(error $(RESET_MUTANT_DESIGN) names no SRAM wrapper))
	rm -rf $(RESET_MUTANT_DIR)
	mkdir -p $(RESET_MUTANT_DIR)
	cp -r rtl $(RESET_MUTANT_RTL)
	sed -i 's/^\( *assign macro_enable = enable & ~test_mode\) & rst_n;/\1;/' $(addprefix $(RESET_MUTANT_RTL)/,$(RESET_MUTANT_WRAPPERS))
	@for file in $(RESET_MUTANT_WRAPPERS); do \
	    [ "$$(diff rtl/$$file $(RESET_MUTANT_RTL)/$$file | grep -c '^>')" -eq 1 ] \
	        && grep -q '^ *assign macro_enable = enable & ~test_mode;' $(RESET_MUTANT_RTL)/$$file \
	        || { echo "reset mutant: the reset term was not removed from $$file"; exit 1; }; \
	done
	@[ "$$(diff -r rtl $(RESET_MUTANT_RTL) | grep -c '^>')" -eq $(words $(RESET_MUTANT_WRAPPERS)) ] \
	    || { echo "reset mutant: not exactly one line changed in each of $(RESET_MUTANT_WRAPPERS)"; exit 1; }
	@echo "reset mutant: reset term removed from $(RESET_MUTANT_WRAPPERS)"
	$(call reset_run,unmutated,rtl) || { echo "reset mutant: FAIL, rtl/ fails the SRAM clock check in run $(RESET_RUN) (+test=reset)"; exit 1; }
	@if $(call reset_run,mutant,$(RESET_MUTANT_RTL)) > $(RESET_MUTANT_DIR)/mutant.out 2>&1; then \
	    cat $(RESET_MUTANT_DIR)/mutant.out; echo "reset mutant: FAIL, the mutant passes the SRAM clock check"; exit 1; \
	fi
	@log=$(RESET_MUTANT_DIR)/mutant/unknown_$(RESET_RUN).log; \
	    lines=$$(grep -c "with chip enable 1 in a cycle with rst_n low" $$log); \
	    grep -m 2 -A 1 "with chip enable 1 in a cycle with rst_n low" $$log; \
	    [ $$lines -gt 0 ] || { tail -1 $(RESET_MUTANT_DIR)/mutant.out; echo "reset mutant: FAIL, failed but not on a macro access in a reset after power-up"; exit 1; }; \
	    echo "reset mutant: PASS, killed by the SRAM clock check in run $(RESET_RUN) (+test=reset) from an unknown start:" \
	         "$$(grep -c '^ERROR' $$log) failure lines, $$lines with chip enable 1 in a cycle with rst_n low; rtl/ passes the same run"
