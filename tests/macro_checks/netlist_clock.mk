include tools/tools.mk

# LEVEL AND NETLIST
# NETLIST_CLOCK_DESIGN=design_i3.json runs the check on kingsnake_hbe_i3 with its own bench.
# NETLIST names the flat netlist, the level's routed one by default, and CLOCK_CHECK the SRAM
# clock check.
NETLIST_CLOCK_DESIGN ?= design.json
CLOCK_CHECK ?= tb/hbe_macro_clock_check.sv
NETLIST_CLOCK_DIR ?= build/netlist_clock
design_field = $(shell python3 -c 'import json; design = json.load(open("$(NETLIST_CLOCK_DESIGN)")); bench = design["bench"]; $(1)')
DESIGN_TOP := $(call design_field,print(design["top"]))
NETLIST ?= $(if $(filter kingsnake_hbe,$(DESIGN_TOP)),build,build/$(DESIGN_TOP))/flow/results/asap7/$(DESIGN_TOP)/base/6_final.v
BENCH_TOP := $(call design_field,print(bench["top"]))
MACROS := $(call design_field,print(" ".join(design["macros"])))
BENCH_FILES := $(call design_field,print(" ".join(bench["files"])))
MACRO_COUNT := $(call design_field,print(3 + 1 + 2 * int(bench.get("defines", {}).get("HBE_ITERATIONS", 2))))
DEFINES := $(NETLIST_CLOCK_DIR)/level.svh
CELL_LIST := $(NETLIST_CLOCK_DIR)/cells/cells.f
SOURCES := $(NETLIST_CLOCK_DIR)/netlist_clock.f

# RUNS
# A short functional run, the shift run and the workload, whose activity sign-off takes for power.
NETLIST_CLOCK_TESTS := config shift workload

$(SOURCES): FORCE
	$(if $(wildcard $(NETLIST)),,$(error netlist not found: $(NETLIST)))
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(NETLIST_CLOCK_DIR)/cells
	python3 scripts/level_defines.py $(NETLIST_CLOCK_DESIGN) $(DEFINES)
	@echo '`define HBE_BENCH_TOP $(BENCH_TOP)' >> $(DEFINES)
	@(echo $(DEFINES); cat $(CELL_LIST); echo tests/four_state/macro_models.sv; echo $(NETLIST); \
	    for file in $(BENCH_FILES) $(CLOCK_CHECK); do echo $$file; done) > $@

# The simulator exits 1 on a failed check. A run passes only on a zero exit, a BENCH PASS line,
# no failure line, and a report with cycles and edges from every macro instance that the netlist
# names, found by its own name among the instances of the level's macros. The shift run must
# also show shift cycles at every macro.
define netlist_clock_run
.PHONY: netlist-clock-$(1)
netlist-clock-$(1): $(SOURCES)
	@log=$(NETLIST_CLOCK_DIR)/$(1).log; \
	    $$(call GATE_SIM,$(BENCH_TOP),$(SOURCES),+test=$(1)) > $$$$log 2>&1; \
	    status=$$$$?; \
	    if [ $$$$status -ne 0 ] || ! grep -qx "BENCH PASS" $$$$log || grep -q -e "BENCH FAIL" -e "^ERROR" -e "^%Error" $$$$log; then \
	        grep -m 4 -A 1 -e "^ERROR" -e "^%Error" -e "BENCH FAIL" $$$$log || tail -20 $$$$log; \
	        echo "netlist clock check, run $(1): FAIL, exit $$$$status ($$$$(grep -c '^ERROR' $$$$log) failure lines)"; exit 1; \
	    fi; \
	    macros=$$$$(for cell in $(MACROS); do sed -n 's/^ *'$$$$cell' \\\([^ ]*\) .*/\1/p' $(NETLIST); done); \
	    count=0; \
	    for macro in $$$$macros; do \
	        awk -v name="MACRO CHECK clock $(BENCH_TOP).dut.$$$$macro.u_clock_check: " \
	            'index($$$$0, name) == 1 && /: [1-9][0-9]* cycles checked, [1-9][0-9]* edges, / { found = 1 } END { exit !found }' $$$$log \
	            || { grep "^MACRO CHECK clock" $$$$log; echo "netlist clock check, run $(1): FAIL, no report with work from $$$$macro"; exit 1; }; \
	        count=$$$$((count + 1)); \
	    done; \
	    if [ $$$$count -ne $(MACRO_COUNT) ] || [ "$$$$(grep -c '^MACRO CHECK clock ' $$$$log)" -ne $(MACRO_COUNT) ]; then \
	        grep "^MACRO CHECK clock" $$$$log; \
	        echo "netlist clock check, run $(1): FAIL, $$$$count macros in the netlist, $(MACRO_COUNT) expected"; exit 1; \
	    fi; \
	    if [ "$(1)" = shift ] && grep -q "^MACRO CHECK clock .*, 0 cycles in shift mode$$$$" $$$$log; then \
	        grep "^MACRO CHECK clock" $$$$log; \
	        echo "netlist clock check, run $(1): FAIL, shift mode not seen at every macro"; exit 1; \
	    fi; \
	    echo "netlist clock check, run $(1): PASS, $$$$count macros, $$$$(grep -m1 '^run ' $$$$log)"

endef

$(foreach test,$(NETLIST_CLOCK_TESTS),$(eval $(call netlist_clock_run,$(test))))

# Every run goes ahead whichever fails.
.PHONY: netlist_clock netlist-clock-runs FORCE
netlist_clock:
	$(if $(value GATE_SIM),,$(error tools/tools.mk defines no GATE_SIM))
	$(if $(BENCH_TOP),,$(error $(NETLIST_CLOCK_DESIGN) names no bench top))
	$(if $(MACROS),,$(error $(NETLIST_CLOCK_DESIGN) names no macros))
	@$(MAKE) --no-print-directory -k -f tests/macro_checks/netlist_clock.mk netlist-clock-runs

netlist-clock-runs: $(addprefix netlist-clock-,$(NETLIST_CLOCK_TESTS))

FORCE:
