.. ============================================================================
.. release-1.2.rst    Release bars of both steppings
.. ============================================================================

=========================
Release 1.2 (release-1.2)
=========================

1 Run
=====

The release commit 088caa1 (tag ``v1.2``) was cloned into an empty folder
with an empty build folder, and ``make signoff SIGNOFF_ARGS=--release``
followed by ``make handoff`` ran there at 8 threads, in about 74 minutes.
The first rebuilt the 1.1 database from the frozen RTL, ran the set hash
ECO on it and the B step on the result, ran the project's own checks and the
release bars of ``signoff/vdec.toml`` and ``signoff/vdec_b.toml``, where
nothing may stand open; the second wrote the hand-off views. The flow, the
patch and the ECO scripts are those of commit 218b350, so the layouts are
those of runs signoff-10 and eco-4, and every figure equals theirs.

2 Verdicts
==========

Lines of both reports::

    PASS  frozen       7 of 7 items passed, 259 s
    PASS  electrical   19 of 19 items passed, 672 s
    PASS  slack        39 of 39 items passed, 681 s
    PASS  clocks       16 of 16 items passed, 798 s
    PASS  power        4 of 4 items passed, 1186 s
    PASS  drc          3 of 3 items passed, 1238 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  lvs          14 of 14 items passed, 1288 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.34835 hold_slack_ns=0.072063 lane_cycles=2608
    power_mw=23.591 die_area_um2=4.1818e+06
    SIGNOFF PASS vdec: 31 passed; not applicable: rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 270 s
    PASS  electrical   19 of 19 items passed, 677 s
    PASS  slack        39 of 39 items passed, 685 s
    PASS  drc          3 of 3 items passed, 1151 s
    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.34859 hold_slack_ns=0.061474 lane_cycles=2608
    SIGNOFF PASS vdec_b: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks in the same run::

    check_floorplan: 6 passed, 0 failed
    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known
    clk: 5399 pins, insertion delay 2.001 ns, mean 1.814 ns, skew 0.390 ns
    1230 hold buffers, 13260 um2 of 582647 um2 of cells, 2.28% (budget 6%)
    check_slew: 96742 pins, worst 0.661 ns at _24186_/S, limit 0.80 ns
    PASS reset timing
    FAIL hold buffers: 12.00% of the cell area, over 10%   (the fault case)
    eco: 184 changed, 0.63% against a budget of 1%         (set hash ECO)
    PASS frozen
    Verdict: EQUIVALENT (exit 0) ... mode replace         (func-equiv)
    Verdict: NOT-EQUIVALENT (exit 1)                      (func-equiv-fault)
    cut: 77 pins of build/flow/final/vdec.v driven by eco_cut ports
    cut: 77 pins of build/func/final/vdec.v driven by eco_cut ports
    Verdict: EQUIVALENT (exit 0) ... mode strict          (func-cut-equiv)
    PASS points: all lie in the fan-out of the 79 patch cells
    hash_paths: slow setup worst slack 1.105 ns
    hash_paths: fast hold worst slack 0.340 ns
    eco: 125 changed, 0.42% against a budget of 4%         (B step)
    Verdict: EQUIVALENT (exit 0) ... mode strict          (eco-equiv)
    clk: 5399 pins, insertion delay 1.998 ns, mean 1.806 ns, skew 0.396 ns
    1329 hold buffers, 13980 um2 of 583449 um2 of cells, 2.40% (budget 6%)
    check_slew: 96960 pins, worst 0.661 ns at _24186_/S, limit 0.80 ns

3 Hand-off files
================

``make handoff`` read each hand-off SDC back with the netlist and each
corner's SPEF (12 sessions, every one PASS), found the abstracts of the two
steppings identical, and listed the files below, in bytes. They equal those
of the integration notes, section 11.

=============================== ============ ============
File                            A step       B step
=============================== ============ ============
``vdec.gds``                    51,324,752   51,374,374
``vdec.lef``                    124,629      124,629
``vdec.v``                      8,523,551    8,531,372
``vdec_slow_1p08V_125C.lib``    673,535      672,996
``vdec_typ_1p20V_25C.lib``      671,997      672,796
``vdec_fast_1p32V_m40C.lib``    664,186      663,911
``vdec_slow_1p08V_125C.spef``   36,484,313   36,536,446
``vdec_typ_1p20V_25C.spef``     36,484,310   36,536,443
``vdec_fast_1p32V_m40C.spef``   36,484,313   36,536,446
``vdec_func.sdc``               112,934      115,040
``vdec_shift.sdc``              113,128      115,234
=============================== ============ ============

4 Open
======

Nothing is open in ``signoff/pending`` or ``tb/pending``. The kit's extra DRC
rules were not run, as the release bars leave them out at this size. The
weaker points that no check fails on, among them the 119 nets beside the
ECO's cells whose wires changed, are listed in the README, section 4.
