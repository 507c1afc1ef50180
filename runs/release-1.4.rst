.. ============================================================================
.. release-1.4.rst    Release bars of both steppings and the 130 MHz grade
.. ============================================================================

=========================
Release 1.4 (release-1.4)
=========================

1 Run
=====

The release commit f000c62 (tag ``v1.4``) was cloned into an empty folder
with an empty build folder, and ``make signoff SIGNOFF_ARGS=--release``
followed by ``make handoff`` ran there at 8 threads, from 10:38 to 12:49
and from 12:49 to 12:50 (UTC, 2026-12-21): 131 minutes and 1 minute. The
first rebuilt the 1.1 database from the frozen RTL, ran the set hash ECO on
it, put the spare cells in, built the B step on the spares, ran the
project's own checks, the release bars of ``signoff/vdec.toml`` and
``signoff/vdec_b.toml``, the B-step trials, the metal-only trial in both
forms, then built the 130 MHz grade from synthesis to its spares, ran its
own checks and the release bars of ``signoff/vdec_130.toml``. The second
wrote the hand-off views of all three.

An earlier release run of the commit cb1c0af was stopped with the machine
during the grade's routing (its A and B steps had passed with the figures
below); cb1c0af was not released, since CI's accounting step failed on it
(the power split test's table lacked the spare cell class), which f000c62
fixes. f000c62 changes no input of any build. CI passed 19 steps in 20.5
minutes on 1e6693c, the next commit, which only refolds a picture script.

2 Verdicts
==========

Lines of the three reports (``--release``: nothing may stand open)::

    A step (signoff/vdec.toml)
    PASS  frozen       8 of 8 items passed, 233 s
    PASS  slack        39 of 39 items passed, 526 s
    PASS  lvs          14 of 14 items passed, 979 s
    PASS  power        4 of 4 items passed, 994 s
    PASS  drc          3 of 3 items passed, 996 s
    PASS  ir           2 of 2 items passed, 1116 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=20437 cell_area_um2=5.9499e+05 power_mw=23.593
    period_ns=8.333 setup_slack_ns=0.38368 hold_slack_ns=0.072141 lane_cycles=2608
    SIGNOFF PASS vdec: 31 passed; not applicable: rebuilt, levels, faults

    B step (signoff/vdec_b.toml)
    PASS  frozen       9 of 9 items passed, 211 s
    figures: power_mw=23.593 setup_slack_ns=0.38368 hold_slack_ns=0.065513
    lane_cycles=2608
    SIGNOFF PASS vdec_b: 31 passed; not applicable: rebuilt, levels, faults

    130 MHz grade (signoff/vdec_130.toml)
    PASS  placement    3 of 3 items passed, 658 s
    PASS  equiv        6 of 6 items passed, 748 s
    PASS  slack        39 of 39 items passed, 794 s
    PASS  clocks       16 of 16 items passed, 938 s
    PASS  routing      6 of 6 items passed, 1069 s
    PASS  lvs          14 of 14 items passed, 1371 s
    PASS  power        4 of 4 items passed, 1386 s
    PASS  drc          3 of 3 items passed, 1513 s
    PASS  ir           2 of 2 items passed, 1547 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=20487 cell_area_um2=5.9732e+05 wire_length_um=3.0118e+06
    power_mw=26.041 period_ns=7.692 setup_slack_ns=0.12324 hold_slack_ns=0.07342
    lane_cycles=2608
    SIGNOFF PASS vdec_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

    Metal-only trials (frozen check only, not signed off as a level)
    SIGNOFF PARTIAL vdec_metal (not signed off): 1 passed
    SIGNOFF PARTIAL vdec_metal_flop (not signed off): 1 passed

The A and B figures equal those of release 1.3 (``runs/release-1.3.rst``)
to the last digit, and the grade's equal those of run signoff-12 (setup
+0.12324 ns, hold +0.07342 ns, 26.041 mW). The grade has no [frozen]
section, since it is a layout of its own, so sign-off counts 30 items
there against 31 for the steppings.

3 Own checks
============

