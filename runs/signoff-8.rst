.. ============================================================================
.. signoff-8.rst    Two-lane A-step sign-off from a clean checkout
.. ============================================================================

====================================
Two-lane A-step sign-off (signoff-8)
====================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
7af5f9d at 8 threads, in about 75 minutes with the B step (run eco-2). It
differs from run signoff-7 in three flow changes: a buffer tree by location
under each net of the ``test_mode`` cone, the open extractor's parasitics at
sign-off's corners for the repair on the routed wires, the final report and
the ECO, and that repair's hold margin of 0.02 ns now acting on those
parasitics. The picture shows the final layout.

.. image:: signoff-8.png

2 Verdict
=========

::

    SIGNOFF PASS vdec: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record
    check_floorplan: 6 passed, 0 failed
    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known
    clk: 5399 pins, insertion delay 2.791 ns, mean 2.651 ns, earliest 2.535 ns,
    skew 0.256 ns
    axi_aclk: 161 pins, insertion delay 2.696 ns, mean 2.689 ns, skew 0.027 ns
    1352 hold buffers, 14025 um2 of 640617 um2 of cells, 2.19% (budget 6%)
    check_slew: 116946 pins, worst 0.676 ns at rebuffer4749/A, limit 0.80 ns
    check_reset_timing: slow setup worst slack 5.467 ns
    check_reset_timing: fast hold worst slack 0.189 ns
    FAIL hold buffers: 12.00% of the cell area, over 10%   (hold-check-fault,
    on the layout with 4,374 delay cells added, as required)

3 Figures
=========

The table below compares the main figures with run signoff-7.

=================================== ============== ==============
Figure                              signoff-7      signoff-8
=================================== ============== ==============
setup slack, func, slow (ns)        +0.126         +0.268
recovery slack, worst (ns)          +3.426         +2.289
removal slack, worst, fast (ns)     +0.222         +0.268
hold slack, func, fast (ns)         +0.062         +0.077
setup slack, shift, slow (ns)       +9.148         +9.146
global route, first / after repair  1 / 0 tracks   3 / 0 tracks
own slew check, worst (ns)          0.826 (FAIL)   0.676
clock insertion, own check (ns)     2.381          2.791
clock skew, own check (ns)          0.172          0.256
hold buffers (% of cell area)       2.42           2.19
placed cells                        37,465         37,669
power, workload (mW)                33.7           33.8
static IR drop (%)                  0.22           0.23
frame cycles, two lanes             1,281          1,281
DRC and router violations           0, 0           0, 0
=================================== ============== ==============

4 Causes and notes
==================

The ``test_mode`` trees took the worst slew from 0.826 ns to 0.676 ns, and
the pending row of the slew check was dropped. The flow's final report now
reads +0.27 ns setup and +0.08 ns hold, as sign-off does, where it read
+0.39 ns against sign-off's +0.126 ns on run signoff-7. The repair on the
routed wires added 258 hold buffers and changed 23 other cells, all routed again
without violation. The worst setup path is still the set controller's key
compare into the east way's memory enable, now from ``compare_forward``::

    slack max setup 0.268081
      g_set[0].u_set_ctrl.compare_forward$_DFF_P_/Q
      -> g_set[0].u_set_ctrl.u_sram_1_1.u_macro/A_MEN

The clock insertion delay of the project's check rose by 0.41 ns. One root
of the core tree behind a clock gate (``_00903_``) came out of the tree
builder at 2.975 ns, and the root padding brings every other root to the
latest one, so the mean latency rose from 2.42 ns to 2.79 ns. It is within
the 3.0 ns target with 0.21 ns to spare; sign-off's clock check passed with a
mean latency of 2.75 ns and 0.27 ns of skew.

The first global route left 3 tracks over capacity; the route after repair
left none (GRT-1279 in ``7_global_route.log``).
