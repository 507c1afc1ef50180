# ==============================================================================
# Makefile    Build targets of the decoder block
# ==============================================================================

# Release 1.2 builds, tests and signs off the RTL with the set hash patch,
# which make func-rtl copies to build/func; the 1.1 flow keeps design.json
BENCH_DESIGN ?= build/func/design.json
RESET_DESIGN ?= build/func/design.json

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include tests/reset/reset.mk
include tests/mutants/mutants.mk
include flow/handoff.mk

SHELL      := /bin/bash
THREADS    := 8
OPENROAD   := openroad -exit
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A speed grade (GRADE=130) runs the same stages into a folder of its own,
# on the RTL of the release (the set hash patch), at the periods of its own
# constraints and with the settings of flow/grade_$(GRADE).tcl on top of the
# flow's. Without GRADE the stages build the 120 MHz A step of release 1.1.
GRADE ?=
ifeq ($(GRADE),)
BUILD       := build/flow
SYNTH_SDC   := constraints/vdec_synth.sdc
SYNTH_SRC    = $(RTL_FILES)
SYNTH_DEPS  := $(RTL_FILES)
GRADE_FILES :=
GRADE_FLOORPLAN :=
GRADE_DESIGN :=
else ifeq ($(GRADE),square)
# The square derivative: the release RTL at the A step's constraints, on an
# outline, macro arrangement and pin plan of its own
BUILD       := build/gsquare
SYNTH_SDC   := constraints/vdec_synth.sdc
SYNTH_SRC    = $(FUNC_RTL)
SYNTH_DEPS  := build/func/design.json build/func/rtl.inputs
GRADE_FILES := flow/grade_square.tcl
GRADE_MACROS := flow/macros_square.tcl
GRADE_FLOORPLAN :=
GRADE_DESIGN :=
else
BUILD       := build/g$(GRADE)
SYNTH_SDC   := constraints/vdec_$(GRADE)_synth.sdc
SYNTH_SRC    = $(FUNC_RTL)
SYNTH_DEPS  := build/func/design.json build/func/rtl.inputs
GRADE_FILES := flow/grade_$(GRADE).tcl constraints/vdec_$(GRADE)_flow.sdc \
               constraints/vdec_$(GRADE)_func.sdc constraints/vdec_$(GRADE)_synth.sdc
# The A step's floorplan, whose die, macros and pins a grade keeps
GRADE_FLOORPLAN := build/flow/1_floorplan.def
GRADE_DESIGN := $(BUILD)/design.json
endif

export FLOW_GRADE   := $(GRADE)
export FLOW_BUILD   := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_NETLIST := $(BUILD)/synth/vdec.synth.v

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/checks.tcl $(GRADE_FILES) \
               constraints/vdec_flow.sdc constraints/vdec_func.sdc constraints/vdec_interfaces.sdc constraints/vdec_reset_assert.sdc

.PHONY: all ci grade-130 grade-130-checks grade-130-place square square-checks square-place grade grade-checks clock-shares-fault grade-classes outline-fault func-rtl eco-func func-path-compare eco-spares spares-equiv spares-check spares-check-fault spares-frozen spares-frozen-fault b-trial func-check func-check-fault func-frozen func-frozen-fault func-equiv func-equiv-fault func-points func-points-fault func-cut-equiv func-paths hold-check-fault reset-check reset-check-fault route-repair eco eco-check eco-check-fault eco-equiv eco-equiv-fault handoff scan-shift scan-shift-fault xcheck xcheck-fault synth trial-lanes floorplan place detailed-place place-check place-check-fault equiv cell-classes power-split accounting-fault FORCE

all: place-check

# A stamp holds the hashes of its inputs and is rewritten only when they
# change, so that a stage reruns on new content and not on new dates. The
# hashes go to a file named by the shell's process number first, because CI
# runs makes side by side that check the same stamps.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# A tool run that fails shows the end of its log
define run_logged
	@echo "$(2)"
	@$(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/synth.inputs: $(SYNTH_DEPS) tools/synth.tcl $(SYNTH_SDC) constraints/vdec_synth.sdc constraints/vdec_interfaces.sdc FORCE
	$(stamp)

$(BUILD)/synth/vdec.synth.v: $(BUILD)/synth.inputs
	@mkdir -p $(BUILD)/synth
	$(call run_logged,$(SYNTH_RUN) $(BUILD)/synth $(SYNTH_SDC) $(THREADS) $(SYNTH_SRC),$(BUILD)/synth/synth.log)
	@grep -h "cells" $(BUILD)/synth/results.txt || true

synth: $(BUILD)/synth/vdec.synth.v

# Trial synthesis of each accepted lane count, which sets LANES
trial-lanes:
	@for lanes in 1 2 3; do \
	    mkdir -p $(BUILD)/trial/lanes$$lanes; \
	    SYNTH_LANES=$$lanes $(SYNTH_RUN) $(BUILD)/trial/lanes$$lanes constraints/vdec_synth.sdc $(THREADS) $(RTL_FILES) \
	        > $(BUILD)/trial/lanes$$lanes/synth.log 2>&1 || exit 1; \
	    echo "LANES $$lanes: $$(grep -h '^cells\|^registers\|^area' $(BUILD)/trial/lanes$$lanes/results.txt | tr '\n' ' ')"; \
	done

# ------------------------------------------------------------------------------
# Release 1.2 RTL: the set hash patch on a copy of the frozen RTL
# ------------------------------------------------------------------------------

FUNC       := build/func

# Spare cells go into the set hash ECO's layout for the A step, and into the
# grade's own final layout for a speed grade
ifeq ($(GRADE),)
SPARES       := build/spares
SPARE_SRC    := $(FUNC)
SPARE_SRC_DB := $(FUNC)/eco.odb
else
SPARES       := $(BUILD)/spares
SPARE_SRC    := $(BUILD)
SPARE_SRC_DB := $(BUILD)/9_final.odb
endif
FUNC_PATCH := eco/set_hash.patch

$(FUNC)/rtl.inputs: $(RTL_FILES) design.json $(FUNC_PATCH) FORCE
	$(stamp)

$(FUNC)/design.json: $(FUNC)/rtl.inputs
	rm -rf $(FUNC)/rtl
	mkdir -p $(FUNC)/rtl
	cp $(RTL_FILES) $(FUNC)/rtl/
	patch -p1 -s -d $(FUNC) < $(FUNC_PATCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = [f.replace("rtl/", "$(FUNC)/rtl/", 1) for f in d["files"]]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

func-rtl: $(FUNC)/design.json

# ------------------------------------------------------------------------------
# Floorplan, macros, pins and power grid
# ------------------------------------------------------------------------------

$(BUILD)/floorplan.inputs: $(BUILD)/synth/vdec.synth.v flow/floorplan.tcl flow/floorplan_ref.tcl flow/macros.tcl flow/macro_place.tcl \
                           flow/pins.tcl flow/pdn.tcl $(FLOW_COMMON) $(GRADE_FLOORPLAN) $(GRADE_MACROS) FORCE
	$(stamp)

$(BUILD)/1_floorplan.def: $(BUILD)/floorplan.inputs
	$(call run_logged,$(PNR_RUN) flow/floorplan.tcl,$(BUILD)/1_floorplan.log)

floorplan: $(BUILD)/1_floorplan.def

# ------------------------------------------------------------------------------
# Scan swap, global placement and scan stitching
# ------------------------------------------------------------------------------

$(BUILD)/scan_swap.inputs: $(BUILD)/1_floorplan.def flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD)/2_scan_swap.def: $(BUILD)/scan_swap.inputs
	$(call run_logged,$(PNR_RUN) flow/scan_swap.tcl,$(BUILD)/2_scan_swap.log)

$(BUILD)/global_place.inputs: $(BUILD)/2_scan_swap.def flow/global_place.tcl flow/capture.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD)/3_global_place.def: $(BUILD)/global_place.inputs
	$(call run_logged,$(PNR_RUN) flow/global_place.tcl,$(BUILD)/3_global_place.log)

