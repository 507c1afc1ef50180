# ============================================================================
# reset.mk    Reset assertion timing bench
# ============================================================================

RESET_DIR  ?= build/reset
RESET_TB   := tests/reset/vdec_reset_tb.sv
RESET_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: reset-timing reset-timing-fault

# Every macro input and the command channel change only on an edge of their
# own clock while resets fall between edges
reset-timing:
	@mkdir -p $(RESET_DIR)
	@$(SIM_RUN) -f tb/kit_models.f $(RESET_RTL) $(RESET_TB) --top vdec_reset_tb \
	    > $(RESET_DIR)/reset_timing.log 2>&1; status=$$?; \
	grep -h "^VIOLATION\|^SILENT\|^ERROR\|^GROUP\|resets,\|^RESET TIMING" $(RESET_DIR)/reset_timing.log | head -40; \
	test $$status -eq 0 && grep -q "^RESET TIMING PASS" $(RESET_DIR)/reset_timing.log \
	    || { echo "reset timing failed, see $(RESET_DIR)/reset_timing.log"; exit 1; }

# The same bench must fail on a copy of the RTL whose reset synchronizers
# assert with the pin
reset-timing-fault:
	@mkdir -p $(RESET_DIR)/fault
	@python3 tests/reset/async_assert.py design.json $(RESET_DIR)/fault > $(RESET_DIR)/fault_files.txt
	@$(SIM_RUN) -f tb/kit_models.f $$(cat $(RESET_DIR)/fault_files.txt) $(RESET_TB) --top vdec_reset_tb \
	    > $(RESET_DIR)/reset_timing_fault.log 2>&1 || true
	@grep -h "^VIOLATION\|^RESET TIMING" $(RESET_DIR)/reset_timing_fault.log | head -10
	@grep -q "^VIOLATION" $(RESET_DIR)/reset_timing_fault.log
	@grep -q "^RESET TIMING FAIL" $(RESET_DIR)/reset_timing_fault.log