Steppings (as in release 1.3)::

    check_floorplan: 6 passed, 0 failed
    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known
    clk: 5399 pins, insertion delay 2.004 ns, mean 1.818 ns, earliest 1.618 ns, skew 0.386 ns
    1234 hold buffers, 13289 um2 of 594985 um2 of cells, 2.23% (budget 6%)
    check_slew: 97403 pins, worst 0.671 ns at u_lm_unit.out_hash[7]$_DFFE_PP_/D
    PASS reset timing
    eco: 188 changed, 0.64% against a budget of 1%          (set hash ECO)
    PASS points: all lie in the fan-out of the 79 patch cells
    hash_paths: slow setup worst slack 1.120 ns
    hash_paths: fast hold worst slack 0.343 ns
    spares: 877 spares (828 in groups), 2.891% of 30335 placed standard cells
    spares: whole group worst 150.0 um at fanout10878 (2139.4, 523.5), nearest g27
    PASS spares
    eco: 10 changed, 0.03% against a budget of 4%           (B step, spares used)
    check_slew: 97413 pins, worst 0.671 ns                  (B step)
    ECO: 16 spares used, 0 hold endpoints left open         (trial at 0.08 ns)
    ECO: 19 spares used, 0 hold endpoints left open         (trial at 0.12 ns)
    ECO: 37 spares used, 18 outputs let go, 121 pins moved  (metal-only trial)
    Verdict: EQUIVALENT (exit 0) ... mode replace           (metal-equiv)
    METAL BENCH PASS: test=reset_core test=sets test=workload fail alike on
    the patched RTL and the trial netlist, and pass on the 1.2 RTL and the A step
    metal_paths: slow setup worst slack 4.112 ns
    metal_paths: fast hold worst slack 0.363 ns
    ECO: 38 spares used, 18 outputs let go, 126 pins moved  (spare-flop form)
    Verdict: EQUIVALENT (exit 0) ... mode replace           (metal-flop equiv)
    metal_paths: slow setup worst slack 3.108 ns            (spare-flop form)
    metal_paths: fast hold worst slack 0.151 ns             (spare-flop form)

The metal-only trial moved 121 pins, where release 1.3 gave 124: its new
cells and nets now take the names of their own change (``eco_metal_*``),
and run metal-2 gives the same 121 and the reason (one net taken over by a
spare in place of a new net). Its verdicts, paths and spare counts are
those of run metal-2.