$(BUILD)/scan_stitch.inputs: $(BUILD)/3_global_place.def flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD)/4_scan_stitch.def: $(BUILD)/scan_stitch.inputs
	$(call run_logged,$(PNR_RUN) flow/scan_stitch.tcl,$(BUILD)/4_scan_stitch.log)

place: $(BUILD)/4_scan_stitch.def

# ------------------------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------------------------

$(BUILD)/place.inputs: $(BUILD)/4_scan_stitch.def flow/place.tcl flow/tie_trees.tcl flow/image.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD)/5_place.def: $(BUILD)/place.inputs
	$(call run_logged,$(PNR_RUN) flow/place.tcl,$(BUILD)/5_place.log)
	@grep -h "^worst slack\|^tns" $(BUILD)/5_place.log
	$(call run_logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$@ IMAGE_FILE=$(BUILD)/5_place.png $(OPENROAD) flow/image.tcl,$(BUILD)/5_place_image.log)

detailed-place: $(BUILD)/5_place.def

# ------------------------------------------------------------------------------
# Clock trees and repair at both corners
# ------------------------------------------------------------------------------

FLOW_ROUTE := $(FLOW_COMMON) flow/load_corners.tcl flow/clock_pads.tcl

$(BUILD)/cts.inputs: $(BUILD)/5_place.def flow/cts.tcl flow/clock_schedule.tcl flow/tie_trees.tcl $(FLOW_ROUTE) FORCE
	$(stamp)

$(BUILD)/6_cts.def: $(BUILD)/cts.inputs
	$(call run_logged,$(PNR_RUN) flow/cts.tcl,$(BUILD)/6_cts.log)
	@grep -h "^Clock: mean\|^Clock: trunk\|^Hold buffers\|^worst slack\|^tns" $(BUILD)/6_cts.log

cts: $(BUILD)/6_cts.def

# Insertion delay, skew and hold buffer area of the tree
clock-check: $(BUILD)/6_cts.def
	CHECK_DEF=$(BUILD)/6_cts.def $(OPENROAD) scripts/check_clock.tcl

# The check must fail on the placement, whose clock nets have no tree yet
clock-check-fault: $(BUILD)/5_place.def
	! CHECK_DEF=$(BUILD)/5_place.def $(OPENROAD) scripts/check_clock.tcl > $(BUILD)/fault_clock.log 2>&1
	grep "^FAIL clock clk: skew" $(BUILD)/fault_clock.log

# The hold buffer count must fail on a copy of the final layout with delay
# cells added under the repair's own name, as an ECO leaves them
hold-check-fault: $(SPARES)/final/vdec.def
	python3 tests/clock/add_hold_buffers.py $(PLATFORM_LEF) $(SPARES)/final/vdec.def $(BUILD)/fault_hold.def
	! CHECK_DEF=$(BUILD)/fault_hold.def $(OPENROAD) scripts/check_clock.tcl > $(BUILD)/fault_hold.log 2>&1
	grep -A1 "^FAIL hold buffers" $(BUILD)/fault_hold.log

# ------------------------------------------------------------------------------
# Global route with antenna and timing repair
# ------------------------------------------------------------------------------

$(BUILD)/global_route.inputs: $(BUILD)/6_cts.def flow/global_route.tcl flow/tie_trees.tcl $(FLOW_ROUTE) FORCE
	$(stamp)

$(BUILD)/7_global_route.def: $(BUILD)/global_route.inputs
	$(call run_logged,$(PNR_RUN) flow/global_route.tcl,$(BUILD)/7_global_route.log)
	@grep -h "^Hold buffers\|^worst slack\|^tns" $(BUILD)/7_global_route.log

global-route: $(BUILD)/7_global_route.def

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

$(BUILD)/route.inputs: $(BUILD)/7_global_route.def flow/route.tcl flow/reroute.tcl $(FLOW_ROUTE) FORCE
	$(stamp)

$(BUILD)/8_route.def: $(BUILD)/route.inputs
	$(call run_logged,$(PNR_RUN) flow/route.tcl,$(BUILD)/8_route.log)
	@grep -h "^Router violations" $(BUILD)/8_route.log

route: $(BUILD)/8_route.def

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------

# Parasitics at the sign-off corners from the open extractor, which the
# repair on the routed wires and the final report read
SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

$(BUILD)/route_extract.inputs: $(BUILD)/8_route.def flow/extract.tcl flow/settings.tcl FORCE
	$(stamp)

$(BUILD)/8_route_slow_1p08V_125C.spef: $(BUILD)/route_extract.inputs
	$(call run_logged,EXTRACT_DEF=$(BUILD)/8_route.def EXTRACT_PREFIX=$(BUILD)/8_route $(OPENROAD) flow/extract.tcl,$(BUILD)/8_route_extract.log)

$(BUILD)/route_repair.inputs: $(BUILD)/8_route.def $(BUILD)/8_route_slow_1p08V_125C.spef flow/route_repair.tcl flow/reroute.tcl $(FLOW_ROUTE) FORCE
	$(stamp)

$(BUILD)/8_1_route_repair.def: $(BUILD)/route_repair.inputs
	$(call run_logged,$(PNR_RUN) flow/route_repair.tcl,$(BUILD)/8_1_route_repair.log)
	@grep -h "^Route repair\|^Hold buffers\|^Router violations" $(BUILD)/8_1_route_repair.log

route-repair: $(BUILD)/8_1_route_repair.def

# ------------------------------------------------------------------------------
# Fill, final views and GDS
# ------------------------------------------------------------------------------

$(BUILD)/finish.inputs: $(BUILD)/8_1_route_repair.def flow/finish.tcl flow/stream_gds.py $(FLOW_ROUTE) FORCE
	$(stamp)

