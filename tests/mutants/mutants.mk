# ============================================================================
# mutants.mk    Own RTL mutants and the runs that kill them
# ============================================================================

MUTANTS_DIR    ?= build/mutants
MUTANTS_DESIGN ?= build/func/design.json
MUTANTS_LIST   ?= tests/mutants/list.tsv
MUTANTS_BENCH  := tb/vdec_tb_monitor.sv tb/vdec_tb.sv

.PHONY: mutants-own mutants-own-fault

# Run names follow the bench (test=lanes,then=noisy for +test=lanes
# +then=noisy). A run passes on exit status 0 with BENCH PASS as its last
# line. A log without the bench's first line means that the copy did not
# build, which fails the target instead of counting as a kill.
define mutant_runs
	dir=$(1); named="$(2)"; failed=""; \
	for run in $$named; do \
	    log=$$dir/$$(echo $$run | tr '=,' '_-').log; \
	    timeout 900 $(SIM_RUN) -f tb/kit_models.f $$(cat $$dir/files.txt) $(MUTANTS_BENCH) --top vdec_tb \
	        +$$(echo $$run | sed 's/,/ +/g') +period_ns=8.333 > $$log 2>&1; \
	    status=$$?; \
	    if ! grep -q "^Run .* on case .*, seed" $$log; then \
	        echo "BUILD $$dir does not build or start (see $$log)"; exit 2; \
	    fi; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error' $$log; then \
	        failed="$$failed $$run"; \
	        echo "  $$run fails: $$(grep -m1 '^ERROR' $$log | cut -c1-150)"; \
	    fi; \
	done
endef

# Each mutant is applied to its own copy of the RTL that MUTANTS_DESIGN
# lists. The copy without a mutant must pass every run of the list.
mutants-own: $(MUTANTS_DESIGN) $(MUTANTS_LIST)
	@rm -rf $(MUTANTS_DIR); mkdir -p $(MUTANTS_DIR); \
	sources=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MUTANTS_DESIGN)); \
	copy() { mkdir -p $$1/rtl; cp $$sources $$1/rtl/; \
	    for f in $$sources; do echo $$1/rtl/$$(basename $$f); done > $$1/files.txt; }; \
	all_runs=$$(grep -v '^#' $(MUTANTS_LIST) | cut -f2 | tr ' ' '\n' | sort -u | tr '\n' ' '); \
	copy $(MUTANTS_DIR)/unmutated; \
	echo "unmutated copy: $$all_runs"; \
	( $(call mutant_runs,$(MUTANTS_DIR)/unmutated,$$all_runs); \
	  test -z "$$failed" ) || { echo "MUTANTS FAIL: the copy without a mutant fails"; exit 1; }; \
	total=0; killed=0; survivors=""; \
	while IFS=$$'\t' read -r name runs reason; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    total=$$((total + 1)); dir=$(MUTANTS_DIR)/$$name; copy $$dir; \
	    if ! patch -p1 -s -d $$dir < tests/mutants/$$name.patch > $$dir/patch.log 2>&1; then \
	        echo "MUTANTS FAIL: tests/mutants/$$name.patch does not apply"; cat $$dir/patch.log; exit 1; \
	    fi; \
	    echo "$$name: $$runs"; \
	    $(call mutant_runs,$$dir,$$runs); \
	    if [ -n "$$failed" ]; then killed=$$((killed + 1)); echo "KILLED   $$name by$$failed"; \
	    else survivors="$$survivors $$name"; echo "SURVIVED $$name"; fi; \
	done < $(MUTANTS_LIST); \
	echo "$$killed of $$total mutants killed, the copy without a mutant passes"; \
	test $$total -gt 0 && test $$killed -eq $$total \
	    && echo "MUTANTS PASS" || { echo "MUTANTS FAIL:$$survivors"; exit 1; }

# The target must fail on a list whose mutant no run can kill. The mutant
# holds the LM unit's clock gate open, which changes power only.
mutants-own-fault:
	@mkdir -p $(MUTANTS_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutants-own \
	    MUTANTS_LIST=tests/mutants/fault.tsv MUTANTS_DIR=$(MUTANTS_DIR)/fault > $(MUTANTS_DIR)/fault.log 2>&1; \
	status=$$?; grep -h "^SURVIVED\|^KILLED\|^MUTANTS" $(MUTANTS_DIR)/fault.log; \
	test $$status -ne 0 && grep -q "^SURVIVED lm_clock_gate_open" $(MUTANTS_DIR)/fault.log \
	    && grep -q "^MUTANTS FAIL: lm_clock_gate_open" $(MUTANTS_DIR)/fault.log \
	    && echo "mutants-own failed as required on a mutant that no run kills" \
	    || { echo "mutants-own did not fail on the surviving mutant (see $(MUTANTS_DIR)/fault.log)"; exit 1; }
