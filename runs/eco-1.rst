.. ============================================================================
.. eco-1.rst    B-step ECO on the signed-off A-step layout
.. ============================================================================

=====================================
B-step ECO and its sign-off
=====================================

1 Run
=====

The B step adds the industrial grade: hold uncertainty 0.06 ns at both
corners and 0.8 ns of maximum transition on core nets, with the RTL, the
clock tree, the memories, the flops and the pins frozen and at most 4% of the
standard cells added, resized or moved. ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of commit 62d6212 built it on the A-step database of
run signoff-5 with ``eco/b_step.tcl`` and ran ``signoff/vdec_b.toml``, whose
limits are the A step's with the two B-step values and whose ``[frozen]``
table starts from the A-step DEF. The picture shows the ECO layout.

.. image:: eco-1.png

2 Script
========

The script reads the routed A-step database with the A-step parasitics at
both corners and the B-step constraints (``constraints/vdec_b.sdc`` on top of
the flow constraints). It marks every flop, memory, clock gate and cell on a
clock net as not to be touched, removes the fill, repairs slew and
capacitance with the flow's 20% margin and hold to a 0.02 ns margin on the
routed wires, and legalizes with every unchanged cell locked. Only the nets
of new or resized cells lose their wires; incremental global routing and
detailed routing then reconnect them, and fill goes back in.

3 Verdict
=========

::

    SIGNOFF PASS vdec_b: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    ECO: 83 cells new or resized, 162 nets to route again
    eco: 69 added, 14 resized, 0 moved, 0 removed
    eco: 83 changed, 0.25% against a budget of 4%
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register
    check_slew: 101708 pins, worst 0.643 ns at rebuffer4366/A, limit 0.80 ns
    Router violations: 0

4 Figures
=========

The table below compares the B-step layout with the A-step layout that it
starts from. Sign-off's frozen check counts 2 cells as moved, which
legalization shifted beside new buffers; the project's budget check compares
placements from the two DEF files and counts none.

=================================== ============== ==============
Figure                              signoff-5      eco-1
=================================== ============== ==============
hold uncertainty (ns)               0.04           0.06
hold slack, func, fast (ns)         +0.037         +0.065
hold slack, func, slow (ns)         +0.183         +0.208
setup slack, func, slow (ns)        +0.273         +0.285
worst slew, own check (ns)          0.834          0.643
placed cells                        32,981         33,050
cells added, resized, moved         .              69, 14, 2
hold buffers (% of cell area)       2.58           2.64
clock skew, clk (ns)                0.26           0.26
power, workload (mW)                27.9           27.9
DRC and router violations           0, 0           0, 0
=================================== ============== ==============

5 Notes
=======

The project's clock check counts hold buffers by the names that the A-step
flow gives them, so it does not see the 50 that the ECO adds. Those were
counted from the ECO DEF and the kit's LEF by hand for the table: 363 um2,
which brings the share from 2.57% to 2.64% of the cell area. Slew repair
worked on the A-step parasitics, and sign-off's electrical check on fresh
extraction passed at 0.8 ns. The equivalence proof compares the ECO netlist
with the A-step netlist flop by flop, with the scan inputs held in functional
mode.
