.. ============================================================================
.. signoff-11.rst    A-step sign-off with spare cells
.. ============================================================================

=============================================
A-step sign-off with spare cells (signoff-11)
=============================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
323d06b at 8 threads, with the B step (run eco-5). The 1.1 flow rebuilt the
database of run signoff-9 from the frozen RTL. The set hash ECO ran again
with every clock net held and no new cell under a held wire (review finding
39), and ``make eco-spares`` put 877 spare cells into its routed database
(specification, section 11). The first picture shows the final layout. The
second marks the spares by kind: logic group cells in blue, group flops in
green, tie cells in grey, hold spares in orange and slew spares in purple,
over the standard cells in light grey and the memories in blue-grey. The
third marks the cells of the set hash ECO in red.

.. image:: signoff-11.png

.. image:: signoff-11-spares.png

.. image:: signoff-11-eco.png

2 Verdict
=========

::

    SIGNOFF PASS vdec: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed (ports, clock_tree, pins, pin_order,
                       outline, layer/TopMetal1, layer/TopMetal2), spare flops
                       listed under except
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed      23.59 mW on test=workload
    PASS  ir           2 of 2 items passed      0.162 % at most
    figures: cells_added=995 cells_removed=46 cells_resized=24 cells_moved=9
             nets_rerouted=661 placed_cells=30335
    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known
    clk: 5399 pins, insertion delay 2.004 ns, mean 1.818 ns, earliest 1.618 ns,
    skew 0.386 ns
    1234 hold buffers, 13289 um2 of 594985 um2 of cells, 2.23% (budget 6%)
    check_slew: 97403 pins, worst 0.671 ns at u_lm_unit.out_hash[7]$_DFFE_PP_/D
    check_reset_timing: slow setup worst slack 5.248 ns
    check_reset_timing: fast hold worst slack 0.235 ns

Sign-off's frozen check compares the layout with the 1.1 layout, so its
added cells are the 118 of the set hash ECO and the 877 spares. Without the
``except`` entry for the spare flops, its clock tree item failed with 69
changes in a trial run (``spare_g00_flop (added)`` and 68 more): it counts
every new flop, although these are on no clock net. The entry gives that
reason in the configuration.

3 Set hash ECO with every clock net held
========================================

The patch is the same as in run signoff-10. Its placement now fills every
free site under a held Metal1 wire or a clock net's Metal2 wire with a dummy
cell while the new cells are legalized::

    func_diff: 1020 endpoints changed, 79 cells added, 46 removed
    ECO: 79 cells placed, 368 nets to route again
    ECO: route round 1 leaves 4 violations
    ECO: route round 2 leaves 0 violations
    eco: 118 added, 46 removed, 9 moved (9 of them resized), 15 resized in place
    eco: 188 changed, 0.64% against a budget of 1%
    frozen: 229 nets touched, 30207 untouched, of which 0 routed again
    frozen: 0 clock nets with changed pins
    frozen: 1453 nets left free beside changed cells, 93 of them untouched and
            routed again
    hash_paths: slow setup worst slack 1.120 ns at u_frame_ctrl.state[2]$_DFFE_PP0P_/D
    hash_paths: fast hold worst slack 0.343 ns at u_lm_unit.out_hash[3]$_DFFE_PP_/D

No clock net was routed again; in run signoff-10 the route freed
``clknet_leaf_56_clk`` and rerouted it. The frozen check now fails on that
layout::

    FAIL frozen: clock net clknet_leaf_56_clk kept its connections but was
         routed again

The table below compares the lane access-cost path, the worst setup path, in
the 1.1 layout and the ECO layout (``make func-path-compare``, sign-off's
constraints, slow corner).

================================= ========= ========= ========= =========
Figure (ns)                       1.1       1.2       1.3       1.3 - 1.1
================================= ========= ========= ========= =========
slack                             +0.437    +0.349    +0.385    -0.052
launch clock arrival              1.984     2.007     2.015     +0.030
capture clock arrival             10.024    10.043    10.046    +0.022
data path delay                   7.083     7.168     7.128     +0.044
================================= ========= ========= ========= =========

Every net of the path kept its route. Coupling onto its data nets from nets
that the ECO reconnected (``_11924_``, ``_11939_`` and others) rose by 4.6
fF and from new nets by 2.0 fF, and onto the clock nets that launch and
capture share by 43 fF from reconnected and new nets and 14 fF from nets
routed again (review finding 40).

4 Spare cells
=============

::

    placed cells before spares: 29458
    logic groups: 69 of 12 cells
    hold and slew clusters: 15, 11 hold endpoints, 8 slew pins
    spares: 877, 2.89% of placed cells
    distance from plan to free site: median 6.2 um, largest 67.4 um
    Spares: 877 cells
    ECO: 30439 routed nets held, 0 beside changed cells left free
    ECO: route round 1 leaves 0 violations
    spares: whole group worst 150.0 um at fanout10878 (2139.4, 523.5), nearest g27
    spares: whole group 99th percentile 139.8 um, limit 150.0 um
    PASS spares
    frozen: 0 nets left free beside changed cells, 0 of them untouched and
            routed again
    PASS frozen
    Verdict: EQUIVALENT (exit 0) ... register by register  (spares-equiv)

The table below gives the logic cells and groups by region (4 by 2 parts of
the die, ``build/spares/coverage.csv``).

=============== =============== =========== ====== ============= ==========
x (um)          y (um)          logic cells groups cells a group worst (um)
=============== =============== =========== ====== ============= ==========
0 to 720        0 to 726        616         6      103           147.3
720 to 1440     0 to 726        6,836       13     526           147.2
1440 to 2161    0 to 726        7,391       15     493           150.0
2161 to 2881    0 to 726        2,353       10     235           145.9
0 to 720        726 to 1452     1,082       7      155           145.7
720 to 1440     726 to 1452     6,503       8      813           149.9
1440 to 2161    726 to 1452     4,235       7      605           145.9
2161 to 2881    726 to 1452     442         3      147           149.2
=============== =============== =========== ====== ============= ==========

The failing cases failed as required::

    FAIL spares: 5500 of 29458 logic cells have no whole group within 150.0 um
         (groups of the west third taken out)
    FAIL frozen: g_core_reset\[0\].u_copy.copy$_DFF_P_ changed ...   (a flop moved)
    FAIL frozen: 1 pins changed
    FAIL frozen: power grid wiring changed on VDD
    FAIL frozen: net _00001_ kept its connections but was routed again

5 Figures
=========

================================== ============== ==============
Figure                             signoff-10     signoff-11
================================== ============== ==============
placed cells, spares apart         29,455         29,458
spare cells                        none           877
setup slack, func, slow (ns)       +0.348         +0.384
hold slack, func, fast (ns)        +0.072         +0.072
recovery / removal (ns)            +4.103 / 0.202 +4.095 / 0.206
workload power (mW)                23.59          23.59
leakage, typical (uW)              .              11.03 (spares 0.15)
cell area (um2)                    582,647        594,985
clk insertion / skew (ns)          2.001 / 0.390  2.004 / 0.386
IR drop                            0.162%         0.162%
================================== ============== ==============

6 Notes
=======

The spare groups' members landed a median of 6.2 um from their targets.
After the cover's 61 groups, 8 groups were added where a cell lay beyond
150 um, which left 34 cells for hold and slew spares under the 2.9% that
the plan allows itself. The worst cell lies exactly at 150.0 um from its
nearest whole group.
