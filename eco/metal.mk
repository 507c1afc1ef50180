# ==============================================================================
# metal.mk    Metal-only functional ECO on the A-step spares
# ==============================================================================

METAL         := build/metal
METAL_PATCH   ?= tests/eco_metal/trial.patch
METAL_PREFIX  := eco_$(shell echo '$(basename $(notdir $(METAL_PATCH)))' | sed 's/[^A-Za-z0-9_]/_/g')
METAL_THREADS := 4
METAL_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL)/design.json"))["files"]))' 2>/dev/null)
METAL_LIBS    := --lib $(SLOW_LIB) $(foreach m,$(FUNC_MACROS),--lef $(SRAM_LEF)/RM_IHPSG13_$(m)_c2_bm_bist.lef)

# The equivalence job of tools/equiv.sh asks for eight threads, so the
# proof is held to four cores here
METAL_CPUS    ?= 0-3

.PHONY: eco-metal metal-names-fault metal-equiv metal-equiv-fault metal-flop-equiv-fault metal-frozen metal-bench \
        metal-bench-fault metal-paths metal-paths-fault metal-repair-trial metal-flop

# The 1.2 RTL and the A step are read as built and never remade from here:
# make func-rtl and make eco-spares build them. A stamp also hashes these
# files, and a third argument, so that a new A step or form reruns the ECO.
define metal_stamp
	@mkdir -p $(@D)
	@for file in $(2); do \
	    test -f $$file || { echo "$$file is missing: build the A step first"; exit 1; }; \
	done
	@{ sha256sum $(filter-out FORCE,$^) $(2); $(if $(3),echo "$(3)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Patched RTL and its synthesis
# ------------------------------------------------------------------------------

$(METAL)/rtl.inputs: $(METAL_PATCH) FORCE
	$(call metal_stamp,,$(FUNC)/design.json $(FUNC_RTL))

$(METAL)/design.json: $(METAL)/rtl.inputs
	rm -rf $(METAL)/rtl
	mkdir -p $(METAL)/rtl
	cp $(FUNC_RTL) $(METAL)/rtl/
	patch -p1 -s -d $(METAL) < $(METAL_PATCH)
	python3 -c 'import json, sys; d = json.load(open("$(FUNC)/design.json")); \
	    d["files"] = [f.replace("$(FUNC)/rtl/", "$(METAL)/rtl/", 1) for f in d["files"]]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

$(METAL)/synth.inputs: $(METAL)/design.json $(METAL)/rtl.inputs tools/synth.tcl constraints/vdec_synth.sdc \
                       constraints/vdec_interfaces.sdc FORCE
	$(stamp)

$(METAL)/synth/vdec.synth.v: $(METAL)/synth.inputs
	@mkdir -p $(METAL)/synth
	$(call run_logged,$(SYNTH_RUN) $(METAL)/synth constraints/vdec_synth.sdc $(METAL_THREADS) $(METAL_RTL),$(METAL)/synth/synth.log)
	@grep -h "cells" $(METAL)/synth/results.txt || true

# ------------------------------------------------------------------------------
# Patch against the A-step netlist, mapped onto spares
# ------------------------------------------------------------------------------

# Registers that synthesis names anew for another kind take the layout's
# name first, so that the patch compares them. New cells and nets are named
# after the patch file, because the layout holds the eco_func names of the
# set hash ECO.
$(METAL)/patch.inputs: $(METAL)/synth/vdec.synth.v eco/func_diff.py eco/metal_map.py FORCE
	$(call metal_stamp,,$(SPARES)/final/vdec.v)

$(METAL)/patch.tsv: $(METAL)/patch.inputs
	python3 eco/metal_map.py registers $(METAL_LIBS) --layout $(SPARES)/final/vdec.v \
	    --new $(METAL)/synth/vdec.synth.v --out $(METAL)/synth/vdec.paired.v --table $(METAL)/registers.tsv
	python3 eco/func_diff.py $(METAL_LIBS) --layout $(SPARES)/final/vdec.v --new $(METAL)/synth/vdec.paired.v \
	    --prefix $(METAL_PREFIX) --patch $@ --report $(METAL)/patch.txt

# The comparison must refuse the set hash ECO's prefix, whose names the
# A-step netlist holds already
metal-names-fault: $(METAL)/patch.tsv
	! python3 eco/func_diff.py $(METAL_LIBS) --layout $(SPARES)/final/vdec.v --new $(METAL)/synth/vdec.paired.v \
	    --prefix eco_func --patch $(METAL)/fault_patch.tsv --report $(METAL)/fault_patch.txt \
	    > $(METAL)/fault_names.log 2>&1
	grep "^FAIL func_diff: .* new names of prefix eco_func are in the layout netlist already" $(METAL)/fault_names.log

# A register that synthesis makes of another kind keeps its cell and is
# rewired. METAL_FLOPS=spare puts a spare flop on the register's clock leaf
# net in its place instead, and pairs.tsv gives the proof that flop for the
# RTL register, which it would pair with the old cell by name. The joined
# flop is a new sink of the frozen clock tree, so that form has its own
# sign-off configuration, which includes the list of the flops in use from
# frozen_flops.toml.
METAL_FLOPS ?= rewire
METAL_MAP_ARGS = $(METAL_LIBS) --layout $(SPARES)/final/vdec.v --new $(METAL)/synth/vdec.paired.v \
                 --patch $(METAL)/patch.tsv --registers $(METAL)/registers.tsv --ports $(METAL)/map/ports.tsv

$(METAL)/map.inputs: $(METAL)/patch.tsv eco/metal_map.py eco/spare_plan.py tools/map_spares.sh FORCE
	$(call metal_stamp,,$(SPARES)/final/vdec.v $(SPARES)/final/vdec.def,flops $(METAL_FLOPS))

$(METAL)/metal.tsv $(METAL)/frozen_flops.toml &: $(METAL)/map.inputs
	@rm -rf $(METAL)/map; mkdir -p $(METAL)/map
	python3 eco/metal_map.py module $(METAL_MAP_ARGS) --module $(METAL)/map/patch_logic.v --subsets $(METAL)/map/subsets.txt
	@while read -r name cells; do \
	    tools/map_spares.sh $(METAL)/map/patch_logic.v metal_patch $(METAL)/map/mapped_$$name.v $(SLOW_LIB) $$cells \
	        > $(METAL)/map/map_$$name.log 2>&1 || { echo "mapping $$name: none (see $(METAL)/map/map_$$name.log)"; \
	                                                rm -f $(METAL)/map/mapped_$$name.v; }; \
	done < $(METAL)/map/subsets.txt
	python3 eco/metal_map.py assign $(METAL_MAP_ARGS) --mapped-dir $(METAL)/map --flops $(METAL_FLOPS) \
	    --def $(SPARES)/final/vdec.def --cell-lef $(STD_LEF) --out $(METAL)/metal.tsv --report $(METAL)/metal.txt \
	    --pairs $(METAL)/pairs.tsv --frozen-except $(METAL)/frozen_flops.toml

# ------------------------------------------------------------------------------
# Wiring, repair and views
# ------------------------------------------------------------------------------

METAL_SCRIPTS := eco/metal_eco.tcl eco/metal_repair.tcl eco/patch_nets.tcl eco/spare_wiring.tcl eco/metal_antennas.tcl \
                 eco/routes.tcl flow/reroute.tcl flow/extract.tcl flow/final_report.tcl flow/load_corners.tcl $(FLOW_COMMON)

$(METAL)/eco.inputs: $(METAL)/metal.tsv $(METAL_SCRIPTS) FORCE
	$(call metal_stamp,,$(SPARES)/eco.odb)

$(METAL)/final/vdec.def: $(METAL)/eco.inputs
	@mkdir -p $(METAL)/final
	$(call run_logged,FLOW_THREADS=$(METAL_THREADS) ECO_START=$(SPARES)/eco.odb ECO_BUILD=$(METAL) \
	    ECO_METAL=$(METAL)/metal.tsv $(PNR_RUN) eco/metal_eco.tcl,$(METAL)/eco.log)
	@grep -h "^ECO:" $(METAL)/eco.log
	$(call run_logged,FLOW_THREADS=$(METAL_THREADS) EXTRACT_DEF=$(METAL)/patch.def EXTRACT_PREFIX=$(METAL)/patch \
	    $(OPENROAD) flow/extract.tcl,$(METAL)/patch_extract.log)
	$(call run_logged,FLOW_THREADS=$(METAL_THREADS) ECO_BUILD=$(METAL) ECO_METAL=$(METAL)/metal.tsv \
	    $(PNR_RUN) eco/metal_repair.tcl,$(METAL)/repair.log)
	@grep -h "^ECO:" $(METAL)/repair.log
	$(call run_logged,FLOW_THREADS=$(METAL_THREADS) EXTRACT_DEF=$(METAL)/final/vdec.def EXTRACT_PREFIX=$(METAL)/final/vdec \
	    $(OPENROAD) flow/extract.tcl,$(METAL)/extract.log)
	$(call run_logged,FLOW_THREADS=$(METAL_THREADS) REPORT_DB=$(METAL)/eco.odb REPORT_SPEF=$(METAL)/final/vdec REPORT_SDC= \
	    REPORT_DIR=$(METAL) $(PNR_RUN) flow/final_report.tcl,$(METAL)/report.log)
	@grep -h "^worst slack\|^tns" $(METAL)/report.log

$(METAL)/final/vdec.gds: $(METAL)/final/vdec.def
	$(call run_logged,klayout -zz -r flow/stream_gds.py -rd technology_file=$(BUILD)/final/sg13g2.lyt \
	    -rd def_file=$(METAL)/final/vdec.def -rd cells_file=$(BUILD)/final/cells.txt -rd out_file=$@,$(METAL)/stream.log)

eco-metal: $(METAL)/final/vdec.gds

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The trial's layout netlist against the patched RTL. Unused spares need no
# entry: their outputs drive nothing, so the proof drops them.
metal-equiv: $(METAL)/final/vdec.def
	$(call run_logged,EQUIV_PAIRS=$(METAL)/pairs.tsv taskset -c $(METAL_CPUS) $(EQUIV_RUN) $(METAL)/equiv \
	    $(METAL)/final/vdec.v $(METAL)/synth/hints $(METAL_RTL),$(METAL)/equiv.log)
	@tail -n 1 $(METAL)/equiv.log

# The same proof must fail once one spare XNOR of the patch is an XOR, and
# name that spare. The checker ends undecided (exit 2) rather than unequal,
# because its runs make registers differ but show it at no port.
metal-equiv-fault: $(METAL)/final/vdec.def
	python3 tests/eco_metal/flip_spare_gate.py $(METAL)/metal.tsv $(METAL)/final/vdec.v $(METAL)/fault.v \
	    > $(METAL)/fault_gate.txt
	! EQUIV_PAIRS=$(METAL)/pairs.tsv taskset -c $(METAL_CPUS) $(EQUIV_RUN) $(METAL)/equiv_fault $(METAL)/fault.v \
	    $(METAL)/synth/hints $(METAL_RTL) > $(METAL)/equiv_fault.log 2>&1
	grep -o "Verdict: \(NOT-EQUIVALENT\|INCONCLUSIVE\) (exit [0-9])" $(METAL)/equiv_fault.log
	grep -o "suspect: $$(cut -d ' ' -f 2 $(METAL)/fault_gate.txt) ([^)]*)" $(METAL)/equiv_fault/equiv.log

# With the spare-flop form, the proof under the same pairs must find the
# difference once that flop's D is on the wrong net, and name the flop
metal-flop-equiv-fault: $(METAL)/final/vdec.def
	python3 tests/eco_metal/miswire_spare_flop.py $(METAL)/pairs.tsv $(METAL)/final/vdec.v $(METAL)/flop_fault.v \
	    > $(METAL)/flop_fault.txt
	! EQUIV_PAIRS=$(METAL)/pairs.tsv taskset -c $(METAL_CPUS) $(EQUIV_RUN) $(METAL)/equiv_flop_fault \
	    $(METAL)/flop_fault.v $(METAL)/synth/hints $(METAL_RTL) > $(METAL)/equiv_flop_fault.log 2>&1
	grep -o "Verdict: NOT-EQUIVALENT (exit 1)" $(METAL)/equiv_flop_fault.log
	grep -o "suspect: [^ ]*$$(cut -d ' ' -f 2 $(METAL)/flop_fault.txt) ([^)]*) net at its data" \
	    $(METAL)/equiv_flop_fault/equiv.log

# Sign-off's frozen check with the base layers: cells and fill of the A step
# unchanged
METAL_SIGNOFF = signoff/vdec_metal$(if $(filter spare,$(METAL_FLOPS)),_flop).toml

metal-frozen: $(METAL)/final/vdec.gds $(METAL)/frozen_flops.toml
	$(call run_logged,signoff run $(METAL_SIGNOFF) -D metal=$(METAL) --only frozen --out $(METAL)/signoff \
	    -j $(METAL_THREADS),$(METAL)/frozen.log)
	@tail -n 1 $(METAL)/frozen.log

# The runs that kill the trial's two mutants must fail on the patched RTL and
# on the trial netlist, with the same errors, and pass on the 1.2 RTL and the
# A-step netlist
METAL_MUTANTS       := hash_old_lanes loader_request_kept
METAL_RUNS           = $(sort $(shell awk -F'\t' '$(foreach m,$(METAL_MUTANTS),$$1 == "$(m)" ||) 0 { print $$2 }' \
                           $(MUTANTS_LIST)))
METAL_BENCH_NETLIST ?= $(METAL)/final/vdec.v
METAL_BENCH_DIR     ?= $(METAL)/bench

metal-bench: $(METAL)/final/vdec.def
	@test -n "$(METAL_RUNS)" || { echo "FAIL metal bench: no run of $(METAL_MUTANTS) in $(MUTANTS_LIST)"; exit 1; }
	@rm -rf $(METAL_BENCH_DIR); status=0; \
	for copy in patched trial release a_step; do \
	    dir=$(METAL_BENCH_DIR)/$$copy; mkdir -p $$dir; \
	    case $$copy in \
	        patched) files="$(METAL_RTL)";; trial) files="$(METAL_BENCH_NETLIST)";; \
	        release) files="$(FUNC_RTL)";; a_step) files="$(SPARES)/final/vdec.v";; \
	    esac; \
	    for f in $$files; do echo $$f; done > $$dir/files.txt; \
	    echo "$$copy: $(METAL_RUNS)"; \
	    $(call mutant_runs,$$dir,$(METAL_RUNS)); \
	    failed=$$(for run in $$failed; do echo $$run; done | sort | xargs); \
	    case $$copy in patched|trial) want="$(METAL_RUNS)";; *) want="";; esac; \
	    if [ "$$failed" != "$$want" ]; then \
	        echo "FAIL metal bench: on the $$copy copy the failing runs are [$$failed], expected [$$want]"; status=1; \
	    fi; \
	done; \
	for run in $(METAL_RUNS); do \
	    log=$$(echo $$run | tr '=,' '_-').log; \
	    grep '^ERROR' $(METAL_BENCH_DIR)/patched/$$log > $(METAL_BENCH_DIR)/patched/$$log.errors; \
	    grep '^ERROR' $(METAL_BENCH_DIR)/trial/$$log > $(METAL_BENCH_DIR)/trial/$$log.errors; \
	    if [ ! -s $(METAL_BENCH_DIR)/patched/$$log.errors ] || \
	       ! cmp -s $(METAL_BENCH_DIR)/patched/$$log.errors $(METAL_BENCH_DIR)/trial/$$log.errors; then \
	        echo "FAIL metal bench: $$run reports other errors on the trial netlist than on the patched RTL"; \
	        diff $(METAL_BENCH_DIR)/patched/$$log.errors $(METAL_BENCH_DIR)/trial/$$log.errors | head -n 6; status=1; \
	    else \
	        echo "  $$run: the same $$(wc -l < $(METAL_BENCH_DIR)/trial/$$log.errors) errors on the patched RTL and the trial netlist"; \
	    fi; \
	done; \
	test $$status -eq 0 && echo "METAL BENCH PASS: $(METAL_RUNS) fail alike on the patched RTL and the trial netlist, and pass on the 1.2 RTL and the A step"

