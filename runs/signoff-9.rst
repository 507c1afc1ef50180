.. ============================================================================
.. signoff-9.rst    A-step sign-off of the power and area recovery
.. ============================================================================

=========================================================
A-step sign-off after power and area recovery (signoff-9)
=========================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
74af5d2 at 8 threads, with the B step (run eco-3). Synthesis gated 3,405
bits with 721 gates, and the equivalence of the placed netlist with the RTL
was proved with the gates taken as the enables of their flops. The RTL is the frozen RTL
of release 1.0. The run differs from run signoff-8 in five flow changes:
clock gates inferred by synthesis on every bank of four or more enable
registers, with their test enables joined to ``scan_en``; constant pins shared
out to tie cells by location; the scan-enable tree cut by the fanout limit;
one clock tree a port, built from the pin with no root padding; and the
synthesis constraints that allow the gating (specification, sections 6.1,
6.3, 6.4, 7.4 and 9.4). The picture shows the final layout.

.. image:: signoff-9.png

2 Verdict
=========

::

    SIGNOFF PASS vdec: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record
    check_floorplan: 6 passed, 0 failed
    Scan: 721 clock gate test enables joined to scan_en
    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known
    clk: 5399 pins, insertion delay 1.998 ns, mean 1.802 ns, earliest 1.601 ns,
    skew 0.397 ns
    axi_aclk: 161 pins, insertion delay 1.778 ns, mean 1.772 ns, skew 0.012 ns
    1204 hold buffers, 13067 um2 of 581956 um2 of cells, 2.25% (budget 6%)
    check_slew: 96572 pins, worst 0.662 ns at _24186_/S, limit 0.80 ns
    check_reset_timing: slow setup worst slack 5.244 ns
    check_reset_timing: fast hold worst slack 0.235 ns
    FAIL hold buffers: 12.00% of the cell area, over 10%   (hold-check-fault,
    on the layout with 3,951 delay cells added, as required)

3 Figures
=========

The table below compares the main figures with run signoff-8 (release 1.0).

=================================== ============== ==============
Figure                              signoff-8      signoff-9
=================================== ============== ==============
synthesized cells                   25,671         20,609
placed cells                        37,669         29,386
die (um)                            2,898.24 x     2,880.96 x
                                    1,462.86       1,451.52
die area (um2)                      4,239,719      4,181,771
power, workload (mW)                33.8           23.6
setup slack, func, slow (ns)        +0.268         +0.437
hold slack, func, fast (ns)         +0.077         +0.072
recovery slack, worst, slow (ns)    +2.289         +4.079
removal slack, worst, fast (ns)     +0.268         +0.195
clock gate setup, slow (ns)         not inferred   +0.891
clock gate hold, fast (ns)          not inferred   +0.245
clock insertion, own check (ns)     2.791          1.998
clock skew, own check (ns)          0.256          0.397
own slew check, worst (ns)          0.676          0.662
hold buffers (% of cell area)       2.19           2.25
global route, first / after repair  3 / 0 tracks   9 / 0 tracks
static IR drop (%)                  0.23           0.16
frame cycles, two lanes             1,281          1,281
DRC and router violations           0, 0           0, 0
=================================== ============== ==============

The table below gives the placed cells by class (``scripts/cell_classes.py``
on the final DEF).

=============================== ========== ==========
Class                           signoff-8  signoff-9
=============================== ========== ==========
logic                           14,619     9,154
scan flops                      5,543      5,543
clock gates                     6          727
clock tree                      1,004      606
clock padding                   80         9
hold buffers                    1,543      1,327
timing-repair buffers           5,153      4,359
scan-enable buffers             1,170      897
test-mode and tie trees         627        10
tie cells                       3,333      1,625
design repair                   1,118      1,341
synthesis buffers and inverters 3,473      3,788
total                           37,669     29,386
=============================== ========== ==========

The table below gives the workload power by group (``scripts/power_split.py``
on sign-off's ``power/instances.tsv``).

=============================== ========== ==========
Group (mW)                      signoff-8  signoff-9
=============================== ========== ==========
clock tree and padding          8.180      4.669
clock gates                     0.018      1.374
flops                           16.527     8.807
SRAM 1P 256x64 (8)              2.981      2.980
SRAM 2P 512x32 (2)              2.768      2.768
SRAM 1P 512x64 (3)              0.770      0.769
SRAM 1P 256x32 and 512x32       0.017      0.017
timing-repair buffers           1.289      1.126
other buffers and hold buffers  0.598      0.500
logic                           0.668      0.550
total                           33.816     23.561
=============================== ========== ==========

4 Causes and notes
==================

The flops' power halved because 3,404 of the 3,737 enable flops now sit
behind a gate that stops their clock while their enable is off; the gates
themselves draw 1.374 mW. The clock tree is smaller (606 buffers for 1,084
with padding) because each gate drives its four or five flops directly and
no root is padded. Logic fell by 5,465 cells, the feedback multiplexers of
the gated banks. Tie cells fell from 3,333 to 1,625 and the tie and test-mode
trees from 627 to 10, once every constant net was shared out and kept whole;
synthesis' two tie cells had fed 1,843 buffers and inverters, which the
sharing removes.

The timing-repair buffers (4,359) spread over 2,361 driving nets, select
and data nets of wide multiplexers that cross the die. A trial placement in
which the timing-driven placer kept none of its repairs had the slew repair
add 3,628 buffers in their place, at the same count of placed cells (26,811
against 26,831 before the tree), so their number follows fanout and wire
length, not a repair margin. The first global route left 9 tracks over the
adjusted capacity on 8 edges, all with free tracks; the route after repair
left none (``8_1_route_repair.log``).

The worst setup path is now a lane's access cost, and the worst hold is
the read enable of a score memory::

    setup, slow  +0.437  g_lane[1].u_lane.held_valid$_DFF_PP0_/Q
                         -> g_lane[1].u_lane.access_cost[10]$_DFF_P_/D
    hold, fast   +0.072  u_score_in.frames_held[0]$_DFF_PP0_/Q
                         -> u_score_in.g_sram[0].u_sram.u_macro/B_REN

The AXI tree is still matched to the core tree's mean latency at its port
(8 buffers, and 1 after global routing); the core tree has no padding.
