.. ============================================================================
.. signoff-10.rst    A-step sign-off of the set hash ECO
.. ============================================================================

==================================================
A-step sign-off of the set hash ECO (signoff-10)
==================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
218b350 at 8 threads, with the B step (run eco-4). The 1.1 flow rebuilt the
database of run signoff-9 from the frozen RTL, with the same figures at
every stage (setup +0.39 ns and hold +0.07 ns in the flow's final report).
``make eco-func`` then synthesized the RTL with the set hash patch,
compared it with the 1.1 layout netlist, and patched the routed database
(specification, section 10). The first picture shows the final layout. In
the second the 79 cells of the patch and the 36 cells of its repair are
marked in red on 14 um squares, over the standard cells in grey and the
memories in blue.

.. image:: signoff-10.png

.. image:: signoff-10-eco.png

2 Verdict
=========

::

    SIGNOFF PASS vdec: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed (ports, clock_tree, pins, pin_order,
                       outline, layer/TopMetal1, layer/TopMetal2: 0 changes)
    PASS  equiv        6 of 6 items passed      (synthesized patched RTL)
    PASS  rtl          6 of 6 items passed      (patched RTL)
    PASS  bench        16 of 16 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed      23.59 mW on test=workload
    PASS  ir           2 of 2 items passed      0.162 % at most
    figures: cells_added=115 cells_removed=46 cells_resized=23 cells_moved=8
             nets_rerouted=455
    SCAN PASS 1377 bits checked
    XCHECK PASS 240 cycles, control outputs known
    clk: 5399 pins, insertion delay 2.001 ns, mean 1.814 ns, earliest 1.611 ns,
    skew 0.390 ns
    1230 hold buffers, 13260 um2 of 582647 um2 of cells, 2.28% (budget 6%)
    check_slew: 96742 pins, worst 0.661 ns at _24186_/S, limit 0.80 ns
    check_reset_timing: slow setup worst slack 5.255 ns
    check_reset_timing: fast hold worst slack 0.235 ns
    eco: 184 changed, 0.63% against a budget of 1%
    PASS frozen
    PASS points: all lie in the fan-out of the 79 patch cells

Each failing case of the checks failed as required::

    FAIL hold buffers: 12.00% of the cell area, over 10%
    FAIL eco: 12042 cells changed, over 267       (against the 1.1 placement)
    FAIL frozen: g_core_reset\[0\].u_copy.copy$_DFF_P_ changed from
         ('sg13g2_sdfrbpq_1', 1045920, 790020, 'N') to (..., 1046400, ...)
    FAIL frozen: 1 pins changed
    FAIL frozen: power grid wiring changed on VDD
    FAIL frozen: net _00001_ kept its connections but was routed again
    Verdict: NOT-EQUIVALENT (exit 1)              (one XNOR of the patch an XOR)
    FAIL points: g_set[0].u_set_ctrl.u_sram_0_0.u_macro.A_ADDR[7] lies outside
         the fan-out of the patch                  (patch of its last cell only)

Sign-off's own count of moved cells (8) includes cells that the repair
resized and the legalizer shifted; the project's budget counts those as
resized.

3 The ECO
=========

The patch compared 16,666 endpoints and found 1,020 whose logic changed,
because the pair bit steers every update. It paired 29 XOR nets of the
layout with those of the new netlist and copied the whole new cone of 9
registers of the LM unit, whose hash reads the LM state that the unit
selects. Every endpoint of the patched netlist then matched the new
netlist in simulation. The table below gives the cells by kind, from the
project's budget check against the 1.1 layout.

=============================== ======= ======= =======
Cell                            Added   Removed Resized
=============================== ======= ======= =======
``sg13g2_xnor2_1``              30      4       0
``sg13g2_xor2_1``               20      29      0
``sg13g2_inv_1``                16      5       0
``sg13g2_a22oi_1``              13      8       0
``sg13g2_buf_1``                36      0       2
``sg13g2_buf_2``, ``buf_4``     0       0       9
``sg13g2_inv_2``, ``inv_4``     0       0       6
delay cells                     0       0       3
``mux2_2``, ``nand2_2``,        0       0       3
``nand2b_2``
total                           115     46      23
=============================== ======= ======= =======

The 36 added buffers are the repair's: 26 hold buffers and 10 for setup and
slew. Resized cells are counted by their new master.

::

    func_diff: 1020 endpoints changed, 79 cells added, 46 removed
    ECO: 79 cells placed, 368 nets to route again
    ECO: 29694 routed nets held, 516 beside changed cells left free
    ECO: route round 1 leaves 15 violations
    ECO: 29701 routed nets held, 699 beside changed cells left free
    ECO: route round 2 leaves 0 violations
    worst slack max -0.61        (patched database, flow timer with clear arcs)
    ECO: 26 hold buffers
    ECO: repair changed 59 cells, 111 nets to route again
    ECO: route round 1 leaves 0 violations
    worst slack max 0.13         (final, flow timer with clear arcs)
    worst slack min 0.07
    eco: 184 changed, 0.63% against a budget of 1%
    frozen: 6900 flops, clock gates, memories and clock tree cells compared
    frozen: 222 nets touched, 30214 untouched, of which 0 routed again
    frozen: 1325 nets left free beside changed cells, 119 of them untouched and routed again

The patched database missed setup by 0.61 ns in the flow's timer, which
times the clear arcs of the flops. The worst path ran from a core reset copy
through the clear of a START_STATE register and the new pair XORs to a lane's
clock gate. The repair on the extracted wires closed it with a margin of 0.2
ns, by sizing and buffering only.

4 Paths through the patch
=========================

``make func-paths`` times every path through an output of the 79 patch
cells on the final layout with the extracted wires, at both corners, with
the sign-off constraints of the ``func`` mode::

    hash_paths: slow setup worst slack 1.105 ns at u_frame_ctrl.state[2]$_DFFE_PP0P_/D
    hash_paths: fast setup worst slack 5.581 ns at u_frame_ctrl.state[2]$_DFFE_PP0P_/D
    hash_paths: slow hold worst slack 1.003 ns at g_lane[0].u_lane.queue_entry[378]$_DFFE_PP_/D
    hash_paths: fast hold worst slack 0.340 ns at u_lm_unit.out_hash[3]$_DFFE_PP_/D

The worst setup path runs from a START_STATE register through two of the new
XNORs of the pair bit into frame control's state::

    Delay    Time   Description
     0.63    2.52 ^ u_frame_ctrl.start_lex[3]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
     0.51    3.02 ^ eco_func_2/Y (sg13g2_xnor2_1)
     0.46    3.49 ^ eco_func_0/Y (sg13g2_xnor2_1)
     0.45    3.94 ^ rebuffer4364/X (sg13g2_buf_1)
     ...                  (16 cells of frame control's state logic)
     0.09    8.39 ^ u_frame_ctrl.state[2]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
             9.49   data required time
             1.11   slack (MET)

The worst hold path through the patch ends at a hash register of the LM
unit, fed by one of its copied cones, with +0.340 ns at the fast corner.

5 Figures
=========

The table below compares the main figures with run signoff-9 (release 1.1).

=================================== ============== ==============
Figure                              signoff-9      signoff-10
=================================== ============== ==============
synthesized cells                   20,609         20,437
placed cells                        29,386         29,455
cell area (um2)                     581,956        582,647
power, workload (mW)                23.6           23.6
setup slack, func, slow (ns)        +0.437         +0.348
hold slack, func, fast (ns)         +0.072         +0.072
recovery slack, worst, slow (ns)    +4.079         +4.103
removal slack, worst, fast (ns)     +0.195         +0.202
clock insertion, own check (ns)     1.998          2.001
clock skew, own check (ns)          0.397          0.390
own slew check, worst (ns)          0.662          0.661
hold buffers (% of cell area)       2.25           2.28
static IR drop (%)                  0.16           0.16
frame cycles, two lanes             1,281          1,304
DRC and router violations           0, 0           0, 0
=================================== ============== ==============

The worst setup path is that of release 1.1, a lane's access cost
(``g_lane[1].u_lane.held_valid`` to ``access_cost[10]``), now at +0.348 ns
against +0.437 ns. None of its cells changed and its last net kept its
route; the cause of the 0.089 ns was not examined. The frame cycles rose
with the new hash and the cases regenerated for it (specification, section
8). The synthesized cell count is that of the patched RTL, whose netlist
sign-off's equivalence check compares with the layout.

The table below gives the placed cells by class (``scripts/cell_classes.py``
on the final DEF) and the workload power by group (``scripts/power_split.py``
on sign-off's ``power/instances.tsv``).

=============================== ========== ========== ========== ==========
Class                           cells,     cells,     mW,        mW,
                                signoff-9  signoff-10 signoff-9  signoff-10
=============================== ========== ========== ========== ==========
logic                           9,154      9,176      0.550      0.579
scan flops                      5,543      5,543      8.807      8.815
clock gates                     727        727        1.374      1.381
clock tree and padding          615        615        4.669      4.713
hold buffers                    1,327      1,354      .          0.089
timing-repair buffers           4,359      4,358      1.126      1.136
design repair                   1,341      1,350      .          0.169
synthesis buffers and inverters 3,788      3,800      .          0.257
scan-enable, tie and test cells 2,532      2,532      0          0
SRAMs                           15 macros  15 macros  6.535      6.452
total                           29,386     29,455     23.561     23.591
=============================== ========== ========== ========== ==========

The 1.1 record gives hold, repair and synthesis buffers together as 0.500
mW; in 1.2 they draw 0.515 mW. The SRAMs draw 0.083 mW less on the
regenerated workload case, and the flops and logic slightly more.

6 Equivalence
=============

::

    func-equiv      Verdict: EQUIVALENT (exit 0): ... mode replace, with
                    registers free ...; clock_gates: as_enables
    func-equiv-fault Verdict: NOT-EQUIVALENT (exit 1)
    func-cut-equiv  cut: 77 pins of build/flow/final/vdec.v driven by eco_cut ports
                    cut: 77 pins of build/func/final/vdec.v driven by eco_cut ports
                    Verdict: EQUIVALENT (exit 0): ... mode strict, register by
                    register
    func-points     Verdict: NOT-EQUIVALENT (exit 1)
                    points: the proof found 1517 differing points and lists 192

The whole comparison of the 1.1 and 1.2 netlists found 1,517 differing
points and listed 192 of them (all memory address and enable pins of the
set controllers), each in the fan-out of the patch. The cut proof compares
the two netlists with each of the 77 pins that the patch moved (81 less the
4 on cells that the patch removed) driven by an input port of its own.