# The same check must fail with the A-step netlist in place of the trial's
metal-bench-fault: $(METAL)/final/vdec.def
	@! $(MAKE) --no-print-directory metal-bench METAL_BENCH_NETLIST=$(SPARES)/final/vdec.v \
	    METAL_BENCH_DIR=$(METAL)/bench_fault > $(METAL)/bench_fault.log 2>&1
	grep "^FAIL metal bench: on the trial copy" $(METAL)/bench_fault.log

# Worst setup and hold paths through the spares that the patch uses, both
# corners, on the extracted wires
metal-paths: $(METAL)/final/vdec.def
	$(call run_logged,FLOW_THREADS=$(METAL_THREADS) REPORT_DEF=$(METAL)/final/vdec.def REPORT_SPEF=$(METAL)/final/vdec \
	    REPORT_METAL=$(METAL)/metal.tsv REPORT_REPAIR=$(METAL)/repair.tsv $(OPENROAD) eco/metal_paths.tcl,$(METAL)/paths.log)
	@grep -h "^metal_paths:" $(METAL)/paths.log

# The same report must fail once the clock's setup uncertainty takes a whole
# period
metal-paths-fault: $(METAL)/final/vdec.def
	! FLOW_THREADS=$(METAL_THREADS) REPORT_DEF=$(METAL)/final/vdec.def REPORT_SPEF=$(METAL)/final/vdec \
	    REPORT_METAL=$(METAL)/metal.tsv REPORT_REPAIR=$(METAL)/repair.tsv REPORT_SETUP_UNCERTAINTY=8.333 \
	    $(OPENROAD) eco/metal_paths.tcl > $(METAL)/paths_fault.log 2>&1
	grep -m 1 "^FAIL metal_paths: .* setup" $(METAL)/paths_fault.log