$(BUILD)/final/vdec.def: $(BUILD)/finish.inputs
	$(call run_logged,$(PNR_RUN) flow/finish.tcl,$(BUILD)/9_final.log)

$(BUILD)/final_extract.inputs: $(BUILD)/final/vdec.def flow/extract.tcl flow/final_report.tcl flow/reroute.tcl $(FLOW_ROUTE) FORCE
	$(stamp)

$(BUILD)/final/vdec_slow_1p08V_125C.spef: $(BUILD)/final_extract.inputs
	$(call run_logged,EXTRACT_DEF=$(BUILD)/final/vdec.def EXTRACT_PREFIX=$(BUILD)/final/vdec $(OPENROAD) flow/extract.tcl,$(BUILD)/9_final_extract.log)
	$(call run_logged,REPORT_DB=$(BUILD)/9_final.odb REPORT_SPEF=$(BUILD)/final/vdec REPORT_SDC= REPORT_DIR=$(BUILD) \
	    $(PNR_RUN) flow/final_report.tcl,$(BUILD)/9_final_report.log)
	@grep -h "^worst slack\|^tns" $(BUILD)/9_final_report.log

$(BUILD)/final/vdec.gds: $(BUILD)/final/vdec.def $(BUILD)/final/vdec_slow_1p08V_125C.spef
	$(call run_logged,klayout -zz -r flow/stream_gds.py -rd technology_file=$(BUILD)/final/sg13g2.lyt \
	    -rd def_file=$(BUILD)/final/vdec.def -rd cells_file=$(BUILD)/final/cells.txt -rd out_file=$@,$(BUILD)/final/stream.log)
	$(call run_logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/final/vdec.def IMAGE_FILE=$(BUILD)/9_final.png \
	    $(OPENROAD) flow/image.tcl,$(BUILD)/9_final_image.log)

final: $(BUILD)/final/vdec.gds

# Every net's slew at the slow corner on the routed design
slew-check: $(BUILD)/final/vdec.def
	CHECK_DEF=$(BUILD)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_slew.tcl

# The check must fail on the first global placement, before slew repair
slew-check-fault: $(BUILD)/3_global_place.def
	! CHECK_DEF=$(BUILD)/3_global_place.def $(OPENROAD) scripts/check_slew.tcl > $(BUILD)/fault_slew.log 2>&1
	grep "^FAIL slew" $(BUILD)/fault_slew.log

# Reset assertion through the clear arcs, both corners, on the routed design
reset-check: $(BUILD)/final/vdec.def
	CHECK_DEF=$(BUILD)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_reset_timing.tcl

# The check must fail on the detailed placement, which has no clock tree yet
reset-check-fault: $(BUILD)/5_place.def
	! CHECK_DEF=$(BUILD)/5_place.def $(OPENROAD) scripts/check_reset_timing.tcl > $(BUILD)/fault_reset.log 2>&1
	grep "^FAIL reset timing" $(BUILD)/fault_reset.log

# ------------------------------------------------------------------------------
# Cell and power accounting
# ------------------------------------------------------------------------------

# Placed standard cells of the final layout by class
cell-classes: $(BUILD)/final/vdec.def
	python3 scripts/cell_classes.py $(BUILD)/final/vdec.def

# Sign-off's workload power of each instance, summed by the same classes
power-split: $(BUILD)/final/vdec.def
	python3 scripts/power_split.py build/signoff/vdec/power/instances.tsv $(BUILD)/final/vdec.def

# Exact counts and power of a small layout, and failures on a truncated DEF
# and a garbled power table
accounting-fault:
	python3 tests/accounting/cell_classes_test.py
	python3 tests/accounting/power_split_test.py

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole chain: the 1.1 flow from synthesis, the set hash ECO on its
# routed database, the spare cells, the project's own checks, the sign-off
# command, then the B step on the spares, its trials at 0.08 and 0.12 ns,
# the trial of a metal-only functional change, the 130 MHz grade and the
# square derivative, each with its own checks and sign-off. Every step runs, and any
# failure fails the target at the end.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff: place-check final eco-func eco-spares
	python3 scripts/power_sources.py $(SPARES)/final/vdec.def $(SPARES)/vdec.power.toml
	cmp $(SPARES)/vdec.power.toml signoff/vdec.power.toml || \
	    { echo "signoff/vdec.power.toml differs from the layout's straps"; exit 1; }
	@status=0; \
	$(MAKE) scan-shift xcheck SCAN_NETLIST=$(SPARES)/final/vdec.v || status=1; \
	CHECK_DEF=$(SPARES)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_clock.tcl || status=1; \
	CHECK_DEF=$(SPARES)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_slew.tcl || status=1; \
	CHECK_DEF=$(SPARES)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_reset_timing.tcl || status=1; \
	$(MAKE) hold-check-fault || status=1; \
	for check in func-check func-check-fault func-frozen func-frozen-fault func-equiv func-equiv-fault \
	             func-cut-equiv func-points func-points-fault func-paths func-path-compare \
	             spares-check spares-check-fault spares-frozen spares-frozen-fault spares-equiv; do \
	    $(MAKE) $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	signoff run signoff/vdec.toml $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/cell_classes.py $(SPARES)/final/vdec.def --csv build/signoff/cells_a.csv || status=1; \
	python3 scripts/power_split.py build/signoff/vdec/power/instances.tsv $(SPARES)/final/vdec.def \
	    --csv build/signoff/power_a.csv || status=1; \
	$(MAKE) eco eco-check eco-equiv || status=1; \
	CHECK_DEF=$(ECO)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_clock.tcl || status=1; \
	CHECK_DEF=$(ECO)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_slew.tcl || status=1; \
	signoff run signoff/vdec_b.toml $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/cell_classes.py $(ECO)/final/vdec.def --csv build/signoff/cells_b.csv || status=1; \
	$(MAKE) b-trial || status=1; \
	for check in eco-metal metal-names-fault metal-equiv metal-equiv-fault metal-frozen metal-bench metal-bench-fault \
	             metal-paths metal-paths-fault metal-repair-trial metal-flop; do \
	    $(MAKE) $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	$(MAKE) grade-130-checks || status=1; \
	signoff run signoff/vdec_130.toml $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/cell_classes.py build/g130/spares/final/vdec.def --csv build/signoff/cells_130.csv || status=1; \
	python3 scripts/power_split.py build/signoff/vdec_130/power/instances.tsv build/g130/spares/final/vdec.def \
	    --csv build/signoff/power_130.csv || status=1; \
	$(MAKE) square-checks || status=1; \
	signoff run signoff/vdec_square.toml $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/cell_classes.py build/gsquare/spares/final/vdec.def --csv build/signoff/cells_square.csv || status=1; \
	python3 scripts/power_split.py build/signoff/vdec_square/power/instances.tsv build/gsquare/spares/final/vdec.def \
	    --csv build/signoff/power_square.csv || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Release 1.2: functional ECO of the set hash on the 1.1 database
