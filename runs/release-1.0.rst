.. ============================================================================
.. release-1.0.rst    Release bars of both steppings
.. ============================================================================

=========================
Release 1.0 (release-1.0)
=========================

1 Run
=====

The release commit a392c09 (tag ``v1.0``) was cloned into an empty folder
with an empty build folder, and ``make signoff SIGNOFF_ARGS=--release``
followed by ``make handoff`` ran there at 8 threads, in about 61 minutes. The
first rebuilt both steppings to GDS, ran the project's own checks and the
release bars of ``signoff/vdec.toml`` and ``signoff/vdec_b.toml``, where
nothing may stand open; the second wrote the hand-off views. The flow and RTL
are those of commit 7af5f9d, so the layouts are those of runs signoff-8 and
eco-2, and every figure equals theirs.

2 Verdicts
==========

Lines of both reports::

    PASS  electrical   19 of 19 items passed, 452 s
    PASS  slack        39 of 39 items passed, 537 s
    PASS  lvs          14 of 14 items passed, 1234 s
    PASS  drc          3 of 3 items passed, 1291 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.26808 hold_slack_ns=0.077134 lane_cycles=2562
    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 306 s
    PASS  electrical   19 of 19 items passed, 508 s
    PASS  slack        39 of 39 items passed, 600 s
    PASS  drc          3 of 3 items passed, 1372 s
    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.26963 hold_slack_ns=0.077109 lane_cycles=2562
    SIGNOFF PASS vdec_b: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks in the same run::

    check_floorplan: 6 passed, 0 failed
    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known
    clk: 5399 pins, insertion delay 2.791 ns, mean 2.651 ns, skew 0.256 ns
    1352 hold buffers, 14025 um2 of 640617 um2 of cells, 2.19% (budget 6%)
    check_slew: 116946 pins, worst 0.676 ns at rebuffer4749/A, limit 0.80 ns
    PASS reset timing
    FAIL hold buffers: 12.00% of the cell area, over 10%   (the fault case)
    eco: 275 changed, 0.73% against a budget of 4%
    Verdict: EQUIVALENT (exit 0) ... mode strict, register by register

3 Hand-off files
================

``make handoff`` read each hand-off SDC back with the netlist and each
corner's SPEF (12 sessions, every one PASS) and listed the files below, in
bytes. The abstracts of the two steppings differ in the Metal3 antenna
figures of one pin, so each stepping has its own LEF.

=============================== ============ ============
File                            A step       B step
=============================== ============ ============
``vdec.gds``                    57,246,210   57,369,458
``vdec.lef``                    122,801      122,801
``vdec.v``                      9,580,880    9,599,052
``vdec_slow_1p08V_125C.lib``    678,037      677,405
``vdec_typ_1p20V_25C.lib``      678,123      678,698
``vdec_fast_1p32V_m40C.lib``    683,173      683,080
``vdec_slow_1p08V_125C.spef``   42,183,931   42,323,768
``vdec_typ_1p20V_25C.spef``     42,183,928   42,323,765
``vdec_fast_1p32V_m40C.spef``   42,183,931   42,323,768
``vdec_func.sdc``               113,168      113,168
``vdec_shift.sdc``              113,362      113,362
=============================== ============ ============

4 Open
======

Nothing is open in ``signoff/pending`` or ``tb/pending``. The kit's extra DRC
rules were not run, as the release bars leave them out at this size. The
weaker points that no check fails on are listed in the README, section 4.