130 MHz grade::

    check_floorplan: 6 passed, 0 failed
    placed cells before spares: 29387
    spares: 876, 2.89% of placed cells
    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known
    clk: 5399 pins, insertion delay 1.881 ns, mean 1.769 ns, earliest 1.339 ns, skew 0.542 ns
    clk registers: 5382 pins, earliest 1.608 ns, mean 1.769 ns, latest 1.881 ns, spread 0.273 ns
    clk memories: 17 pins, earliest 1.339 ns, mean 1.596 ns, latest 1.783 ns, spread 0.445 ns
    PASS clock shares clk
    888 hold buffers, 8941 um2 of 597319 um2 of cells, 1.50% (budget 6%)
    check_slew: 97207 pins, worst 0.687 ns at _24247_/S, limit 0.80 ns
    check_reset_timing: fast hold worst slack 0.176 ns at u_axi.cfg_beam[13]$_DFFE_PP0P_/SCD
    PASS reset timing
    PASS outline: ( 0 0 ) ( 2880960 1451520 ), 238 signal pins and 15 macros as in the A step
    spares: 876 spares (852 in groups), 2.895% of 30263 placed standard cells without fill
    spares: whole group worst 149.2 um at _25649_ (2256.7, 221.1), nearest g10
    PASS spares
    frozen: 6929 flops, clock gates, memories and clock tree cells compared
    PASS frozen                                             (spares against the grade's layout)
    Verdict: EQUIVALENT (exit 0) ... mode strict            (spares-equiv)
    cell classes: 29,387 besides spares (A step 29,458), as in the README
    power split: 26.041 mW, clock network 7.094, flops 9.560, macros 6.990

The memory clock pins arrived as in run grade-4: score memories 0.43 ns,
lexicon 0.40 and 0.21 ns, lattice 0.27 ns and LM arcs 0.12 ns before the
registers' mean, the set memories within 0.05 ns of it and the LM backoff
memory 0.014 ns after it.

Every failing case failed as required, among them::

    FAIL hold buffers: 12.00% of the cell area, over 10%
    FAIL spares: 5500 of 29458 logic cells have no whole group within 150.0 um
    Verdict: NOT-EQUIVALENT (exit 1)                         (func-equiv-fault)
    FAIL func_diff: 42 new names of prefix eco_func are in the layout netlist
         already (...); give this change a prefix of its own (metal-names-fault)
    Verdict: INCONCLUSIVE (exit 2), suspect: spare_g22_xnor2 (metal-equiv-fault)
    FAIL metal bench: on the trial copy the failing runs are [], expected [...]
    FAIL metal_paths: slow setup miss -3.971 ns
    Verdict: NOT-EQUIVALENT (exit 1), suspect: u_loader.ld_lex_req$spare_g61_flop
         (sg13g2_sdfrbpq_1) net at its data                  (metal-flop-equiv-fault)
    FAIL clock shares clk: memory pin u_lex_store.u_sram_1.u_macro/A_CLK at
         0.188 ns, earlier than the latest register leaf less 0.55 ns (clock-shares-fault)
    FAIL outline: pin lat_valid moved: ... (outline-fault)
    FAIL spares: 6192 of 29387 logic cells have no whole group within 150.0 um (grade)
    FAIL frozen: power grid wiring changed on VDD                (grade spares)

4 Hand-off files
================

``make handoff`` read each hand-off SDC back with the netlist and each
corner's SPEF (18 sessions, every one PASS), found the abstracts of the two
steppings identical, passed the grade's abstract against the A step's
(``PASS outline: 2880.96 BY 1451.52, 238 signal pins and 0 macros as in
the A step``), and wrote the files in the table below (bytes). The A and B
columns equal those of release 1.3 in every row.

============================== ============ ============ ============
File                           A step       B step       Grade
============================== ============ ============ ============
``vdec.gds``                     51,717,868   51,719,664   51,570,300
``vdec.lef``                        124,629      124,629      121,172
``vdec.v``                        8,587,418    8,587,758    8,564,892
``vdec_slow_1p08V_125C.lib``        673,508      672,948      674,199
``vdec_typ_1p20V_25C.lib``          672,591      674,164      673,105
``vdec_fast_1p32V_m40C.lib``        664,385      664,233      666,857
``vdec_slow_1p08V_125C.spef``    36,863,115   36,864,893   36,836,523
``vdec_typ_1p20V_25C.spef``      36,863,112   36,864,890   36,836,520
``vdec_fast_1p32V_m40C.spef``    36,863,115   36,864,893   36,836,523
``vdec_func.sdc``                   112,934      112,934      112,232
``vdec_shift.sdc``                  113,128      113,128      112,426
``vdec_spares.tsv``                  59,400       59,420       59,293
============================== ============ ============ ============

Each timing view is written in a session of one corner, so the fast view
carries the fast corner's clock-to-output.

5 Pictures
==========

The picture shows the grade's release layout with its spare cells marked
by kind (``build/g130/spares/spares.png`` of this run). The run's other
pictures are byte for byte those already committed: the grade's routed
layout and clock wires equal ``runs/grade-4.png`` and
``runs/grade-4-clock.png``, and the A step with its spares equals
``runs/signoff-11-spares.png``, so the layouts drawn are those of runs
grade-4 and signoff-11.

.. image:: release-1.4.png
   :width: 600

6 What this run does not show
=============================

- The grade is signed off as a block alone: no flat timing with the chip
  was run, and the memory clock pins stand up to 0.43 ns ahead of the
  registers' mean (README, section 4).
- The release bars leave out the kit's extra DRC rules and density, as for
  every release of over 10,000 cells.
- The metal-only trials are signed off only by their frozen check; they are
  not shipped.
