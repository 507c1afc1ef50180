# ============================================================================
# reset.mk    Reset assertion timing bench
# ============================================================================

RESET_DIR  ?= build/reset
RESET_TB   := tests/reset/vdec_reset_tb.sv
RESET_DESIGN ?= design.json
RESET_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESET_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: reset-timing reset-timing-fault

# Every macro input and the command channel change only on an edge of their
# own clock while resets fall between edges, and every region reset and the
# AXI slave's view of the core reset follow the pin by their edge counts
reset-timing: $(RESET_DESIGN)
	@mkdir -p $(RESET_DIR)
	@$(SIM_RUN) -f tb/kit_models.f $(RESET_RTL) $(RESET_TB) --top vdec_reset_tb \
	    > $(RESET_DIR)/reset_timing.log 2>&1; status=$$?; \
	grep -h "^VIOLATION\|^SILENT\|^EDGES\|^ERROR\|^GROUP\|resets,\|^COPIES\|^AXI VIEW\|^RESET TIMING" \
	    $(RESET_DIR)/reset_timing.log | head -40; \
	test $$status -eq 0 && grep -q "^RESET TIMING PASS" $(RESET_DIR)/reset_timing.log \
	    || { echo "reset timing failed, see $(RESET_DIR)/reset_timing.log"; exit 1; }

# The same bench must fail on a copy of the RTL whose region resets assert
# with the pin, at the pins and at every region copy
reset-timing-fault: $(RESET_DESIGN)
	@mkdir -p $(RESET_DIR)/fault
	@python3 tests/reset/async_assert.py $(RESET_DESIGN) $(RESET_DIR)/fault > $(RESET_DIR)/fault_files.txt
	@$(SIM_RUN) -f tb/kit_models.f $$(cat $(RESET_DIR)/fault_files.txt) $(RESET_TB) --top vdec_reset_tb \
	    > $(RESET_DIR)/reset_timing_fault.log 2>&1 || true
	@grep -h "^VIOLATION" $(RESET_DIR)/reset_timing_fault.log | head -6
	@grep -h "^COPIES\|^RESET TIMING" $(RESET_DIR)/reset_timing_fault.log
	@grep -q "^VIOLATION" $(RESET_DIR)/reset_timing_fault.log
	@grep -q "^COPIES \([1-9][0-9]*\) region resets, \1 with a wrong edge count" $(RESET_DIR)/reset_timing_fault.log
	@grep -q "^RESET TIMING FAIL" $(RESET_DIR)/reset_timing_fault.log
