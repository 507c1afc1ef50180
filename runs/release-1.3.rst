.. ============================================================================
.. release-1.3.rst    Release bars of both steppings
.. ============================================================================

=========================
Release 1.3 (release-1.3)
=========================

1 Run
=====

The release commit b91d347 (tag ``v1.3``) was cloned into an empty folder
with an empty build folder, and ``make signoff SIGNOFF_ARGS=--release``
followed by ``make handoff`` ran there at 8 threads, in 90 minutes and 1
minute. The first rebuilt the 1.1 database from the frozen RTL, ran the set
hash ECO on it, put the spare cells in, built the B step on the spares, ran
the project's own checks, the release bars of ``signoff/vdec.toml`` and
``signoff/vdec_b.toml``, where nothing may stand open, the B-step trials and
the metal-only trial; the second wrote the hand-off views. The A step is
that of run signoff-11, the B step that of run eco-5 and the trial that of
run metal-1, and every figure equals theirs.

2 Verdicts
==========

Lines of both reports::

    PASS  electrical   19 of 19 items passed, 260 s
    PASS  slack        39 of 39 items passed, 274 s
    PASS  frozen       8 of 8 items passed, 278 s
    PASS  power        4 of 4 items passed, 1190 s
    PASS  lvs          14 of 14 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 1358 s
    PASS  ir           2 of 2 items passed, 1392 s
    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.38368 hold_slack_ns=0.072141 lane_cycles=2608
    power_mw=23.593 cell_area_um2=5.9499e+05
    SIGNOFF PASS vdec: 31 passed; not applicable: rebuilt, levels, faults

    PASS  frozen       9 of 9 items passed, 307 s   (with base_layers)
    PASS  electrical   19 of 19 items passed, 753 s
    PASS  slack        39 of 39 items passed, 770 s
    PASS  drc          3 of 3 items passed, 1238 s
    PASS  lvs          14 of 14 items passed, 1261 s
    PASS  ir           2 of 2 items passed, 1408 s
    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.38368 hold_slack_ns=0.065513 lane_cycles=2608
    SIGNOFF PASS vdec_b: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks in the same run::

    check_floorplan: 6 passed, 0 failed
    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known
    clk: 5399 pins, insertion delay 2.004 ns, mean 1.818 ns, skew 0.386 ns
    1234 hold buffers, 13289 um2 of 594985 um2 of cells, 2.23% (budget 6%)
    check_slew: 97403 pins, worst 0.671 ns at u_lm_unit.out_hash[7]$_DFFE_PP_/D
    PASS reset timing
    eco: 188 changed, 0.64% against a budget of 1%          (set hash ECO)
    PASS points: all lie in the fan-out of the 79 patch cells
    hash_paths: slow setup worst slack 1.120 ns
    hash_paths: fast hold worst slack 0.343 ns
    spares: whole group worst 150.0 um at fanout10878 (2139.4, 523.5), nearest g27
    PASS spares
    eco: 10 changed, 0.03% against a budget of 4%           (B step, spares used)
    check_slew: 97413 pins, worst 0.671 ns                  (B step)
    ECO: 16 spares used, 0 hold endpoints left open         (trial at 0.08 ns)
    ECO: 19 spares used, 0 hold endpoints left open         (trial at 0.12 ns)
    ECO: 37 spares used, 18 outputs let go, 124 pins moved  (metal-only trial)
    Verdict: EQUIVALENT (exit 0) ... mode replace           (metal-equiv)
    PASS  frozen       6 of 6 items passed                  (metal-frozen)
    METAL BENCH PASS: test=reset_core test=sets test=workload fail alike on
    the patched RTL and the trial netlist, and pass on the 1.2 RTL and the A step
    metal_paths: slow setup worst slack 4.112 ns
    metal_paths: fast hold worst slack 0.363 ns

Every failing case failed as required, among them::

    FAIL hold buffers: 12.00% of the cell area, over 10%
    FAIL frozen: power grid wiring changed on VDD
    FAIL spares: 5500 of 29458 logic cells have no whole group within 150.0 um
    Verdict: NOT-EQUIVALENT (exit 1)                         (func-equiv-fault)
    Verdict: INCONCLUSIVE (exit 2), suspect: spare_g22_xnor2 (metal-equiv-fault)
    FAIL metal bench: on the trial copy the failing runs are [], expected [...]
    FAIL metal_paths: slow setup miss -3.971 ns

3 Hand-off files
================

``make handoff`` read each hand-off SDC back with the netlist and each
corner's SPEF (12 sessions, every one PASS), found the abstracts of the two
steppings identical, and wrote the files in the table below (bytes).

============================== ============ ============
File                           A step       B step
============================== ============ ============
``vdec.gds``                     51,717,868   51,719,664
``vdec.lef``                        124,629      124,629
``vdec.v``                        8,587,418    8,587,758
``vdec_slow_1p08V_125C.lib``        673,508      672,948
``vdec_typ_1p20V_25C.lib``          672,591      674,164
``vdec_fast_1p32V_m40C.lib``        664,385      664,233
``vdec_slow_1p08V_125C.spef``    36,863,115   36,864,893
``vdec_typ_1p20V_25C.spef``      36,863,112   36,864,890
``vdec_fast_1p32V_m40C.spef``    36,863,115   36,864,893
``vdec_func.sdc``                   112,934      112,934
``vdec_shift.sdc``                  113,128      113,128
``vdec_spares.tsv``                  59,400       59,420
============================== ============ ============

The sizes equal those of the in-tree build that the integration notes give.