# ------------------------------------------------------------------------------

FUNC_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FUNC)/design.json"))["files"]))' 2>/dev/null)
SRAM_LEF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SLOW_LIB    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FUNC_MACROS := 1P_256x64 1P_512x64 1P_256x32 1P_512x32 2P_512x32

# The changed RTL with the released synthesis script and constraints
$(FUNC)/synth.inputs: $(FUNC)/design.json $(FUNC)/rtl.inputs tools/synth.tcl constraints/vdec_synth.sdc constraints/vdec_interfaces.sdc FORCE
	$(stamp)

$(FUNC)/synth/vdec.synth.v: $(FUNC)/synth.inputs
	@mkdir -p $(FUNC)/synth
	$(call run_logged,$(SYNTH_RUN) $(FUNC)/synth constraints/vdec_synth.sdc $(THREADS) $(FUNC_RTL),$(FUNC)/synth/synth.log)
	@grep -h "cells" $(FUNC)/synth/results.txt || true

# Cells that differ from the released layout netlist. The set hash ECO keeps
# the eco_func names of release 1.2, so that its layout stays as built.
$(FUNC)/patch.inputs: $(FUNC)/synth/vdec.synth.v $(BUILD)/final/vdec.def eco/func_diff.py FORCE
	$(stamp)

$(FUNC)/patch.tsv: $(FUNC)/patch.inputs
	python3 eco/func_diff.py --lib $(SLOW_LIB) $(foreach m,$(FUNC_MACROS),--lef $(SRAM_LEF)/RM_IHPSG13_$(m)_c2_bm_bist.lef) \
	    --layout $(BUILD)/final/vdec.v --new $(FUNC)/synth/vdec.synth.v --prefix eco_func \
	    --patch $@ --report $(FUNC)/patch.txt

FUNC_SCRIPTS := eco/func_eco.tcl eco/func_repair.tcl eco/patch_nets.tcl eco/finish.tcl eco/routes.tcl flow/reroute.tcl \
                flow/extract.tcl flow/final_report.tcl flow/load_corners.tcl $(FLOW_COMMON)

$(FUNC)/eco.inputs: $(FUNC)/patch.tsv $(BUILD)/final/vdec.def $(BUILD)/final/vdec_slow_1p08V_125C.spef $(FUNC_SCRIPTS) FORCE
	$(stamp)

$(FUNC)/final/vdec.def: $(FUNC)/eco.inputs
	@mkdir -p $(FUNC)/final
	$(call run_logged,ECO_START=$(BUILD)/9_final.odb ECO_BUILD=$(FUNC) ECO_PATCH=$(FUNC)/patch.tsv \
	    $(PNR_RUN) eco/func_eco.tcl,$(FUNC)/eco.log)
	@grep -h "^ECO:" $(FUNC)/eco.log
	$(call run_logged,EXTRACT_DEF=$(FUNC)/patch.def EXTRACT_PREFIX=$(FUNC)/patch $(OPENROAD) flow/extract.tcl,$(FUNC)/patch_extract.log)
	$(call run_logged,ECO_BUILD=$(FUNC) $(PNR_RUN) eco/func_repair.tcl,$(FUNC)/repair.log)
	@grep -h "^ECO:\|^worst slack" $(FUNC)/repair.log
	$(call run_logged,EXTRACT_DEF=$(FUNC)/final/vdec.def EXTRACT_PREFIX=$(FUNC)/final/vdec $(OPENROAD) flow/extract.tcl,$(FUNC)/extract.log)
	$(call run_logged,REPORT_DB=$(FUNC)/eco.odb REPORT_SPEF=$(FUNC)/final/vdec REPORT_SDC= REPORT_DIR=$(FUNC) \
	    $(PNR_RUN) flow/final_report.tcl,$(FUNC)/report.log)
	@grep -h "^worst slack\|^tns" $(FUNC)/report.log

$(FUNC)/final/vdec.gds: $(FUNC)/final/vdec.def
	$(call run_logged,klayout -zz -r flow/stream_gds.py -rd technology_file=$(BUILD)/final/sg13g2.lyt \
	    -rd def_file=$(FUNC)/final/vdec.def -rd cells_file=$(BUILD)/final/cells.txt -rd out_file=$@,$(FUNC)/stream.log)
	$(call run_logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FUNC)/final/vdec.def IMAGE_FILE=$(FUNC)/eco.png \
	    $(OPENROAD) flow/image.tcl,$(FUNC)/image.log)

eco-func: $(FUNC)/final/vdec.gds $(FUNC)/eco_cells.png

# Picture of the layout with the ECO's new and resized cells marked
$(FUNC)/eco_cells.png: $(FUNC)/final/vdec.def eco/image_eco.py eco/layout_picture.py
	$(call run_logged,klayout -zz -r eco/image_eco.py -rd start_def=$(BUILD)/final/vdec.def \
	    -rd final_def=$(FUNC)/final/vdec.def -rd out=$@,$(FUNC)/image_eco.log)

# Worst setup and hold paths through the patched hash at both corners
func-paths: $(FUNC)/final/vdec.def
	$(call run_logged,REPORT_DEF=$(FUNC)/final/vdec.def REPORT_SPEF=$(FUNC)/final/vdec REPORT_PATCH=$(FUNC)/patch.tsv \
	    $(OPENROAD) eco/hash_paths.tcl,$(FUNC)/hash_paths.log)
	@grep -h "^hash_paths:" $(FUNC)/hash_paths.log

# The lane access-cost path of the 1.1 and ECO layouts side by side, with
# sign-off's constraints: clock arrivals, parasitics and coupling by net
LANE_ENDPOINT := g_lane[1].u_lane.access_cost[10]$$_DFF_P_/D
define path_compare
	$(call run_logged,COMPARE_DB=$(1)/final/vdec.def COMPARE_SPEF=$(1)/final/vdec COMPARE_OUT=$(FUNC)/lane_$(2).tsv \
	    COMPARE_SDC=constraints/vdec_func.sdc COMPARE_RESET_ARCS=0 COMPARE_RELEASED=$(FUNC)/released.txt \
	    COMPARE_TO='$(LANE_ENDPOINT)' $(OPENROAD) scripts/path_compare.tcl,$(FUNC)/lane_$(2).log)
endef

func-path-compare: $(FUNC)/final/vdec.def
	$(call path_compare,$(BUILD),1_1)
	$(call path_compare,$(FUNC),eco)
	python3 scripts/path_diff.py $(FUNC)/lane_1_1.tsv $(FUNC)/lane_eco.tsv \
	    --defs $(BUILD)/final/vdec.def $(FUNC)/final/vdec.def > $(FUNC)/lane_compare.txt
	@head -n 30 $(FUNC)/lane_compare.txt

