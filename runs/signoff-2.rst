.. ============================================================================
.. signoff-2.rst    Sign-off run that passed, A step
.. ============================================================================

==========================
A-step sign-off: PASS
==========================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
d2a7c74, with the fixes of run signoff-1: tie trees rebuilt, reset ports
buffered, ``related_clocks`` and the ``[[allow]]`` entries for the
interface's constant response bit and ignored address bits. The flow to GDS
took about 5 minutes at 8 threads and the sign-off command 23.6 minutes. The
run wrote ``runs/signoff.csv``. The picture shows the final layout.

.. image:: signoff-2.png

2 Verdict
=========

The command ended with::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          14 of 14 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdec: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The kit's extra DRC rules were left out (``[decks] extra_rules = false``), as
a release of over 10,000 cells does. The project's own checks passed on the
same layout::

    check_floorplan: 6 passed, 0 failed
    SCAN PASS 1331 bits checked
    XCHECK PASS 200 cycles, control outputs known
    clk: 5017 pins, insertion delay 2.779 ns, mean 2.619 ns, skew 0.295 ns
    axi_aclk: 155 pins, insertion delay 2.644 ns, mean 2.639 ns, skew 0.011 ns
    1238 hold buffers, 14802 um2 of 582575 um2 of cells, 2.54% (budget 6%)
    check_slew: 104810 pins, worst 0.721 ns, limit 0.80 ns, 10655 pins on tied nets left out

3 Figures
=========

The table below compares the main figures with run signoff-1.

=================================== ============== ==============
Figure                              signoff-1      signoff-2
=================================== ============== ==============
setup slack, func, slow (ns)        +0.570         +0.692
hold slack, func, fast (ns)         +0.052         +0.059
setup slack, shift, slow (ns)       +8.807         +9.071
clock latency, clk (ns)             2.72           2.72
clock skew, clk (ns)                0.29           0.29
worst slew, sign-off (ns)           1.643          within 1.2
hold buffers (% of cell area)       2.50           2.54
power, workload (mW)                26.3           26.4
static IR drop (%)                  0.19           0.20
placed cells                        33,938         33,408
utilization (%)                     54.7           54.6
DRC and router violations           0, 0           0, 0
failed checks                       4              0
=================================== ============== ==============

4 Open points
=============

Global routing ends 28 tracks over the adjusted capacity on 26 edges, all
with free tracks, after the tie cells of the rebuilt trees join the
incremental route; detailed routing is clean. The 0.8 ns slew check of the
project leaves out the 10,655 pins of nets that tie cells hold, which the
router's repair does not size; sign-off's electrical check covers them at
1.2 ns. The IR drop is fed at both die edges of every TopMetal2 strap and
not over the block's interior. The B step has not been started.
