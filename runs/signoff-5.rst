.. ============================================================================
.. signoff-5.rst    Sign-off with the wider column gap
.. ============================================================================

======================================
A-step sign-off with a 130 um gap
======================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
62d6212, in 43 minutes with the B step. It differs from run signoff-4 in one
flow setting: the gap between the two macro columns is 130 um instead of
100 um, so that the read data of each set's east way has room to cross it
(run signoff-4, section 4). The run went on into the B-step ECO (run eco-1).
The picture shows the final layout.

.. image:: signoff-5.png

2 Verdict
=========

::

    SIGNOFF PASS vdec: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record
    clk: 4590 pins, insertion delay 2.197 ns, mean 2.114 ns, skew 0.209 ns
    axi_aclk: 160 pins, insertion delay 2.170 ns, mean 2.163 ns, skew 0.011 ns
    1297 hold buffers, 14189 um2 of 550669 um2 of cells, 2.58% (budget 6%)
    check_slew: 101570 pins, worst 0.834 ns at _20590_/B, limit 0.80 ns
    check_slew: 3 pins over the limit
    check_reset_timing: slow setup worst slack 5.277 ns at u_axi.core_up_meta
    check_reset_timing: fast hold worst slack 0.191 ns at u_axi_reset_sync.stage1

3 Figures
=========

The table below compares the main figures with run signoff-4.

=================================== ============== ==============
Figure                              signoff-4      signoff-5
=================================== ============== ==============
global route, tracks over           154            3
setup slack, func, slow (ns)        +0.498         +0.273
hold slack, func, fast (ns)         +0.022         +0.037
setup slack, shift, slow (ns)       +9.049         +8.887
clock skew, clk (ns)                0.30           0.26
hold buffers (% of cell area)       2.11           2.58
power, workload (mW)                28.0           27.9
static IR drop (%)                  0.23           0.26
placed cells                        32,473         32,981
worst slew, own 0.8 ns check (ns)   0.764          0.834
frame cycles, one lane (workload)   2,433          2,433
DRC and router violations           0, 0           0, 0
=================================== ============== ==============

4 Misses and causes
===================

The sign-off command passed. The project's own slew check, which holds the
A-step flow to 0.8 ns where the A-step limit is 1.2 ns (review finding 8),
found three pins over: ``_20590_/B`` and ``_20662_/B`` at 0.834 ns and
``rebuffer5689/X`` at 0.832 ns. Their nets grew in detailed routing past the
20% margin that the repair at global route keeps. They are listed in
``signoff/pending``. The B-step ECO repairs every slew over 0.64 ns on the
routed wires, and its layout has 0.643 ns as the worst slew (run eco-1).

Setup slack fell from +0.498 ns to +0.273 ns. The worst path of sign-off is
now the recovery check of a set controller's ``set_best`` flop against the
core reset, whose net timing repair has built as a chain of about thirty
buffers: 6.1 ns from the synchronizer's clock pin to a clear pin of set
controller 0 in the south token channel. A placed buffer tree from a root in the spine would shorten it; this
was not tried in this run.

::

    Startpoint: u_core_reset_sync.stage2$_DFF_P_
    Endpoint: g_set[0].u_set_ctrl.set_best[58]$_DFFE_PP0P_
              (recovery check against rising-edge clock clk)
      2.2408 ^ u_core_reset_sync.stage2$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      8.3623 ^ g_set[0].u_set_ctrl.set_best[58]$_DFFE_PP0P_/RESET_B