# Cells added, resized, moved or removed, at most 1% of the 1.1 layout's
func-check: $(FUNC)/final/vdec.def
	python3 scripts/check_eco.py $(BUILD)/final/vdec.def $(FUNC)/final/vdec.def 1

# The budget must fail against the detailed placement of the 1.1 flow
func-check-fault: $(FUNC)/final/vdec.def
	! python3 scripts/check_eco.py $(BUILD)/5_place.def $(FUNC)/final/vdec.def 1 > $(FUNC)/fault_check.log
	grep "^FAIL eco" $(FUNC)/fault_check.log

# Clock tree and gates, memories, flops, pins, power grid and every route
# that the ECO left alone
func-frozen: $(FUNC)/final/vdec.def
	python3 scripts/check_frozen.py $(BUILD)/final/vdec.def $(FUNC)/final/vdec.def $(FUNC)/released.txt

# The same check must fail on a copy with a flop moved, a pin shifted, a
# supply strap cut and an untouched route changed
func-frozen-fault: $(FUNC)/final/vdec.def
	python3 tests/eco/break_frozen.py $(FUNC)/final/vdec.def $(FUNC)/released.txt $(FUNC)/fault_frozen.def
	! python3 scripts/check_frozen.py $(BUILD)/final/vdec.def $(FUNC)/fault_frozen.def $(FUNC)/released.txt \
	    > $(FUNC)/fault_frozen.log
	grep "^FAIL frozen: .* changed from ('sg13g2_sdfrbpq" $(FUNC)/fault_frozen.log
	grep "^FAIL frozen: 1 pins changed" $(FUNC)/fault_frozen.log
	grep "^FAIL frozen: power grid wiring changed" $(FUNC)/fault_frozen.log
	grep "^FAIL frozen: net .* kept its connections but was routed again" $(FUNC)/fault_frozen.log

# The patched netlist against the changed RTL, gates as enables
func-equiv: $(FUNC)/final/vdec.def
	$(EQUIV_RUN) $(FUNC)/equiv $(FUNC)/final/vdec.v $(FUNC)/synth/hints $(FUNC_RTL)

# The same proof must find a difference once one XNOR of the patch is an XOR
func-equiv-fault: $(FUNC)/final/vdec.def
	python3 tests/eco/flip_patch_gate.py $(FUNC)/final/vdec.v $(FUNC)/fault.v
	! $(EQUIV_RUN) $(FUNC)/equiv_fault $(FUNC)/fault.v $(FUNC)/synth/hints $(FUNC_RTL) > $(FUNC)/equiv_fault.log 2>&1
	grep "Verdict: NOT-EQUIVALENT" $(FUNC)/equiv_fault.log

# The 1.1 and 1.2 netlists, register by register: the proof must find
# differences, and only at points that the patched cells reach
func-points: $(FUNC)/final/vdec.def
	! EQUIV_LIST_ALL=1 $(EQUIV_ECO_RUN) $(FUNC)/points $(BUILD)/final/vdec.v $(FUNC)/final/vdec.v > $(FUNC)/points.log 2>&1
	python3 scripts/check_func_points.py $(FUNC)/points/report.json $(FUNC)/final/vdec.v $(FUNC)/patch.tsv

# Both netlists cut at the pins that the patch moved, with one input port a
# pin: they must then be equal, so all that differs lies ahead of the cut
func-cut-equiv: $(FUNC)/final/vdec.def
	python3 scripts/cut_points.py $(BUILD)/final/vdec.v $(FUNC)/patch.tsv $(FUNC)/cut_1_1.v
	python3 scripts/cut_points.py $(FUNC)/final/vdec.v $(FUNC)/patch.tsv $(FUNC)/cut_1_2.v
	$(EQUIV_ECO_RUN) $(FUNC)/cut_equiv $(FUNC)/cut_1_1.v $(FUNC)/cut_1_2.v

# The same check must fail when the patch names only its last cell, one of
# the cone copied for the LM unit's hash register
func-points-fault: $(FUNC)/final/vdec.def
	grep "^cell" $(FUNC)/patch.tsv | tail -n 1 > $(FUNC)/fault_patch.tsv
	! python3 scripts/check_func_points.py $(FUNC)/points/report.json $(FUNC)/final/vdec.v $(FUNC)/fault_patch.tsv \
	    > $(FUNC)/fault_points.log
	grep -m 1 "^FAIL points: .* lies outside the fan-out of the patch" $(FUNC)/fault_points.log

# ------------------------------------------------------------------------------
# Release 1.3: spare cells in the routed A-step database
# ------------------------------------------------------------------------------

STD_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Hold endpoints of least margin and pins of highest transition, which get
# hold and slew spares beside them
$(SPARES)/sites.inputs: $(SPARE_SRC)/final/vdec.def $(SPARE_SRC)/final/vdec_slow_1p08V_125C.spef eco/spare_sites.tcl \
                        constraints/vdec_b.sdc flow/load_corners.tcl flow/reroute.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(SPARES)/sites.tsv: $(SPARES)/sites.inputs
	$(call run_logged,SPARE_START=$(SPARE_SRC_DB) SPARE_SPEF=$(SPARE_SRC)/final/vdec SPARE_SITES=$@ \
	    $(PNR_RUN) eco/spare_sites.tcl,$(SPARES)/sites.log)
	@grep -h "^Spare sites" $(SPARES)/sites.log

$(SPARES)/plan.inputs: $(SPARES)/sites.tsv $(SPARE_SRC)/final/vdec.def eco/spare_plan.py FORCE
	$(stamp)

# The square's channels need about 74 logic groups, which the A step's
# budget of 2.9% cannot hold beside a hold spare, so it takes the plan's
# full 3%
SPARE_SHARE := $(if $(filter square,$(GRADE)),--share-max 0.030)

$(SPARES)/spares.tsv: $(SPARES)/plan.inputs
	python3 eco/spare_plan.py --def $(SPARE_SRC)/final/vdec.def --lef $(STD_LEF) --sites $(SPARES)/sites.tsv \
	    --out $@ --report $(SPARES)/plan.txt $(SPARE_SHARE)

SPARE_SCRIPTS := eco/spares.tcl eco/finish.tcl eco/routes.tcl flow/reroute.tcl flow/extract.tcl flow/final_report.tcl \
                 flow/load_corners.tcl $(FLOW_COMMON)

$(SPARES)/eco.inputs: $(SPARES)/spares.tsv $(SPARE_SRC)/final/vdec.def $(SPARE_SCRIPTS) FORCE
	$(stamp)

