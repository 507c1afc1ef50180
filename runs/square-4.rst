.. ============================================================================
.. square-4.rst    Square derivative with the AXI root at its pin
.. ============================================================================

====================================================
Square derivative with the AXI root at its pin (square-4)
====================================================

1 Run
=====

The flow of run square-3 with the AXI root buffer moved beside the
``axi_aclk`` pin after the tree is built (``clock_roots_at_pin`` in
``flow/grade_square.tcl``, ``flow/cts.tcl``) ran to GDS with spares in a
folder of its own (``make GRADE=square BUILD=build/gsquare4``), at 8
threads. Placement was that of run square-3 to the byte; the tree builder
gave the same tree, and the pads were matched after the move.

The table below gives the clock check on the routed and extracted layout
beside run square-3.

=========================== ===================== =====================
Figure                      square-3              square-4
=========================== ===================== =====================
``clk`` insertion, skew     2.049 ns, 0.416 ns    2.040 ns, 0.415 ns
``clk`` registers' mean     1.929 ns              1.925 ns
``axi_aclk`` mean           2.130 ns              1.875 ns
gap, at most 0.1 ns         0.201 ns (FAIL)       0.050 ns (PASS)
setup, hold with spares     +0.64, +0.07 ns       +0.66, +0.07 ns
AXI pad buffers             7                     8
=========================== ===================== =====================

2 Spare cells
=============

The spare plan failed at first::

    spare_plan: 74 logic groups leave no room for hold spares in 880 cells

The cover of the logic cells took 68 groups, and six more went in where
members landed up to 44 um from their targets in the packed spine and left
cells beyond 150 um of a whole group. 74 groups of 12 cells take 888 cells,
more than the A step's budget of 2.9% of the placed cells (880) holds, while
specification section 11 allows 3%. The spare stage of the derivative now
plans with the full 3% (``--share-max 0.030``), which gave::

    logic groups: 74 of 12 cells
    hold and slew clusters: 7, 1 hold endpoint, 6 slew pins
    spares: 909, 2.99% of placed cells

The A step's and the grade's spare plans are unchanged to the byte by the
new option, which they do not pass.

3 Clock slew
============

Three trees were built on this placement, 4 threads each, to bring the
register clock slew of run square-3 back under sign-off's limit. The table
below gives them.

=========== ==================== ========== ============= ============
Slew aim    Latency              Skew       Register slew Leaf buffers
=========== ==================== ========== ============= ============
0.25 ns     1.828 - 2.127 ns     298 ps     236.5 ps      488
0.22 ns     1.734 - 1.943 ns     209 ps     206.5 ps      515
0.20 ns     1.806 - 2.057 ns     251 ps     201.2 ps      521
=========== ==================== ========== ============= ============

The aim of 0.22 ns keeps the A step's 206 ps at the registers, with the
lowest latency and skew of the three, and the derivative takes it for its
sign-off run.
