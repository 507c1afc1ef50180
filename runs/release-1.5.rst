.. ============================================================================
.. release-1.5.rst    Release bars of the steppings, grade and derivative
.. ============================================================================

=========================
Release 1.5 (release-1.5)
=========================

1 Run
=====

The release commit ef493d1 (tag ``v1.5``) was cloned into an empty folder
with an empty build folder, and ``make signoff SIGNOFF_ARGS=--release``
ran there at 8 threads from 15:49 to 18:59 (UTC, 2026-12-21):
191 minutes. It rebuilt the 1.1 database from the frozen RTL,
ran the set hash ECO on it, put the spare cells in, built the B step on the
spares, ran the project's own checks, the release bars of
``signoff/vdec.toml`` and ``signoff/vdec_b.toml``, the B-step trials, the
metal-only trial in both forms, then built the 130 MHz grade and the square
derivative each from synthesis to its spares, ran their own checks and the
release bars of ``signoff/vdec_130.toml`` and ``signoff/vdec_square.toml``.
``make handoff`` wrote the hand-off views in the same clone: those of the
A and B steps during the grade's build (75 s), the grade's during the
derivative's build (23 s), and the derivative's with the comparisons and
the file list after the sign-off (25 s). The later commits up
to the record change only documents and records. CI on 8d5b451, which
adds only documents to ef493d1, passed 22 steps in 14.5 minutes while this
run went on.

2 Verdicts
==========

Lines of the four reports (``--release``: nothing may stand open)::

    A step (signoff/vdec.toml)
    PASS  frozen       8 of 8 items passed, 240 s
    PASS  slack        39 of 39 items passed, 692 s
    PASS  lvs          14 of 14 items passed, 1211 s
    PASS  drc          3 of 3 items passed, 1237 s
    PASS  ir           2 of 2 items passed, 1376 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=20437 cell_area_um2=5.9499e+05 wire_length_um=2.9706e+06
    power_mw=23.593 period_ns=8.333 setup_slack_ns=0.38368 hold_slack_ns=0.072141 lane_cycles=2608
    SIGNOFF PASS vdec: 31 passed; not applicable: rebuilt, levels, faults

    B step (signoff/vdec_b.toml)
    PASS  frozen       9 of 9 items passed, 289 s
    figures: power_mw=23.593 setup_slack_ns=0.38368 hold_slack_ns=0.065513 lane_cycles=2608
    SIGNOFF PASS vdec_b: 31 passed; not applicable: rebuilt, levels, faults

    130 MHz grade (signoff/vdec_130.toml)
    PASS  slack        39 of 39 items passed, 720 s
    PASS  ir           2 of 2 items passed, 1515 s
    figures: power_mw=26.041 period_ns=7.692 setup_slack_ns=0.12324 hold_slack_ns=0.07342
    SIGNOFF PASS vdec_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

    Square derivative (signoff/vdec_square.toml)
    PASS  equiv        6 of 6 items passed, 667 s
    PASS  slack        39 of 39 items passed, 793 s
    PASS  clocks       16 of 16 items passed, 906 s
    PASS  lvs          14 of 14 items passed, 1272 s
    PASS  power        4 of 4 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 1480 s
    PASS  ir           2 of 2 items passed, 1492 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: synth_cells=20437 die_area_um2=4.1718e+06 cell_area_um2=5.9341e+05 wire_length_um=3.1761e+06
    power_mw=23.953 period_ns=8.333 setup_slack_ns=0.78697 hold_slack_ns=0.022559 lane_cycles=2608 die_aspect=0.99756
    SIGNOFF PASS vdec_square: 30 passed; not applicable: frozen, rebuilt, levels, faults

    Metal-only trials (frozen check only, not signed off as a level)
    SIGNOFF PARTIAL vdec_metal (not signed off): 1 passed
    SIGNOFF PARTIAL vdec_metal_flop (not signed off): 1 passed

The A and B figures equal those of release 1.4 (``runs/release-1.4.rst``)
to the last digit, and so do the grade's. The derivative's equal those of
run signoff-13, which ``--release`` compared with its rows of
``runs/signoff.csv`` (record, 20 of 20), and its final DEF and its three pictures are byte for byte
those of run square-5. The spare-flop trial's frozen check passed with the
generated exception list, which names ``spare_g61_flop`` alone.

3 Own checks
============

