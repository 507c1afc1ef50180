.. ============================================================================
.. eco-2.rst    B-step ECO on the two-lane A-step layout
.. ============================================================================

================================
Two-lane B-step ECO (eco-2)
================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
7af5f9d built the B step on the A-step database of run signoff-8 with
``eco/b_step.tcl`` and ran ``signoff/vdec_b.toml``: hold uncertainty 0.06 ns at
both corners and 0.8 ns of maximum transition on core nets, with the RTL, the
clock tree, the memories, the flops and the pins frozen and at most 4% of the
standard cells added, resized or moved. The script was rebuilt for this
database: it reads the open extractor's parasitics at sign-off's corners,
shares its repair and rerouting procedures with the A step's repair on the
routed wires (``flow/reroute.tcl``), and names its hold buffers
``hold_buffer_eco_*``, which the project's clock check counts. The picture
shows the ECO layout.

.. image:: eco-2.png

2 Verdict
=========

::

    SIGNOFF PASS vdec_b: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    ECO: 238 hold buffers
    ECO: 275 cells new or resized, 530 nets to route again
    eco: 244 added, 31 resized, 0 moved, 0 removed
    eco: 275 changed, 0.73% against a budget of 4%
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register
    check_clock: 4 passed, 0 failed
    1590 hold buffers, 15771 um2 of 642401 um2 of cells, 2.45% (budget 6%)
    check_slew: 117434 pins, worst 0.576 ns at _23255_/A, limit 0.80 ns
    Router violations: 0

3 Figures
=========

The table below compares the B-step layout with the A-step layout that it
starts from.

=================================== ============== ==============
Figure                              signoff-8      eco-2
=================================== ============== ==============
hold uncertainty (ns)               0.04           0.06
hold slack, func, fast (ns)         +0.077         +0.077
hold slack, func, slow (ns)         +0.202         +0.200
setup slack, func, slow (ns)        +0.268         +0.270
recovery slack, worst (ns)          +2.289         +2.285
removal slack, worst, fast (ns)     +0.268         +0.248
worst slew, own check (ns)          0.676          0.576
hold buffers (% of cell area)       2.19           2.45
placed cells                        37,669         37,913
power, workload (mW)                33.8           33.8
DRC and router violations           0, 0           0, 0
=================================== ============== ==============

4 Notes
=======

The ECO found 6 nets over the B step's 0.8 ns transition limit and hold
paths that the extra 0.02 ns of uncertainty brought under the 0.02 ns repair
margin. It added 238 hold buffers and 6 slew buffers and resized 31 cells,
0.73% of the A step's cells against the budget of 4%. The worst hold path of
the B step is an AXI write-data input into its register (+0.077 ns at the
fast corner), and the worst setup path is the A step's, the set controller's
key compare into the east way's memory enable. The clock tree, flops and
memories are those of the A step (sign-off's frozen check), so the clock
figures are unchanged: insertion 2.79 ns and skew 0.26 ns by the project's
check, 2.75 ns mean latency and 0.27 ns skew by sign-off's.