# The trial's paths through the patch all meet timing, so the repair is
# tried on a copy with 4.5 ns of setup and 0.45 ns of hold uncertainty,
# which left five setup and one hold endpoint of the patch short by up to
# 0.14 ns on the A step of release 1.3. The repaired copy must then show no
# miss at those uncertainties.
METAL_TRIAL := $(METAL)/repair_trial

metal-repair-trial: $(METAL)/final/vdec.def
	@rm -rf $(METAL_TRIAL); mkdir -p $(METAL_TRIAL)/final
	cp $(METAL)/patch.odb $(METAL)/patch_*.spef $(METAL)/open_clocks.txt $(METAL_TRIAL)/
	$(call run_logged,FLOW_THREADS=$(METAL_THREADS) ECO_BUILD=$(METAL_TRIAL) ECO_METAL=$(METAL)/metal.tsv \
	    ECO_SETUP_UNCERTAINTY=4.5 ECO_HOLD_UNCERTAINTY=0.45 $(PNR_RUN) eco/metal_repair.tcl,$(METAL_TRIAL)/repair.log)
	@grep -h "^ECO:" $(METAL_TRIAL)/repair.log
	@grep -q "^use" $(METAL_TRIAL)/repair.tsv || { echo "FAIL metal repair trial: the repair used no spare"; exit 1; }
	$(call run_logged,FLOW_THREADS=$(METAL_THREADS) EXTRACT_DEF=$(METAL_TRIAL)/final/vdec.def \
	    EXTRACT_PREFIX=$(METAL_TRIAL)/final/vdec $(OPENROAD) flow/extract.tcl,$(METAL_TRIAL)/extract.log)
	$(call run_logged,FLOW_THREADS=$(METAL_THREADS) REPORT_DEF=$(METAL_TRIAL)/final/vdec.def REPORT_SPEF=$(METAL_TRIAL)/final/vdec \
	    REPORT_METAL=$(METAL)/metal.tsv REPORT_REPAIR=$(METAL_TRIAL)/repair.tsv REPORT_SETUP_UNCERTAINTY=4.5 \
	    REPORT_HOLD_UNCERTAINTY=0.45 $(OPENROAD) eco/metal_paths.tcl,$(METAL_TRIAL)/paths.log)
	@grep -h "^metal_paths:" $(METAL_TRIAL)/paths.log

# The spare-flop form in a folder of its own, with its checks, so that the
# default trial's outputs stay as they are
METAL_FLOP_CHECKS := eco-metal metal-equiv metal-equiv-fault metal-flop-equiv-fault metal-frozen metal-bench \
                     metal-bench-fault metal-paths metal-paths-fault

metal-flop:
	@status=0; \
	for check in $(METAL_FLOP_CHECKS); do \
	    $(MAKE) --no-print-directory $$check METAL=build/metal_flop METAL_FLOPS=spare || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status
