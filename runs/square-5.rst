.. ============================================================================
.. square-5.rst    Square derivative with the adopted clock and spares
.. ============================================================================

============================================================
Square derivative with the adopted clock and spares (square-5)
============================================================

1 Run
=====

``make GRADE=square grade`` built the derivative at commit 38fe674 (the
flow of run square-4 with a clock slew aim of 0.22 ns) from synthesis to
GDS with spares, at 8 threads, and ``make square-checks`` judged it. A
first build of the same settings before two commits that only moved code
gave the same final DEF to the byte. The table below follows the build
stage by stage beside the A step (release 1.4 build).

================================== ================== ==================
Figure                             A step             square-5
================================== ================== ==================
HPWL, global, detailed placement   2.217, 2.643 m     2.468, 2.830 m
setup at placement                 +0.45 ns           +0.55 ns
tree latency, skew at placement    1.754 - 1.986 ns,  1.734 - 1.943 ns,
                                   232 ps             209 ps
leaf buffers, tree wire            507, 146 mm        515, 140 mm
hold buffers at the tree           508 (1.02%)        329 (0.65%)
global route wire length           3.611 m            3.865 m
global route overflow              7 tracks on 7      8 tracks on 7
                                   edges              edges
setup, hold after global route     +0.65, +0.10 ns    +0.60, +0.10 ns
routed wire length                 2.944 m            3.169 m
router violations                  0                  0
spare cells                        877 (69 groups)    904 (72 groups)
================================== ================== ==================

Global route left its overflow beside the spine's east edge; the tightest
gcell (1,166 to 1,195 um, 878 to 907 um) was at 100% of what detailed
routing can fill, and every edge over capacity had free tracks. The
pictures are ``runs/square-5-floorplan.png`` (channels yellow, spine green,
keep-outs dark, score pins red, host pins green, test pins violet, clock
and reset pins black), ``runs/square-5.png`` (routed layout, supply wires
hidden) and ``runs/square-5-clock.png`` (clock wires, memory clock pins
red, their nets orange).

2 Own checks
============

Every check of ``make square-checks`` passed, and each failing case
failed::

    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known
      clk: 5399 pins, insertion delay 1.827 ns, mean 1.719 ns, earliest 1.566 ns, skew 0.261 ns
      axi_aclk: 161 pins, insertion delay 1.693 ns, mean 1.683 ns, earliest 1.650 ns, skew 0.043 ns
    PASS clock means
      728 hold buffers, 7143 um2 of 593409 um2 of cells, 1.20% (budget 6%)
    check_slew: 97000 pins, worst 0.666 ns at rebuffer4381/A, limit 0.80 ns, 11417 pins on tied nets left out
    check_reset_timing: slow setup worst slack 5.416 ns at u_axi.core_up_meta$_DFF_P_/D
    check_reset_timing: fast hold worst slack 0.243 ns at u_axi.cfg_start_lm[0]$_DFFE_PP0P_/SCD
    check_floorplan: 8 passed, 0 failed
      narrowest channel 120.96 um, at u_score_in.g_sram\[0\].u_sram.u_macro
    spares: 904 spares (864 in groups), 2.991% of 30221 placed standard cells without fill, bounds 1.5% to 3.0%
    spares: whole group worst 149.5 um at g_set[1].u_set_ctrl.u_sram_0_1.read_data[34]$_DFF_P_ (591.6, 1139.7), nearest g34
    Verdict: EQUIVALENT (spares netlist against the layout's before spares)
    PASS frozen (spares against the routed layout)

The failing cases: the clock check on the placement (no tree), the hold
buffer count with 4,351 delay cells added, the floorplan check on a pin
over the lattice buffer, a memory moved into its channel and a cell
between back-to-back memories, the spare coverage with the groups of the west third taken out, and
the frozen check with a flop, a pin, a supply segment and a route moved.

3 Cells by class
================

The table below counts the placed cells besides spares
(``scripts/cell_classes.py``) beside the A step's.

=================================== ======== ======== ==========================================
Class                               A step   square   Cause of a rise
=================================== ======== ======== ==========================================
clock gates                         727      727      .
clock tree                          606      632      the tree over the square's placement, 515
                                                      leaf buffers against 507
clock padding                       9        4        .
scan flops                          5,543    5,543    .
hold buffers                        1,358    821      .
timing-repair buffers               4,358    4,639    setup repair of the longer wires between
                                                      the spine and the memory rows
scan-enable buffers                 897      897      .
test-mode and tie trees             10       12       tie trees of the square's repairs
tie cells                           1,625    1,667    tie sharing over the square's placement
design repair                       1,349    1,543    slew and fanout repair of the longer nets
synthesis buffers and inverters     3,800    3,619    .
logic                               9,176    9,213    synthesis of the release RTL, whose set
                                                      hash the A step has as an ECO
all besides spares                  29,458   29,317   .
=================================== ======== ======== ==========================================