$(SPARES)/final/vdec.def: $(SPARES)/eco.inputs
	@mkdir -p $(SPARES)/final
	$(call run_logged,SPARE_START=$(SPARE_SRC_DB) SPARE_PLAN=$(SPARES)/spares.tsv SPARE_BUILD=$(SPARES) \
	    $(PNR_RUN) eco/spares.tcl,$(SPARES)/eco.log)
	@grep -h "^Spares:\|^ECO:" $(SPARES)/eco.log
	$(call run_logged,EXTRACT_DEF=$(SPARES)/final/vdec.def EXTRACT_PREFIX=$(SPARES)/final/vdec $(OPENROAD) flow/extract.tcl,$(SPARES)/extract.log)
	$(call run_logged,REPORT_DB=$(SPARES)/eco.odb REPORT_SPEF=$(SPARES)/final/vdec REPORT_SDC= REPORT_DIR=$(SPARES) \
	    $(PNR_RUN) flow/final_report.tcl,$(SPARES)/report.log)
	@grep -h "^worst slack\|^tns" $(SPARES)/report.log

$(SPARES)/final/vdec.gds: $(SPARES)/final/vdec.def
	$(call run_logged,klayout -zz -r flow/stream_gds.py -rd technology_file=$(BUILD)/final/sg13g2.lyt \
	    -rd def_file=$(SPARES)/final/vdec.def -rd cells_file=$(BUILD)/final/cells.txt -rd out_file=$@,$(SPARES)/stream.log)
	$(call run_logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SPARES)/final/vdec.def IMAGE_FILE=$(SPARES)/eco.png \
	    $(OPENROAD) flow/image.tcl,$(SPARES)/image.log)

# Picture of the A step with the spares marked by kind
$(SPARES)/spares.png: $(SPARES)/final/vdec.def eco/image_spares.py eco/layout_picture.py
	$(call run_logged,klayout -zz -r eco/image_spares.py -rd def_file=$(SPARES)/final/vdec.def \
	    -rd used_file= -rd out=$@,$(SPARES)/image_spares.log)

eco-spares: $(SPARES)/final/vdec.gds $(SPARES)/spares.png

# Every logic cell within 150 um of a whole group, spares 1.5 to 3% of the
# placed cells
spares-check: $(SPARES)/final/vdec.def
	python3 scripts/check_spares.py $(SPARES)/final/vdec.def $(STD_LEF) --csv $(SPARES)/coverage.csv

# The same check must fail once the groups of the west third are taken out
spares-check-fault: $(SPARES)/final/vdec.def
	python3 tests/eco/drop_spare_groups.py $(SPARES)/final/vdec.def $(SPARES)/fault_groups.def
	! python3 scripts/check_spares.py $(SPARES)/fault_groups.def $(STD_LEF) > $(SPARES)/fault_groups.log
	grep "^FAIL spares:" $(SPARES)/fault_groups.log

# Every other cell, route, the clock tree, pins and grid as the set hash
# ECO left them
spares-frozen: $(SPARES)/final/vdec.def
	python3 scripts/check_frozen.py --spares $(SPARE_SRC)/final/vdec.def $(SPARES)/final/vdec.def $(SPARES)/released.txt

spares-frozen-fault: $(SPARES)/final/vdec.def
	python3 tests/eco/break_frozen.py $(SPARES)/final/vdec.def $(SPARES)/released.txt $(SPARES)/fault_frozen.def
	! python3 scripts/check_frozen.py --spares $(SPARE_SRC)/final/vdec.def $(SPARES)/fault_frozen.def $(SPARES)/released.txt \
	    > $(SPARES)/fault_frozen.log
	grep "^FAIL frozen: .* changed from ('sg13g2_sdfrbpq" $(SPARES)/fault_frozen.log
	grep "^FAIL frozen: 1 pins changed" $(SPARES)/fault_frozen.log
	grep "^FAIL frozen: power grid wiring changed" $(SPARES)/fault_frozen.log
	grep "^FAIL frozen: net .* kept its connections but was routed again" $(SPARES)/fault_frozen.log

# The netlist with spares against the set hash ECO's, register by register
spares-equiv: $(SPARES)/final/vdec.def
	$(EQUIV_ECO_RUN) $(SPARES)/equiv $(SPARE_SRC)/final/vdec.v $(SPARES)/final/vdec.v

# ------------------------------------------------------------------------------
# B step on the spares, metal and via layers only
# ------------------------------------------------------------------------------

ECO := build/eco
ECO_SCRIPTS := eco/b_step.tcl eco/spare_wiring.tcl eco/routes.tcl flow/reroute.tcl flow/extract.tcl flow/final_report.tcl \
               constraints/vdec_b.sdc flow/load_corners.tcl $(FLOW_COMMON)

# One B-step build: folder, hold uncertainty (empty for the limit's)
define b_step
	@mkdir -p $(1)/final
	$(call run_logged,ECO_START=$(SPARES)/eco.odb ECO_SPEF=$(SPARES)/final/vdec ECO_BUILD=$(1) \
	    ECO_HOLD_UNCERTAINTY=$(2) $(PNR_RUN) eco/b_step.tcl,$(1)/eco.log)
	@grep -h "^ECO:\|^worst slack" $(1)/eco.log
	$(call run_logged,EXTRACT_DEF=$(1)/final/vdec.def EXTRACT_PREFIX=$(1)/final/vdec $(OPENROAD) flow/extract.tcl,$(1)/extract.log)
	@echo "$(if $(2),set_clock_uncertainty -hold $(2) [all_clocks])" > $(1)/hold.sdc
	$(call run_logged,REPORT_DB=$(1)/eco.odb REPORT_SPEF=$(1)/final/vdec REPORT_SDC="constraints/vdec_b.sdc $(1)/hold.sdc" \
	    REPORT_DIR=$(1) $(PNR_RUN) flow/final_report.tcl,$(1)/report.log)
	@grep -h "^worst slack\|^tns" $(1)/report.log
endef

$(ECO)/eco.inputs: $(SPARES)/final/vdec.def $(SPARES)/final/vdec_slow_1p08V_125C.spef $(ECO_SCRIPTS) FORCE
	$(stamp)

$(ECO)/final/vdec.def: $(ECO)/eco.inputs
	$(call b_step,$(ECO),)

$(ECO)/final/vdec.gds: $(ECO)/final/vdec.def
	$(call run_logged,klayout -zz -r flow/stream_gds.py -rd technology_file=$(BUILD)/final/sg13g2.lyt \
	    -rd def_file=$(ECO)/final/vdec.def -rd cells_file=$(BUILD)/final/cells.txt -rd out_file=$@,$(ECO)/stream.log)
	$(call run_logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO)/final/vdec.def IMAGE_FILE=$(ECO)/eco.png \
	    $(OPENROAD) flow/image.tcl,$(ECO)/image.log)
	$(call run_logged,klayout -zz -r eco/image_spares.py -rd def_file=$(ECO)/final/vdec.def \
	    -rd used_file=$(ECO)/used_spares.txt -rd out=$(ECO)/spares.png,$(ECO)/image_spares.log)

