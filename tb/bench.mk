# ============================================================================
# bench.mk    Build and run the top-level testbench
# ============================================================================

BENCH_DIR       ?= build/tb
BENCH_JOBS      ?= 4
BENCH_PERIOD_NS ?= 8.333
BENCH_DESIGN    ?= design.json
BENCH_TOP       := vdec_tb_cover
BENCH_FILES     := tb/vdec_tb_monitor.sv tb/vdec_tb.sv tb/vdec_tb_cover.sv
BENCH_BIN       := $(BENCH_DIR)/obj/V$(BENCH_TOP)
# File paths in a design list are relative to the project root, as for
# sign-off, also for a list that lies in a build folder
BENCH_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))' 2>/dev/null)

# The runs are the plusargs entries of design.json, one line a run. A run is
# named by its plusargs without the plus signs, joined by commas.
BENCH_RUN_LIST   = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

.PHONY: bench bench-one bench-lanes-fault

$(BENCH_BIN): $(BENCH_DESIGN) tb/kit_models.f $(BENCH_FILES) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	    -f tb/kit_models.f $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its own last line is BENCH PASS and nothing reports a
# failure. The simulator's closing statistics start with "- ". A failing run
# listed in tb/pending is reported but does not fail the target.
define bench_run
	args="$(1)"; run=$$(echo $$args | sed 's/+//g; s/ /,/g'); \
	log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	start=$$(date +%s%N); \
	$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	listed=$$(grep -sF "vdec:bench:$$run	" tb/pending); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	    && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    if [ -n "$$listed" ]; then printf "PASS %-28s %6d ms (listed in tb/pending, remove the row)\n" $$run $$ms; \
	    else printf "PASS %-28s %6d ms\n" $$run $$ms; fi; \
	elif [ -n "$$listed" ]; then \
	    printf "FAIL %-28s %6d ms (known, listed in tb/pending)\n" $$run $$ms; \
	else \
	    printf "FAIL %-28s %6d ms (see %s)\n" $$run $$ms $$log; \
	    false; \
	fi
endef

bench: $(BENCH_BIN)
	@failed=0; total=0; \
	while read -r args; do \
	    total=$$((total + 1)); \
	    ( $(call bench_run,$$args) ) || failed=$$((failed + 1)); \
	done < <($(BENCH_RUN_LIST)); \
	echo "$$failed of $$total runs failed outside tb/pending"; \
	test $$failed -eq 0

bench-one: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST='+test=name ...'"; exit 1; }
	@$(call bench_run,$(TEST))

# The lanes run must fail on the reset_core case, which decodes correctly
# and reaches every other point but has no LM update in the cycle of a lane
# update of the same key
bench-lanes-fault: $(BENCH_BIN)
	@log=$(BENCH_DIR)/lanes_fault.log; \
	$(BENCH_BIN) +test=lanes +case=reset_core +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep -h "^COVER" $$log; \
	grep -q "cover point key_lane_lm was not reached" $$log && grep -q "^BENCH FAIL" $$log \
	    && ! grep -q "lattice entry" $$log \
	    && [ $$(grep -c "was not reached" $$log) -eq 1 ] \
	    && echo "lanes run failed on the reset_core case as required" \
	    || { echo "lanes run did not fail on its cover points (see $$log)"; exit 1; }
