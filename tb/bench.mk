# ============================================================================
# bench.mk    Build and run the top-level testbench
# ============================================================================

BENCH_DIR       ?= build/tb
BENCH_JOBS      ?= 4
BENCH_PERIOD_NS ?= 8.333
BENCH_TOP       := vdec_tb
BENCH_FILES     := tb/vdec_tb_monitor.sv tb/vdec_tb.sv
BENCH_RUNS      := workload reset_core reset_axi backpressure tie backoff lattice_full axi_errors \
                   collisions utterance framing smoke
BENCH_BIN       := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: bench bench-one

$(BENCH_BIN): design.json tb/kit_models.f $(BENCH_FILES) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	    -f tb/kit_models.f $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its own last line is BENCH PASS and nothing reports a
# failure. The simulator's closing statistics start with "- ". A failing run
# listed in tb/pending is reported but does not fail the target.
define bench_run
	run=$(1); log=$(BENCH_DIR)/$$run.log; \
	$(BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	listed=$$(grep -s "^vdec:bench:test=$$run[[:space:]]" tb/pending); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	    && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    if [ -n "$$listed" ]; then echo "PASS $$run (listed in tb/pending, remove the row)"; \
	    else echo "PASS $$run"; fi; \
	elif [ -n "$$listed" ]; then \
	    echo "FAIL $$run (known, listed in tb/pending)"; \
	else \
	    echo "FAIL $$run (see $$log)"; \
	    false; \
	fi
endef

bench: $(BENCH_BIN)
	@failed=0; \
	for name in $(BENCH_RUNS); do \
	    ( $(call bench_run,$$name) ) || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed outside tb/pending"; \
	test $$failed -eq 0

bench-one: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST=name"; exit 1; }
	@$(call bench_run,$(TEST))
