.. ============================================================================
.. release-1.1.rst    Release bars of both steppings
.. ============================================================================

=========================
Release 1.1 (release-1.1)
=========================

1 Run
=====

The release commit ca47274 (tag ``v1.1``) was cloned into an empty folder
with an empty build folder, and ``make signoff SIGNOFF_ARGS=--release``
followed by ``make handoff`` ran there at 8 threads, in about 64 minutes. The
first rebuilt both steppings to GDS, ran the project's own checks and the
release bars of ``signoff/vdec.toml`` and ``signoff/vdec_b.toml``, where
nothing may stand open; the second wrote the hand-off views. The flow and RTL
are those of commit 74af5d2, so the layouts are those of runs signoff-9 and
eco-3, and every figure equals theirs.

2 Verdicts
==========

Lines of both reports::

    PASS  electrical   19 of 19 items passed, 264 s
    PASS  slack        39 of 39 items passed, 266 s
    PASS  clocks       16 of 16 items passed, 451 s
    PASS  power        4 of 4 items passed, 743 s
    PASS  lvs          14 of 14 items passed, 1218 s
    PASS  drc          3 of 3 items passed, 1232 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.43684 hold_slack_ns=0.072063 lane_cycles=2562
    power_mw=23.561 die_area_um2=4.1818e+06
    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 315 s
    PASS  electrical   19 of 19 items passed, 636 s
    PASS  slack        39 of 39 items passed, 645 s
    PASS  drc          3 of 3 items passed, 1511 s
    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.43648 hold_slack_ns=0.061474 lane_cycles=2562
    SIGNOFF PASS vdec_b: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks in the same run::

    check_floorplan: 6 passed, 0 failed
    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known
    clk: 5399 pins, insertion delay 1.998 ns, mean 1.802 ns, skew 0.397 ns
    1204 hold buffers, 13067 um2 of 581956 um2 of cells, 2.25% (budget 6%)
    check_slew: 96572 pins, worst 0.662 ns at _24186_/S, limit 0.80 ns
    PASS reset timing
    FAIL hold buffers: 12.00% of the cell area, over 10%   (the fault case)
    eco: 135 changed, 0.46% against a budget of 4%
    1318 hold buffers, 13898 um2 of 582827 um2 of cells, 2.38% (budget 6%)
    check_slew: 96810 pins, worst 0.662 ns at _24186_/S, limit 0.80 ns

The ECO netlist was proved equal to the A-step netlist register by register
(``make eco-equiv``) in the same run.

3 Hand-off files
================

``make handoff`` read each hand-off SDC back with the netlist and each
corner's SPEF (12 sessions, every one PASS) and listed the files below, in
bytes. The abstracts of the two steppings are equal in size.

=============================== ============ ============
File                            A step       B step
=============================== ============ ============
``vdec.gds``                    51,133,182   51,194,594
``vdec.lef``                    124,629      124,629
``vdec.v``                      8,513,922    8,522,347
``vdec_slow_1p08V_125C.lib``    673,597      673,101
``vdec_typ_1p20V_25C.lib``      671,166      672,758
``vdec_fast_1p32V_m40C.lib``    664,302      663,883
``vdec_slow_1p08V_125C.spef``   36,270,746   36,330,719
``vdec_typ_1p20V_25C.spef``     36,270,743   36,330,716
``vdec_fast_1p32V_m40C.spef``   36,270,746   36,330,719
``vdec_func.sdc``               115,040      115,040
``vdec_shift.sdc``              115,234      115,234
=============================== ============ ============

4 Open
======

Nothing is open in ``signoff/pending`` or ``tb/pending``. The kit's extra DRC
rules were not run, as the release bars leave them out at this size. The
weaker points that no check fails on are listed in the README, section 4.
