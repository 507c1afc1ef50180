# ==============================================================================
# Makefile    Build targets of the decoder block
# ==============================================================================

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include tests/reset/reset.mk
include flow/handoff.mk

SHELL      := /bin/bash
BUILD      := build/flow
THREADS    := 8
OPENROAD   := openroad -exit
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_BUILD   := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_NETLIST := $(BUILD)/synth/vdec.synth.v

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/checks.tcl \
               constraints/vdec_flow.sdc constraints/vdec_func.sdc constraints/vdec_interfaces.sdc constraints/vdec_reset_assert.sdc

.PHONY: all ci hold-check-fault reset-check reset-check-fault route-repair eco eco-check eco-check-fault eco-equiv eco-equiv-fault handoff scan-shift scan-shift-fault xcheck xcheck-fault synth trial-lanes floorplan place detailed-place place-check place-check-fault equiv cell-classes power-split accounting-fault FORCE

all: place-check

# A stamp holds the hashes of its inputs and is rewritten only when they
# change, so that a stage reruns on new content and not on new dates
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A tool run that fails shows the end of its log
define run_logged
	@echo "$(2)"
	@$(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/synth.inputs: $(RTL_FILES) tools/synth.tcl constraints/vdec_synth.sdc constraints/vdec_interfaces.sdc FORCE
	$(stamp)

$(BUILD)/synth/vdec.synth.v: $(BUILD)/synth.inputs
	@mkdir -p $(BUILD)/synth
	$(call run_logged,$(SYNTH_RUN) $(BUILD)/synth constraints/vdec_synth.sdc $(THREADS) $(RTL_FILES),$(BUILD)/synth/synth.log)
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
# Floorplan, macros, pins and power grid
# ------------------------------------------------------------------------------

$(BUILD)/floorplan.inputs: $(BUILD)/synth/vdec.synth.v flow/floorplan.tcl flow/macros.tcl \
                           flow/pins.tcl flow/pdn.tcl $(FLOW_COMMON) FORCE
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

$(BUILD)/cts.inputs: $(BUILD)/5_place.def flow/cts.tcl flow/tie_trees.tcl $(FLOW_ROUTE) FORCE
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
hold-check-fault: $(BUILD)/final/vdec.def
	python3 tests/clock/add_hold_buffers.py $(PLATFORM_LEF) $(BUILD)/final/vdec.def $(BUILD)/fault_hold.def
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

# The whole chain from synthesis, the project's own checks on the routed
# design, then the sign-off command. Every step runs, and any failure fails
# the target at the end.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff: place-check final
	python3 scripts/power_sources.py $(BUILD)/final/vdec.def $(BUILD)/vdec.power.toml
	cmp $(BUILD)/vdec.power.toml signoff/vdec.power.toml || \
	    { echo "signoff/vdec.power.toml differs from the layout's straps"; exit 1; }
	@status=0; \
	$(MAKE) scan-shift xcheck SCAN_NETLIST=$(BUILD)/final/vdec.v || status=1; \
	CHECK_DEF=$(BUILD)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_clock.tcl || status=1; \
	CHECK_DEF=$(BUILD)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_slew.tcl || status=1; \
	CHECK_DEF=$(BUILD)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_reset_timing.tcl || status=1; \
	$(MAKE) hold-check-fault || status=1; \
	signoff run signoff/vdec.toml $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/cell_classes.py $(BUILD)/final/vdec.def --csv build/signoff/cells_a.csv || status=1; \
	python3 scripts/power_split.py build/signoff/vdec/power/instances.tsv $(BUILD)/final/vdec.def \
	    --csv build/signoff/power_a.csv || status=1; \
	$(MAKE) eco eco-check eco-equiv || status=1; \
	CHECK_DEF=$(ECO)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_clock.tcl || status=1; \
	CHECK_DEF=$(ECO)/final/vdec.def CHECK_EXTRACT=1 $(OPENROAD) scripts/check_slew.tcl || status=1; \
	signoff run signoff/vdec_b.toml $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/cell_classes.py $(ECO)/final/vdec.def --csv build/signoff/cells_b.csv || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# B-step ECO on the A-step database
# ------------------------------------------------------------------------------

ECO := build/eco
ECO_SCRIPTS := eco/b_step.tcl flow/reroute.tcl flow/extract.tcl flow/final_report.tcl constraints/vdec_b.sdc flow/load_corners.tcl $(FLOW_COMMON)

$(ECO)/eco.inputs: $(BUILD)/final/vdec.def $(BUILD)/final/vdec_slow_1p08V_125C.spef $(ECO_SCRIPTS) FORCE
	$(stamp)

$(ECO)/final/vdec.def: $(ECO)/eco.inputs
	@mkdir -p $(ECO)/final
	$(call run_logged,ECO_START=$(BUILD)/9_final.odb ECO_SPEF=$(BUILD)/final/vdec ECO_BUILD=$(ECO) \
	    $(PNR_RUN) eco/b_step.tcl,$(ECO)/eco.log)
	@grep -h "^ECO:\|^worst slack" $(ECO)/eco.log
	$(call run_logged,EXTRACT_DEF=$(ECO)/final/vdec.def EXTRACT_PREFIX=$(ECO)/final/vdec $(OPENROAD) flow/extract.tcl,$(ECO)/extract.log)
	$(call run_logged,REPORT_DB=$(ECO)/eco.odb REPORT_SPEF=$(ECO)/final/vdec REPORT_SDC=constraints/vdec_b.sdc REPORT_DIR=$(ECO) \
	    $(PNR_RUN) flow/final_report.tcl,$(ECO)/report.log)
	@grep -h "^worst slack\|^tns" $(ECO)/report.log

$(ECO)/final/vdec.gds: $(ECO)/final/vdec.def
	$(call run_logged,klayout -zz -r flow/stream_gds.py -rd technology_file=$(BUILD)/final/sg13g2.lyt \
	    -rd def_file=$(ECO)/final/vdec.def -rd cells_file=$(BUILD)/final/cells.txt -rd out_file=$@,$(ECO)/stream.log)
	$(call run_logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO)/final/vdec.def IMAGE_FILE=$(ECO)/eco.png \
	    $(OPENROAD) flow/image.tcl,$(ECO)/image.log)

