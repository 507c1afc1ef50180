.. ============================================================================
.. signoff-3.rst    Sign-off run with the tie trees ahead of routing
.. ============================================================================

======================================
A-step sign-off with less overflow
======================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
3ae57fc, in 22.4 minutes. It differs from run signoff-2 in one flow change:
the tie trees of the clock-tree stage's repairs are rebuilt before the first
global route, since their 575 tie cells had joined routing only in the
incremental pass and left 28 tracks over the adjusted capacity. Global
routing now ends 5 tracks over on 5 edges, all with free tracks. The picture
shows the final layout.

.. image:: signoff-3.png

2 Verdict
=========

::

    SIGNOFF PASS vdec: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record
    clk: 5017 pins, insertion delay 2.810 ns, mean 2.623 ns, skew 0.325 ns
    axi_aclk: 155 pins, insertion delay 2.648 ns, mean 2.643 ns, skew 0.010 ns
    1305 hold buffers, 15283 um2 of 584377 um2 of cells, 2.62% (budget 6%)
    check_slew: 104996 pins, worst 0.729 ns, limit 0.80 ns, 10840 pins on tied nets left out

3 Figures
=========

The table below compares the main figures with run signoff-2.

=================================== ============== ==============
Figure                              signoff-2      signoff-3
=================================== ============== ==============
global route, tracks over           28             5
setup slack, func, slow (ns)        +0.692         +0.654
hold slack, func, fast (ns)         +0.059         +0.058
setup slack, shift, slow (ns)       +9.071         +9.068
clock skew, clk (ns)                0.29           0.30
hold buffers (% of cell area)       2.54           2.62
power, workload (mW)                26.4           26.4
static IR drop (%)                  0.20           0.20
placed cells                        33,408         33,686
DRC and router violations           0, 0           0, 0
=================================== ============== ==============

The overflow that remains lies at the mouth of the north token channel on
the spine side. ``runs/signoff.csv`` now holds this run's figures.