eco: $(ECO)/final/vdec.gds

# Trial of the B step at 0.08 ns of hold uncertainty, which is not shipped
TRIAL := build/trial
$(TRIAL)/eco.inputs: $(ECO)/eco.inputs FORCE
	$(stamp)

$(TRIAL)/final/vdec.def: $(TRIAL)/eco.inputs
	$(call b_step,$(TRIAL),0.08)

# The same at 0.12 ns, past the A step's own hold margin, which shows what
# the hold spares mend
REACH := build/trial_reach
$(REACH)/eco.inputs: $(ECO)/eco.inputs FORCE
	$(stamp)

$(REACH)/final/vdec.def: $(REACH)/eco.inputs
	$(call b_step,$(REACH),0.12)
	$(call run_logged,klayout -zz -r eco/image_spares.py -rd def_file=$(REACH)/final/vdec.def \
	    -rd used_file=$(REACH)/used_spares.txt -rd out=$(REACH)/spares.png,$(REACH)/image_spares.log)

b-trial: $(TRIAL)/final/vdec.def $(REACH)/final/vdec.def

# Cells added, removed, moved or resized and spares used, at most 4% of the
# A step's
eco-check: $(ECO)/final/vdec.def
	python3 scripts/check_eco.py $(SPARES)/final/vdec.def $(ECO)/final/vdec.def

# The budget check must fail against the detailed placement, which differs
# from the final layout in most cells
eco-check-fault: $(ECO)/final/vdec.def
	! python3 scripts/check_eco.py $(BUILD)/5_place.def $(ECO)/final/vdec.def > $(ECO)/fault_check.log
	grep "^FAIL eco" $(ECO)/fault_check.log

# The ECO netlist against the A-step netlist, flop by flop
eco-equiv: $(ECO)/final/vdec.def
	$(EQUIV_ECO_RUN) $(ECO)/equiv $(SPARES)/final/vdec.v $(ECO)/final/vdec.v

# The same proof must fail once a buffer of the ECO netlist inverts
eco-equiv-fault: $(ECO)/final/vdec.def
	python3 tests/eco/invert_buffer.py $(ECO)/final/vdec.v $(ECO)/fault.v
	! $(EQUIV_ECO_RUN) $(ECO)/equiv_fault $(SPARES)/final/vdec.v $(ECO)/fault.v > $(ECO)/equiv_fault.log 2>&1
	@tail -n 1 $(ECO)/equiv_fault.log

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

# Halos hold only once the cells are legalized, so the check reads the
# detailed placement
place-check: $(BUILD)/5_place.def $(BUILD)/2_scan_swap.def
	CHECK_SCAN_DEF=$(BUILD)/2_scan_swap.def CHECK_PLACED_DEF=$(BUILD)/5_place.def \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design with an AXI pin moved
# along its edge over the memory in the corner of that edge: the LM arc
# memory on the A step's north edge, the lattice buffer on the square's east
# edge
FAULT_MACRO := $(if $(filter square,$(GRADE)),u_lattice.u_sram.u_macro,u_lm_unit.u_sram_arc.u_macro)
place-check-fault: $(BUILD)/5_place.def $(BUILD)/2_scan_swap.def
	FAULT_IN=$(BUILD)/5_place.def FAULT_OUT=$(BUILD)/fault_pin_over_macro.def FAULT_PIN="axi_rdata[0]" \
	    FAULT_MACRO=$(FAULT_MACRO) $(OPENROAD) tests/floorplan/pin_over_macro.tcl > $(BUILD)/fault_pin_over_macro.log 2>&1
	! CHECK_SCAN_DEF=$(BUILD)/2_scan_swap.def CHECK_PLACED_DEF=$(BUILD)/fault_pin_over_macro.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/fault_check.log 2>&1
	grep "FAIL pins: axi_rdata\[0\] lies on the span of $(FAULT_MACRO)" $(BUILD)/fault_check.log
	FAULT_IN=$(BUILD)/5_place.def FAULT_OUT=$(BUILD)/fault_macros.def \
	    $(OPENROAD) tests/floorplan/macro_faults.tcl > $(BUILD)/fault_macros.log 2>&1
	! CHECK_SCAN_DEF=$(BUILD)/2_scan_swap.def CHECK_PLACED_DEF=$(BUILD)/fault_macros.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/fault_macros_check.log 2>&1
	grep -F 'FAIL channels: g_set\[0\].u_set_ctrl.u_sram_0_0.u_macro faces' $(BUILD)/fault_macros_check.log
	grep -F 'lies between g_set\[1\].u_set_ctrl.u_sram_0_1.u_macro and u_lex_store.u_sram_0.u_macro' $(BUILD)/fault_macros_check.log

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

equiv: $(BUILD)/5_place.def
	$(EQUIV_RUN) $(BUILD)/equiv $(BUILD)/5_place.v $(BUILD)/synth/hints $(SYNTH_SRC)

# ------------------------------------------------------------------------------
# Scan shift through every chain of the placed netlist
# ------------------------------------------------------------------------------

# Chain lengths come from the stitching report, one plusarg a chain
SCAN_LENGTHS = $(shell awk '{n[$$1]++} END {for (c in n) printf "+chain%s=%d ", c, n[c]}' $(BUILD)/scan_chains.txt)

SCAN_NETLIST ?= $(BUILD)/5_place.v

scan-shift: $(BUILD)/5_place.def
	$(call run_logged,$(SIM_RUN) -f tb/kit_models.f $(SCAN_NETLIST) tests/scan/vdec_scan_tb.sv --top vdec_scan_tb $(SCAN_LENGTHS),$(BUILD)/scan_shift.log)
	@grep -h "SCAN" $(BUILD)/scan_shift.log
	@grep -q "^SCAN PASS" $(BUILD)/scan_shift.log

# The same simulation must fail on a copy of the netlist in which one scan
# flop of chain 3 takes a constant in place of its predecessor
scan-shift-fault: $(BUILD)/5_place.def
	python3 tests/scan/break_chain.py $(BUILD)/scan_chains.txt $(BUILD)/5_place.v $(BUILD)/scan_fault.v
	$(SIM_RUN) -f tb/kit_models.f $(BUILD)/scan_fault.v tests/scan/vdec_scan_tb.sv --top vdec_scan_tb \
	    $(SCAN_LENGTHS) > $(BUILD)/scan_shift_fault.log 2>&1 || true
	@grep -h "^SCAN" $(BUILD)/scan_shift_fault.log | tail -n 1
	@grep -q "^SCAN FAIL .*chain 3" $(BUILD)/scan_shift_fault.log

# ------------------------------------------------------------------------------
# Four-state check: control outputs known after reset, RTL and placed netlist
# ------------------------------------------------------------------------------

XCHECK_TB := tests/xcheck/vdec_xcheck_tb.sv

