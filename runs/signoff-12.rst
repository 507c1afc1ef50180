.. ============================================================================
.. signoff-12.rst    Sign-off of the 130 MHz grade
.. ============================================================================

==========================================
Sign-off of the 130 MHz grade (signoff-12)
==========================================

1 Run
=====

``signoff run signoff/vdec_130.toml --record`` ran on the grade's layout of
run grade-4 with its spares, in the build tree at commit c831d9c, whose
files built it (24 minutes). It wrote the grade's 17 figures to
``runs/signoff.csv``, which the release run compares. The 120 MHz A and B
steps were not run again here; their rows are those of runs signoff-11 and
eco-5. The project's own checks of ``make grade-130-checks`` ran on the same
layout before it.

2 Verdict
=========

Sign-off passed 29 checks, and frozen, rebuilt, levels, faults and record
had nothing to judge (a grade freezes nothing, and a record run writes its
figures)::

    figures: bench_frame_cycles=1304 bench_lanes=2 ... synth_cells=20487 die_area_um2=4.1818e+06
    ... cell_area_um2=5.9732e+05 wire_length_um=3.0118e+06 power_mw=26.041 period_ns=7.692
    setup_slack_ns=0.12324 hold_slack_ns=0.07342 timed_endpoints=33378 ... lane_cycles=2608
    SIGNOFF PASS vdec_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below gives the grade's figures against its targets, with the A
step's of run signoff-11 beside them.

=================================== ==================== ==================== ====================
Figure                              Target               Grade (signoff-12)   A step (signoff-11)
=================================== ==================== ==================== ====================
setup, func, slow, OCV 5%           7.692 ns             +0.123 ns            +0.384 ns at 8.333
hold, fast                          0.04 ns uncertainty  +0.073 ns            +0.072 ns
setup, typical and fast             .                    +1.833, +2.346 ns    .
workload power                      at most 27 mW        26.04 mW             23.59 mW
clock power, macros, flops          .                    7.09, 6.99, 9.56 mW  .
static IR drop                      3% a rail            0.22%                0.16%
register skew (sign-off)            .                    0.289 ns             .
clock latency, registers' mean      .                    1.829 ns             .
placed cells, with spares           .                    30,263               30,335
synthesized cells                   .                    20,487               20,452 (1.2 RTL)
wire length                         .                    3.012 m              .
DRC, LVS, router violations         clean                clean, 0             clean, 0
lane_cycles                         at most 3,000        2,608                2,608
=================================== ==================== ==================== ====================

Sign-off's register skew counts registers only. The project's clock check
on the same layout reads 0.542 ns over every clock pin of ``clk``, memory
pins included, against 0.6 ns (run grade-4).

3 Own checks
============

``make grade-130-checks`` passed every check with its failing case where it
has one::

    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known          (RTL and netlist)
    PASS clock clk, PASS clock shares clk, PASS clock means, PASS hold buffers (1.50%)
    check_slew: 97207 pins, worst 0.687 ns at _24247_/S, limit 0.80 ns
    check_reset_timing: slow setup worst slack 4.254 ns, fast hold worst slack 0.176 ns
    PASS outline: ( 0 0 ) ( 2880960 1451520 ), 238 signal pins and 15 macros as in the A step
    spares: 876 spares (852 in groups), 2.895% of 30263 placed standard cells
    spares: whole group worst 149.2 um at _25649_ (2256.7, 221.1), nearest g10
    Verdict: EQUIVALENT (exit 0)                            (netlist with spares against the grade's)

The faults (``clock-shares-fault``, ``outline-fault``, ``spares-check-fault``,
``spares-frozen-fault``) each failed as required. ``make handoff``'s grade
views were written and read back (six SDC read-backs passed), and the
grade's abstract passed the outline check against the A step's.

4 Not run
=========

The kit's extra DRC rules are off, as for the A step. No timing of the grade
flat with a chip was run.
