# RESULT FIELDS PROOF
# Proves the result port equal, at every step and from any start through a reset, to a copy in
# which the load condition of the result fields is replaced, with the fields compared only
# while res_valid is high. RESULT_FIELDS_LOAD is the new condition: 1'b1 is mutant 107 of
# kingsnake_hbe_i3 (the fields load in every cycle), and a wrong one such as !in_valid must
# fail.
RESULT_FIELDS_DIR ?= build/result_fields
RESULT_FIELDS_LOAD ?= 1'b1
RESULT_FIELDS_DEPTH ?= 4

.PHONY: result-fields-proof
result-fields-proof:
	@rm -rf $(RESULT_FIELDS_DIR)
	@mkdir -p $(RESULT_FIELDS_DIR)
	@grep -q "^    if (in_valid) begin$$" rtl/hbe_result_port.sv || \
	    { echo "result fields proof: FAIL, load condition not found in rtl/hbe_result_port.sv"; exit 1; }
	@sed -e "s/^module hbe_result_port /module hbe_result_port_other /" \
	    -e "s/^    if (in_valid) begin$$/    if ($(RESULT_FIELDS_LOAD)) begin/" \
	    rtl/hbe_result_port.sv > $(RESULT_FIELDS_DIR)/hbe_result_port_other.sv
	@cp rtl/hbe_result_port.sv tests/macro_checks/result_fields_miter.sv $(RESULT_FIELDS_DIR)/
	@printf '%s\n' "[options]" "mode prove" "depth $(RESULT_FIELDS_DEPTH)" "" \
	    "[engines]" "smtbmc yices" "" \
	    "[script]" "read -formal hbe_result_port.sv hbe_result_port_other.sv result_fields_miter.sv" \
	    "prep -top hbe_result_fields_miter" "" \
	    "[files]" "hbe_result_port.sv" "hbe_result_port_other.sv" "result_fields_miter.sv" \
	    > $(RESULT_FIELDS_DIR)/result_fields.sby
	@cd $(RESULT_FIELDS_DIR) && sby -f result_fields.sby > sby.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" sby.log; then \
	        grep -e "Assert failed" -e "DONE" sby.log | head -4; \
	        echo "result fields proof ($(RESULT_FIELDS_LOAD)): FAIL, exit $$status"; exit 1; \
	    fi; \
	    echo "result fields proof ($(RESULT_FIELDS_LOAD)): PASS, $$(grep -m1 -o "successful proof.*" sby.log)"
