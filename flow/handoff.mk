# ==============================================================================
# handoff.mk    Hand-off views of the steppings, grade and derivative
# ==============================================================================

# Signed-off layouts of the A and B steps, and the folder of their views.
# The A step of release 1.3 is the set hash ECO on the 1.1 layout with the
# spare cells.
HANDOFF      ?= build/handoff
HANDOFF_A    ?= build/spares
HANDOFF_A_DB ?= $(HANDOFF_A)/eco.odb
HANDOFF_B    ?= build/eco

HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift
HANDOFF_INPUTS  := flow/handoff.mk flow/handoff.tcl flow/handoff_abstract.tcl \
                   flow/handoff_sdc.tcl flow/handoff_liberty.tcl flow/handoff_check.tcl \
                   flow/settings.tcl flow/checks.tcl constraints/vdec_func.sdc constraints/vdec_shift.sdc \
                   scripts/spare_list.py

.PHONY: handoff-fault handoff-timing

# The two steps run one after the other, each on the thread count above
.NOTPARALLEL: handoff

# ------------------------------------------------------------------------------
# Views of one step
# ------------------------------------------------------------------------------

# Arguments are the step's folder name, its database, the folder of its final
# views, its own constraints on top of each mode's, and the prefix of a speed
# grade's mode constraints
define handoff_views
	@rm -rf $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
	cp $(3)/vdec.gds $(3)/vdec.v $(HANDOFF)/$(1)/

	cp $(foreach corner,$(HANDOFF_CORNERS),$(3)/vdec_$(corner).spef) $(HANDOFF)/$(1)/
	python3 scripts/spare_list.py $(3)/vdec.def $(HANDOFF)/$(1)/vdec_spares.tsv
	$(call run_logged,$(call handoff_env,$(1),$(2)) $(PNR_RUN) flow/handoff_abstract.tcl,$(HANDOFF)/logs/$(1)/abstract.log)

	@for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF)/logs/$(1)/sdc_$$mode.log; echo $$log; \
	    HANDOFF_MODE=$$mode HANDOFF_SDC="constraints/vdec_$(5)$$mode.sdc $(4)" $(call handoff_env,$(1),$(2)) \
	        $(PNR_RUN) flow/handoff_sdc.tcl > $$log 2>&1 || { tail -n 40 $$log; exit 1; }; \
	done

	grep -v "^set_driving_cell" $(HANDOFF)/$(1)/vdec_func.sdc > $(HANDOFF)/logs/$(1)/vdec_func_views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF)/logs/$(1)/liberty_$$corner.log; echo $$log; \
	    HANDOFF_CORNER=$$corner $(call handoff_env,$(1),$(2)) \
	        $(PNR_RUN) flow/handoff_liberty.tcl > $$log 2>&1 || { tail -n 40 $$log; exit 1; }; \
	done

	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF)/logs/$(1)/check_$${mode}_$$corner.log; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_CHECK_SDC=$(HANDOFF)/$(1)/vdec_$$mode.sdc \
	        $(call handoff_env,$(1),$(2)) $(PNR_RUN) flow/handoff_check.tcl > $$log 2>&1 || { tail -n 40 $$log; exit 1; }; \
	    grep -h "^PASS handoff SDC" $$log; \
	done; done
endef

handoff_env = FLOW_BUILD=$(patsubst %/,%,$(dir $(2))) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(2) \
              HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_LOGS=$(HANDOFF)/logs/$(1)

$(HANDOFF)/logs/a/views.done: $(HANDOFF_A)/final/vdec.gds $(HANDOFF_INPUTS)
	$(call handoff_views,a,$(HANDOFF_A_DB),$(HANDOFF_A)/final,)
	@touch $@

$(HANDOFF)/logs/b/views.done: $(HANDOFF_B)/final/vdec.gds $(HANDOFF_INPUTS) constraints/vdec_b.sdc
	$(call handoff_views,b,$(HANDOFF_B)/eco.odb,$(HANDOFF_B)/final,constraints/vdec_b.sdc)
	@touch $@

# The 130 MHz grade, its layout with spares and its own mode constraints
HANDOFF_G130 ?= build/g130/spares

$(HANDOFF)/logs/g130/views.done: $(HANDOFF_G130)/final/vdec.gds $(HANDOFF_INPUTS) \
                                 constraints/vdec_130_func.sdc constraints/vdec_130_shift.sdc
	$(call handoff_views,g130,$(HANDOFF_G130)/eco.odb,$(HANDOFF_G130)/final,,130_)
	@touch $@

# The square derivative, its layout with spares at the A step's constraints
HANDOFF_SQUARE ?= build/gsquare/spares

$(HANDOFF)/logs/square/views.done: $(HANDOFF_SQUARE)/final/vdec.gds $(HANDOFF_INPUTS)
	$(call handoff_views,square,$(HANDOFF_SQUARE)/eco.odb,$(HANDOFF_SQUARE)/final,)
	@touch $@

# ------------------------------------------------------------------------------
# Both steps, the grade and the derivative
# ------------------------------------------------------------------------------

handoff: $(HANDOFF)/logs/a/views.done $(HANDOFF)/logs/b/views.done $(HANDOFF)/logs/g130/views.done \
         $(HANDOFF)/logs/square/views.done
	@if cmp -s $(HANDOFF)/a/vdec.lef $(HANDOFF)/b/vdec.lef; then \
	    echo "Abstract LEF of the A and B steps: identical"; \
	else \
	    echo "Abstract LEF of the A and B steps: different"; \
	    diff $(HANDOFF)/a/vdec.lef $(HANDOFF)/b/vdec.lef | head -n 20; \
	fi
	python3 scripts/check_outline.py $(HANDOFF)/a/vdec.lef $(HANDOFF)/g130/vdec.lef
	@for step in a b g130 square; do \
	    echo "$(HANDOFF)/$$step (bytes)"; \
	    find $(HANDOFF)/$$step -type f -printf "%12s  %f\n" | sort -k 2; \
	done

# The read-back must fail on a copy of the A-step functional SDC with one
# port name misspelled
handoff-fault: $(HANDOFF)/logs/a/views.done
	python3 tests/handoff/misspell_port.py $(HANDOFF)/a/vdec_func.sdc $(HANDOFF)/logs/a/fault_func.sdc
	! HANDOFF_MODE=func HANDOFF_CORNER=slow_1p08V_125C HANDOFF_CHECK_SDC=$(HANDOFF)/logs/a/fault_func.sdc \
	    $(call handoff_env,a,$(HANDOFF_A_DB)) $(PNR_RUN) flow/handoff_check.tcl \
	    > $(HANDOFF)/logs/a/fault_func.log 2>&1
	grep "constraint matches nothing: get_ports" $(HANDOFF)/logs/a/fault_func.log

# The views of both steps in the open timer of sign-off, which times the
# reference pins of the port delays differently from the router's timer
handoff-timing: $(HANDOFF)/logs/a/views.done $(HANDOFF)/logs/b/views.done
	@for step in a b; do for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF)/logs/$$step/timing_$$mode.log; echo $$log; \
	    HANDOFF_MODE=$$mode FLOW_BUILD=$(HANDOFF) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF)/$$step \
	        HANDOFF_LOGS=$(HANDOFF)/logs/$$step $(OPENROAD) flow/handoff_timing.tcl > $$log 2>&1 || { tail -n 40 $$log; exit 1; }; \
	    grep -h " setup .* hold " $$log; \
	done; done