xcheck: $(BUILD)/5_place.def $(FUNC)/design.json
	$(call run_logged,$(SIM_RUN) -f tb/kit_models.f $(FUNC_RTL) $(XCHECK_TB) --top vdec_xcheck_tb,$(BUILD)/xcheck_rtl.log)
	@grep -h "^XCHECK" $(BUILD)/xcheck_rtl.log
	@grep -q "^XCHECK PASS" $(BUILD)/xcheck_rtl.log
	$(call run_logged,$(SIM_RUN) -f tb/kit_models.f $(SCAN_NETLIST) $(XCHECK_TB) --top vdec_xcheck_tb,$(BUILD)/xcheck_netlist.log)
	@grep -h "^XCHECK" $(BUILD)/xcheck_netlist.log
	@grep -q "^XCHECK PASS" $(BUILD)/xcheck_netlist.log

# The check must fail on a netlist whose lat_valid flop has no reset
xcheck-fault: $(BUILD)/5_place.def
	python3 tests/xcheck/drop_reset.py $(BUILD)/5_place.v $(BUILD)/xcheck_fault.v
	$(SIM_RUN) -f tb/kit_models.f $(BUILD)/xcheck_fault.v $(XCHECK_TB) --top vdec_xcheck_tb \
	    > $(BUILD)/xcheck_fault.log 2>&1 || true
	@grep -h "^XCHECK" $(BUILD)/xcheck_fault.log | tail -n 1
	@grep -q "^XCHECK FAIL" $(BUILD)/xcheck_fault.log

# ------------------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------------------

# A grade builds in a make of its own with GRADE set, once the release RTL
# and the A step's floorplan, whose die, macros and pins it keeps, are built
A_STEP_DEF := build/spares/final/vdec.def

ifeq ($(GRADE),)
grade-130: func-rtl build/flow/1_floorplan.def
	$(MAKE) GRADE=130 grade

grade-130-checks: grade-130
	$(MAKE) GRADE=130 grade-checks grade-classes

# The grade through detailed placement, for continuous integration
grade-130-place: func-rtl build/flow/1_floorplan.def
	$(MAKE) GRADE=130 build/g130/design.json place-check

# The square derivative builds the same way, once the release RTL is there
square: func-rtl
	$(MAKE) GRADE=square grade

square-checks: square
	$(MAKE) GRADE=square grade-checks grade-classes

square-place: func-rtl
	$(MAKE) GRADE=square place-check place-check-fault
else
ifneq ($(GRADE_DESIGN),)
$(BUILD)/design.json: $(FUNC)/design.json scripts/grade_design.py constraints/vdec_$(GRADE)_func.sdc
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(FUNC)/design.json constraints/vdec_$(GRADE)_func.sdc $@
endif

grade: $(GRADE_DESIGN) place-check $(BUILD)/final/vdec.gds eco-spares $(BUILD)/clock.png \
       $(if $(filter square,$(GRADE)),$(BUILD)/floorplan.png)

# Picture of a derivative's floorplan with its channels, spine and pins
$(BUILD)/floorplan.png: $(BUILD)/1_floorplan.def scripts/image_floorplan.py eco/layout_picture.py
	$(call run_logged,klayout -zz -r scripts/image_floorplan.py -rd def_file=$(BUILD)/1_floorplan.def -rd out=$@,$(BUILD)/image_floorplan.log)

# Picture of the clock wires with the memory clock pins marked
$(BUILD)/clock.png: $(SPARES)/final/vdec.def scripts/image_clock.py eco/layout_picture.py
	$(call run_logged,klayout -zz -r scripts/image_clock.py -rd def_file=$(SPARES)/final/vdec.def -rd out=$@,$(BUILD)/image_clock.log)

# The grade's own checks on its layout with spares: power sources, scan
# shift, four-state reset, clock, slew, reset timing, floorplan and scan,
# outline and pins against the A step (a derivative's clock check fails on
# its placement without a tree, and its floorplan check on its own faults,
# instead), and the spare checks
GRADE_POWER := $(if $(filter square,$(GRADE)),signoff/vdec_square.power.toml,signoff/vdec.power.toml)
grade-checks: grade
	@status=0; \
	python3 scripts/power_sources.py $(SPARES)/final/vdec.def $(SPARES)/vdec.power.toml || status=1; \
	cmp $(SPARES)/vdec.power.toml $(GRADE_POWER) || \
	    { echo "FAIL $(GRADE_POWER) differs from the layout's straps"; status=1; }; \
	$(MAKE) scan-shift xcheck SCAN_NETLIST=$(SPARES)/final/vdec.v || status=1; \
	CHECK_DEF=$(SPARES)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_clock.tcl || status=1; \
	CHECK_DEF=$(SPARES)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_slew.tcl || status=1; \
	CHECK_DEF=$(SPARES)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_reset_timing.tcl || status=1; \
	$(if $(GRADE_FLOORPLAN),python3 scripts/check_outline.py $(A_STEP_DEF) $(SPARES)/final/vdec.def || status=1;) \
	for check in $(if $(GRADE_FLOORPLAN),clock-shares-fault outline-fault,clock-check-fault hold-check-fault place-check-fault) spares-check \
	             spares-check-fault spares-frozen spares-frozen-fault spares-equiv; do \
	    $(MAKE) $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

# The clock check must fail on a copy of the grade's layout with a lexicon
# memory's clock pin on the net of the core clock's root buffer
clock-shares-fault: $(SPARES)/final/vdec.def
	python3 tests/clock/early_memory_pin.py $(SPARES)/final/vdec.def $(BUILD)/fault_clock.def \
	    u_lex_store.u_sram_1.u_macro A_CLK clknet_0_clk
	! CHECK_DEF=$(BUILD)/fault_clock.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_clock.tcl > $(BUILD)/fault_clock.log 2>&1
	grep "^FAIL clock shares clk: memory pin u_lex_store.u_sram_1.u_macro/A_CLK" $(BUILD)/fault_clock.log

# The outline check must fail on a copy of the grade's layout with the
# lattice valid pin moved along the north edge
outline-fault: $(SPARES)/final/vdec.def
	python3 tests/outline/move_pin.py $(SPARES)/final/vdec.def $(BUILD)/fault_outline.def lat_valid
	! python3 scripts/check_outline.py $(A_STEP_DEF) $(BUILD)/fault_outline.def > $(BUILD)/fault_outline.log
	grep "^FAIL outline: pin lat_valid moved" $(BUILD)/fault_outline.log

# Placed cells by class beside the A step's, and the power split
grade-classes: $(SPARES)/final/vdec.def
	python3 scripts/cell_classes.py $(A_STEP_DEF) --csv $(BUILD)/cells_a.csv
	python3 scripts/cell_classes.py $(SPARES)/final/vdec.def --csv $(BUILD)/cells_grade.csv
endif

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	scripts/ci.sh

FORCE:
include eco/metal.mk
