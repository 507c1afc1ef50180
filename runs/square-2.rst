.. ============================================================================
.. square-2.rst    Square derivative through global route at the A step's skew aim
.. ============================================================================

=============================================================================
Square derivative through global route at the A step's skew aim (square-2)
=============================================================================

1 Run
=====

The flow of commit c6865c6 with the channels sized by the counts by place
of run square-1 (score 287, set 0 769, set 1 1,174, model 874 nets, giving
120.0, 216.9, 331.2 and 246.6 um) ran through the clock tree and global
route, at 8 threads, with the A step's clock settings. The table below
compares it with the A step.

================================== ================== ==================
Figure                             A step             square-2
================================== ================== ==================
HPWL, detailed placement           2.643 m            2.836 m
tree latency at placement          1.754 - 1.986 ns   2.376 - 2.472 ns
tree skew, leaf buffers, wire      232 ps, 507,       95 ps, 897,
                                   146 mm             157 mm
levels to a register               8 - 11             9 - 11
global route wire length           3.611 m            3.885 m
setup, hold after global route     +0.65, +0.10 ns    +0.60, +0.07 ns
================================== ================== ==================

The clock check on the global-route database failed::

    FAIL clock clk: insertion delay 3.108 ns at u_lex_store.u_sram_0.read_data[7]$_DFF_P_/CLK, over 3.0 ns
    FAIL clock axi_aclk: insertion delay 3.089 ns at u_axi_reset_sync.stage1$_DFF_P_/CLK, over 3.0 ns
    FAIL clock means: axi_aclk mean 3.063 ns against clk 2.893 ns, 0.169 ns apart, over 0.1 ns

2 Cause
=======

At the A step's skew aim of 0.1 ns the tree builder balanced the square's
tree to 95 ps, which it did not reach on the A step (232 ps). The path to
the lexicon memory's capture flops went through ten buffers against the A
step's eight, one of them a ``sg13g2_buf_4`` driving 162 fF at 0.49 ns,
and the leaf buffers rose from 507 to 897. The builder's own report gave
the aim that leaves room::

    [INFO CTS-0911] The tree is balanced: 149 ps are kept back ... which takes up the limit of 100 ps. A limit of about 224 ps leaves room.

Two trees were built on this placement with other aims, 4 threads each,
to see how the latency follows the aim. The table below gives them.

=========== ==================== ========== ============
Skew aim    Latency              Skew       Leaf buffers
=========== ==================== ========== ============
0.10 ns     2.376 - 2.472 ns     95 ps      897
0.22 ns     1.849 - 2.100 ns     251 ps     531
0.30 ns     2.053 - 2.374 ns     320 ps     482
=========== ==================== ========== ============

3 Decision
==========

The derivative takes a skew aim of 0.22 ns (``flow/grade_square.tcl``),
which keeps the latest register 0.37 ns earlier than the A step's aim did
and its skew within the 0.6 ns limit with room for routing. The counts by
place followed the floorplan (set 0 rose from 769 to 881 with its channel),
so run square-3 sizes the channels by unit.