The A and B steps, their trials and the grade gave the lines of release
1.4, among them::

    SCAN PASS 1377 bits checked
      clk: 5399 pins, insertion delay 2.004 ns, mean 1.818 ns, earliest 1.618 ns, skew 0.386 ns
      1234 hold buffers, 13289 um2 of 594985 um2 of cells, 2.23% (budget 6%)
    eco: 188 changed, 0.64% against a budget of 1%          (set hash ECO)
    hash_paths: slow setup worst slack 1.120 ns
    hash_paths: fast hold worst slack 0.343 ns
    spares: 877 spares (828 in groups), 2.891% of 30335 placed standard cells
    eco: 10 changed, 0.03% against a budget of 4%           (B step, spares used)
    ECO: 16 spares used, 0 hold endpoints left open         (trial at 0.08 ns)
    ECO: 19 spares used, 0 hold endpoints left open         (trial at 0.12 ns)
    ECO: 37 spares used, 18 outputs let go, 121 pins moved  (metal-only trial)
    metal_paths: slow setup worst slack 4.112 ns
    metal_paths: fast hold worst slack 0.363 ns
    ECO: 38 spares used, 18 outputs let go, 126 pins moved  (spare-flop form)
    metal_paths: slow setup worst slack 3.108 ns            (spare-flop form)
    metal_paths: fast hold worst slack 0.151 ns             (spare-flop form)

The floorplan check now counts eight items (channels and stranded cells
are new) and passes on the A step with its narrowest channel at 119.36 um.
The square derivative gave the lines of run square-5::

    check_floorplan: 8 passed, 0 failed
      narrowest channel 120.96 um, at u_score_in.g_sram\[0\].u_sram.u_macro
    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known
      clk: 5399 pins, insertion delay 1.827 ns, mean 1.719 ns, earliest 1.566 ns, skew 0.261 ns
      axi_aclk: 161 pins, insertion delay 1.693 ns, mean 1.683 ns, earliest 1.650 ns, skew 0.043 ns
    PASS clock means
      728 hold buffers, 7143 um2 of 593409 um2 of cells, 1.20% (budget 6%)
    check_slew: 97000 pins, worst 0.666 ns at rebuffer4381/A, limit 0.80 ns
    PASS reset timing
    spares: 904 spares (864 in groups), 2.991% of 30221 placed standard cells without fill
    spares: whole group worst 149.5 um at g_set[1].u_set_ctrl.u_sram_0_1.read_data[34]$_DFF_P_
    PASS spares
    PASS frozen                                             (spares against the derivative's layout)

Every failing case failed as required, among them the derivative's::

    FAIL clock clk: skew 29.163 ns from ... over 0.6 ns       (placement, no tree)
    FAIL hold buffers: 12.00% of the cell area, over 10%
    FAIL pins: axi_rdata[0] lies on the span of u_lattice.u_sram.u_macro
    FAIL channels: g_set\[0\].u_set_ctrl.u_sram_0_0.u_macro faces g_set\[0\].u_set_ctrl.u_sram_0_1.u_macro across 60.00 um
    FAIL stranded: _15782_ lies between g_set\[1\].u_set_ctrl.u_sram_0_1.u_macro and u_lex_store.u_sram_0.u_macro
    FAIL spares: 3022 of 29317 logic cells have no whole group within 150.0 um
    FAIL frozen: power grid wiring changed on VDD

4 Hand-off files
================

``make handoff`` read each hand-off SDC back with the netlist and each
corner's SPEF (24 sessions, every one PASS), found the abstracts of the two
steppings identical, passed the grade's abstract against the A step's, and
wrote the files in the table below (bytes). The A, B and grade columns
equal those of release 1.4 in every row.

============================== ============ ============ ============ ============
File                           A step       B step       Grade        Square
============================== ============ ============ ============ ============
``vdec.gds``                     51,717,868   51,719,664   51,570,300   51,830,012
``vdec.lef``                        124,629      124,629      121,172      116,829
``vdec.v``                        8,587,418    8,587,758    8,564,892    8,608,474
``vdec_slow_1p08V_125C.lib``        673,508      672,948      674,199      680,024
``vdec_typ_1p20V_25C.lib``          672,591      674,164      673,105      676,906
``vdec_fast_1p32V_m40C.lib``        664,385      664,233      666,857      667,834
``vdec_slow_1p08V_125C.spef``    36,863,115   36,864,893   36,836,523   37,323,764
``vdec_typ_1p20V_25C.spef``      36,863,112   36,864,890   36,836,520   37,323,761
``vdec_fast_1p32V_m40C.spef``    36,863,115   36,864,893   36,836,523   37,323,764
``vdec_func.sdc``                   112,934      112,934      112,232      111,530
``vdec_shift.sdc``                  113,128      113,128      112,426      111,724
``vdec_spares.tsv``                  59,400       59,420       59,293       61,358
============================== ============ ============ ============ ============

Each timing view is written in a session of one corner, so the fast view
carries the fast corner's clock-to-output.

5 Pictures
==========

The derivative's pictures of this run are byte for byte those committed
with run square-5: ``runs/square-5-floorplan.png``, ``runs/square-5.png``
and ``runs/square-5-clock.png``. The picture below is the derivative's
release layout with its spare cells marked by kind
(``build/gsquare/spares/spares.png`` of this run).

.. image:: release-1.5.png
   :width: 500

6 What this run does not show
=============================

- The grade and the derivative are signed off as blocks alone: no flat
  timing with a chip was run.
- The release bars leave out the kit's extra DRC rules and density, as for
  every release of over 10,000 cells.
- The metal-only trials are signed off only by their frozen check; they are
  not shipped, and none was run on the derivative.