eco: $(ECO)/final/vdec.gds

# Cells added, resized or moved, at most 4% of the A-step's
eco-check: $(ECO)/final/vdec.def
	python3 scripts/check_eco.py $(BUILD)/final/vdec.def $(ECO)/final/vdec.def

# The budget check must fail against the detailed placement, which differs
# from the final layout in most cells
eco-check-fault: $(ECO)/final/vdec.def
	! python3 scripts/check_eco.py $(BUILD)/5_place.def $(ECO)/final/vdec.def > $(ECO)/fault_check.log
	grep "^FAIL eco" $(ECO)/fault_check.log

# The ECO netlist against the A-step netlist, flop by flop
eco-equiv: $(ECO)/final/vdec.def
	$(EQUIV_ECO_RUN) $(ECO)/equiv $(BUILD)/final/vdec.v $(ECO)/final/vdec.v

# The same proof must fail once a buffer of the ECO netlist inverts
eco-equiv-fault: $(ECO)/final/vdec.def
	python3 tests/eco/invert_buffer.py $(ECO)/final/vdec.v $(ECO)/fault.v
	! $(EQUIV_ECO_RUN) $(ECO)/equiv_fault $(BUILD)/final/vdec.v $(ECO)/fault.v > $(ECO)/equiv_fault.log 2>&1
	@tail -n 1 $(ECO)/equiv_fault.log

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

# Halos hold only once the cells are legalized, so the check reads the
# detailed placement
place-check: $(BUILD)/5_place.def $(BUILD)/2_scan_swap.def
	CHECK_SCAN_DEF=$(BUILD)/2_scan_swap.def CHECK_PLACED_DEF=$(BUILD)/5_place.def \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design with a north pin moved
# over the LM arc memory
place-check-fault: $(BUILD)/5_place.def $(BUILD)/2_scan_swap.def
	FAULT_IN=$(BUILD)/5_place.def FAULT_OUT=$(BUILD)/fault_pin_over_macro.def \
	    $(OPENROAD) tests/floorplan/pin_over_macro.tcl > $(BUILD)/fault_pin_over_macro.log 2>&1
	! CHECK_SCAN_DEF=$(BUILD)/2_scan_swap.def CHECK_PLACED_DEF=$(BUILD)/fault_pin_over_macro.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/fault_check.log 2>&1
	grep "FAIL pins: axi_rdata\[0\] lies on the span of u_lm_unit.u_sram_arc.u_macro" $(BUILD)/fault_check.log

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

equiv: $(BUILD)/5_place.def
	$(EQUIV_RUN) $(BUILD)/equiv $(BUILD)/5_place.v $(BUILD)/synth/hints $(RTL_FILES)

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

xcheck: $(BUILD)/5_place.def
	$(call run_logged,$(SIM_RUN) -f tb/kit_models.f $(RTL_FILES) $(XCHECK_TB) --top vdec_xcheck_tb,$(BUILD)/xcheck_rtl.log)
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
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	scripts/ci.sh

FORCE:
