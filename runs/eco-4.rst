.. ============================================================================
.. eco-4.rst    B-step ECO on the set hash ECO layout
.. ============================================================================

==============================================
B-step ECO on the set hash ECO layout (eco-4)
==============================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
218b350 built the B step on the A-step database of run signoff-10, the 1.1
layout with the set hash ECO, with ``eco/b_step.tcl``, and ran
``signoff/vdec_b.toml``: hold uncertainty 0.06 ns at both corners and 0.8 ns
of maximum transition on core nets, with the RTL, the clock tree, the
memories, the flops and the pins frozen and at most 4% of the standard cells
added, resized or moved. The script is that of runs eco-2 and eco-3. The
frozen check of sign-off compares the B-step layout with the ECO'd A-step
layout, and the design of both configurations is the patched RTL. The
picture shows the B-step layout.

.. image:: eco-4.png

2 Verdict
=========

::

    SIGNOFF PASS vdec_b: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed (ports, logic, clock_tree, pins,
                       pin_order, outline: 0 changes)
    Frozen instances: 6900
    ECO: 99 hold buffers
    ECO: 125 cells new or resized, 239 nets to route again
    eco: 109 added, 16 resized, 0 moved, 0 removed
    eco: 125 changed, 0.42% against a budget of 4%
    clk: 5399 pins, insertion delay 1.998 ns, mean 1.806 ns, earliest 1.602 ns,
    skew 0.396 ns
    1329 hold buffers, 13980 um2 of 583449 um2 of cells, 2.40% (budget 6%)
    check_slew: 96960 pins, worst 0.661 ns at _24186_/S, limit 0.80 ns
    Router violations: 0

The equivalence of the B-step netlist with the A-step netlist of run
signoff-10 was proved register by register (``make eco-equiv``).

3 Figures
=========

The table below compares the B-step layout with the A-step layout that it
starts from, and with run eco-3 of release 1.1.

=================================== ============== ============== ==============
Figure                              eco-3          signoff-10     eco-4
=================================== ============== ============== ==============
hold uncertainty (ns)               0.06           0.04           0.06
hold slack, func, fast (ns)         +0.061         +0.072         +0.061
hold slack, func, slow (ns)         +0.205         +0.188         +0.206
setup slack, func, slow (ns)        +0.436         +0.348         +0.349
recovery slack, worst (ns)          +4.075         +4.103         +4.137
removal slack, worst, fast (ns)     +0.174         +0.202         +0.180
worst slew, own check (ns)          0.662          0.661          0.661
hold buffers (% of cell area)       2.38           2.28           2.40
cells changed (% of A step)         0.46           .              0.42
placed cells                        29,505         29,455         29,564
power, workload (mW)                23.6           23.6           23.6
=================================== ============== ============== ==============

4 Causes and notes
==================

The ECO added 99 hold buffers, against 114 in run eco-3 on the 1.1 layout.
The worst hold check is again a score memory's input at the fast corner::

    hold, fast   +0.061  u_score_in.frames_held[0]$_DFF_PP0_/Q
                         -> u_score_in.g_sram[0].u_sram.u_macro/B_MEN

The worst setup path is the lane access-cost path of the A step. The B
step's route is not held as the set hash ECO's is, so it may move wires of
other nets, as in runs eco-2 and eco-3; the own clock check reads 1.998 ns
of insertion delay and 0.396 ns of skew on the B-step layout, against 2.001
ns and 0.390 ns on the A step, with the clock cells frozen.
