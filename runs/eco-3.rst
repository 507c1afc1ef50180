.. ============================================================================
.. eco-3.rst    B-step ECO on the power and area recovery layout
.. ============================================================================

=================================================
B-step ECO after power and area recovery (eco-3)
=================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
74af5d2 built the B step on the A-step database of run signoff-9 with
``eco/b_step.tcl`` and ran ``signoff/vdec_b.toml``: hold uncertainty 0.06 ns
at both corners and 0.8 ns of maximum transition on core nets, with the RTL,
the clock tree, the memories, the flops and the pins frozen and at most 4% of
the standard cells added, resized or moved. The script is that of run eco-2.
It freezes every sequential cell and every cell on a clock net, so the 727
clock gates keep their masters and places with the clock buffers, and the
frozen check of sign-off found no change among them. The picture shows the
ECO layout.

.. image:: eco-3.png

2 Verdict
=========

::

    SIGNOFF PASS vdec_b: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    Frozen instances: 6900
    ECO: 114 hold buffers
    ECO: 135 cells new or resized, 255 nets to route again
    eco: 119 added, 16 resized, 0 moved, 0 removed
    eco: 135 changed, 0.46% against a budget of 4%
    check_clock: 4 passed, 0 failed
    1318 hold buffers, 13898 um2 of 582827 um2 of cells, 2.38% (budget 6%)
    check_slew: 96810 pins, worst 0.662 ns at _24186_/S, limit 0.80 ns
    Router violations: 0

The equivalence of the ECO netlist with the A-step netlist was proved
register by register (``make eco-equiv``).

3 Figures
=========

The table below compares the B-step layout with the A-step layout that it
starts from, and with run eco-2 of release 1.0.

=================================== ============== ============== ==============
Figure                              eco-2          signoff-9      eco-3
=================================== ============== ============== ==============
hold uncertainty (ns)               0.06           0.04           0.06
hold slack, func, fast (ns)         +0.077         +0.072         +0.061
hold slack, func, slow (ns)         +0.200         +0.188         +0.205
setup slack, func, slow (ns)        +0.270         +0.437         +0.436
recovery slack, worst (ns)          +2.285         +4.079         +4.075
removal slack, worst, fast (ns)     +0.248         +0.195         +0.174
worst slew, own check (ns)          0.576          0.662          0.662
hold buffers (% of cell area)       2.45           2.25           2.38
cells changed (% of A step)         0.73           .              0.46
placed cells                        37,913         29,386         29,505
power, workload (mW)                33.8           23.6           23.6
=================================== ============== ============== ==============

4 Causes and notes
==================

The ECO added 114 hold buffers, against 238 in run eco-2; the cause of the
difference was not examined. The worst hold check is again a score memory's
input at the fast corner::

    hold, fast   +0.061  u_score_in.g_sram[0].u_sram.u_macro/B_MEN

The slew repair touched 5 nets (5 buffers, 5 cells resized). The worst slew
of the project's check stands on the same pin as in the A step.
