.. ============================================================================
.. metal-1.rst    Trial of a metal-only functional change
.. ============================================================================

=================================================
Trial of a metal-only functional change (metal-1)
=================================================

1 Run
=====

``make eco-metal`` and its checks ran in the build tree at commit 0fa34ee,
on the A-step layout with spares that the same files build (run
signoff-11), at 4 threads. The trial patch ``tests/eco_metal/trial.patch``
joins two own mutants: the 1.1 set hash in both lanes and the loader's
lexicon request register without its reset. It is not shipped
(specification, section 13).

2 Results
=========

::

    func_diff: 127 endpoints changed, 21 cells added, 44 removed
    spares used                37  (8 xnor2, 7 a21oi, 7 nor2, 6 mux2, 6 nand2, 3 inv)
    groups used                10
    outputs let go             18
    farthest load              507.5 um
    farthest driver            583.4 um
    ECO: clock nets opened: none
    ECO: 91 nets to route again
    ECO: route round 1 leaves 5 violations
    ECO: route round 2 leaves 0 violations
    ECO: antenna violations 1 before the bridges, 0 after
    ECO: 154111 cells, fill included, kept in master, place and orientation
    ECO: 0 setup and 0 hold endpoints miss through the patch
    metal_paths: slow setup worst slack 4.112 ns at g_lane[1].u_lane.queue_entry[256]$_DFFE_PP_/D
    metal_paths: fast setup worst slack 6.699 ns at g_lane[1].u_lane.queue_entry[256]$_DFFE_PP_/D
    metal_paths: slow hold worst slack 1.032 ns at g_lane[0].u_lane.queue_entry[380]$_DFFE_PP_/D
    metal_paths: fast hold worst slack 0.363 ns at g_lane[0].u_lane.queue_entry[380]$_DFFE_PP_/D
    PASS  frozen       6 of 6 items passed  (ports, clock_tree, pins, pin_order,
                       outline, base_layers)
    Verdict: EQUIVALENT (exit 0) ... mode replace    (trial netlist, patched RTL)

The register ``u_loader.ld_lex_req`` keeps its cell; its clear is tied high
through the spare inverter ``spare_g61_inv`` (one of the three inverters),
the register's name in the new netlist having been paired with the layout's
first. The testbench runs that kill the two mutants (sets, workload and
reset_core) fail on the patched RTL and on the trial netlist with the same
errors (20, 20 and 6), and pass on the 1.2 RTL and on the A-step netlist.

The failing cases failed as required::

    Verdict: INCONCLUSIVE (exit 2), suspect: spare_g22_xnor2 (sg13g2_xor2_1)
                                        (one spare XNOR2 of the patch made XOR2)
    FAIL metal bench: on the trial copy the failing runs are [], expected [...]
                                        (the A-step netlist in the trial's place)
    FAIL metal_paths: ... setup         (a whole period of setup uncertainty)

No path through the patch missed, so the repair changed nothing. Run on a
copy with 4.5 ns of setup and 0.45 ns of hold uncertainty
(``make metal-repair-trial``), 5 setup endpoints and 1 hold endpoint of the
patch missed, and 3 spare strong buffers mended them::

    ECO: 5 setup and 1 hold endpoints miss through the patch
    ECO: repair used 3 spares, 0 misses left open
    metal_paths: slow setup worst slack 0.392 ns  (at 4.5 ns uncertainty)
    metal_paths: fast hold worst slack 0.017 ns   (at 0.45 ns uncertainty)

3 Notes
=======

The flow's report of the whole design reads 0.07 ns of setup slack after
the trial against 0.09 ns on the A step, on a path outside the patch. Its
cause, coupling from the patch's new wires beside held wires, is read in
section 4. A form with a spare flop in place of the register
(``METAL_FLOPS=spare``) routed clean on ``clknet_leaf_100_clk``, but its
equivalence proof ended undecided and sign-off's frozen clock tree counted
the joined flop, so it is not the default.

4 Setup slack outside the patch
===============================

The trial lowers the setup slack of paths whose cells and wires it leaves
as they were. The flow's report of the whole design gives the worst setup
slack at a clock gate enable::

    A step   clockgate$_619/GATE (sg13g2_slgcp_1)    9.50    9.41    0.09 (MET)
    trial    clockgate$_619/GATE (sg13g2_slgcp_1)    9.50    9.43    0.07 (MET)

That path starts at the core reset copy ``g_core_reset[0].u_copy`` and
passes the clear arc of ``u_frame_ctrl.start_lex[3]``, which the flow times
and sign-off does not. With sign-off's functional constraints and the clear
arcs left out (``COMPARE_SDC=constraints/vdec_func.sdc``,
``COMPARE_RESET_ARCS=0``), the worst setup path of both layouts at the slow
corner is the lane access-cost path from ``g_lane[1].u_lane.held_valid`` to
``g_lane[1].u_lane.access_cost[10]``, and it loses 0.0204 ns. Both paths
were read with ``scripts/path_compare.tcl`` on the final DEF and SPEF of the
A step with spares and of the trial, and compared by ``scripts/path_diff.py``
with both DEF files. The clock gate path was read with the flow's
constraints, its clear arcs timed and ``COMPARE_TO`` at its endpoint. Neither path passes a spare of the patch, and every net
on either path keeps the wire that it has on the A step.

The table below gives the figures of the lane access-cost path.

============================== ======= ======= =======
Figure (slow corner)           A step  Trial   Change
============================== ======= ======= =======
slack (ns)                     +0.3837 +0.3633 -0.0204
data path delay (ns)           7.1292  7.1435  +0.0143
delay of ``rebuffer7209`` (ns) 0.2985  0.3112  +0.0127
slew at the flop's D pin (ns)  0.2557  0.2732  +0.0175
library setup time (ns)        0.3879  0.3939  +0.0060
load of ``net7209`` (fF)       39.26   42.07   +2.81
coupling of ``net7209`` (fF)   0.00    4.16    +4.16
launch clock arrival (ns)      2.0148  2.0157  +0.0009
capture clock arrival (ns)     10.0460 10.0468 +0.0008
============================== ======= ======= =======

The last net of the path, ``net7209``, runs on Metal3 from ``rebuffer7209``
(an sg13g2_buf_1) to the flop. The patch's new net ``eco_metal_net_0``,
which carries the 1.1 hash term from ``spare_g42_xnor2`` to
``g_lane[0].u_lane.queue_entry[372]``, was routed on the adjacent track
(0.42 um) beside it for 33.6 um, between x = 989.3 and 1,022.9 um. On the A
step no coupling of ``net7209`` was above the extractor's 0.1 fF threshold.
After the trial it has 4.16 fF to ``eco_metal_net_0``. Part of its ground
capacitance has gone into that coupling, so its load rises by 2.81 fF. The
timer counts coupling as load to ground. The weak buffer is 0.0127 ns
slower, and its slower edge takes 0.0060 ns more setup time at the flop.
The wire adds 0.0003 ns and the other nets of the data path 0.0013 ns, while
the clock changes cancel::

    A step
         1   39.2620    0.2556    0.2985    9.1396 ^ rebuffer7209/X (sg13g2_buf_1)
                        0.2557    0.0044    9.1440 ^ g_lane[1].u_lane.access_cost[10]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                 -0.3879    9.5277   library setup time
                                            0.3837   slack (MET)
    trial
         1   42.0699    0.2731    0.3112    9.1545 ^ rebuffer7209/X (sg13g2_buf_1)
                        0.2732    0.0047    9.1592 ^ g_lane[1].u_lane.access_cost[10]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                 -0.3939    9.5225   library setup time
                                            0.3633   slack (MET)

The flow's clock gate path loses 0.0214 ns (+0.0934 against +0.0720 ns) in
the same way. Three of its held nets gained coupling to lane 1 score nets
that the patch extended to spare inputs in groups g22 and g32, and their
slower edges add delay in the cells after them (0.0204 ns of data path in
all, and 0.0017 ns of launch clock). Two clock nets gained coupling as
well. The leaf ``clknet_leaf_0_clk`` took 2.29 fF from ``eco_func_net_21``,
which the trial drives from ``spare_g44_a21oi``, and it lies on both the
launch and the capture branch, so its 0.0004 ns cancels. The leaf
``clknet_leaf_13_clk`` is on the launch branch of the clock gate path alone.
The table below lists every coupling of more than 0.5 fF that the trial
added to the two paths. Each is new wire on the track next to a held wire.

====================== ==================================== ============== =========== ============= =================
Path net               Neighbour                            Layer          Beside (um) Coupling (fF) Driver delay (ns)
====================== ==================================== ============== =========== ============= =================
``net7209``            ``eco_metal_net_0``                  Metal3         33.6        4.16          +0.0127
``net5232``            ``g_lane[1].u_lane.score_lm[1]``     Metal3         28.3        3.21          +0.0036
``net7198``            ``g_lane[1].u_lane.score_target[2]`` Metal3         25.4        3.20          +0.0039
``net6708``            ``g_lane[1].u_lane.score_target[8]`` Metal3, Metal2 19.1        2.24          +0.0032
``clknet_leaf_0_clk``  ``eco_func_net_21``                  Metal4         26.0        2.29          +0.0004
``clknet_leaf_13_clk`` ``g_lane[0].u_lane.score_lm[2]``     Metal4         5.9         0.53          +0.0003
====================== ==================================== ============== =========== ============= =================

The neighbours are all among the 91 nets that the ECO routed again. The
DEF comparison finds 20 new nets and 71 whose pins changed, the count that
the log gives. None of the path nets is one of them, nor one of the 9 nets that the first round's
violations freed. Across the whole layout, the only net whose wire changed
with the same pins is ``_06396_``, which such a violation freed. The held
routes therefore stayed in place, and the slack is lost to the new wire
that the patch's nets laid beside them. A listing of every setup endpoint
under 1 ns of slack with the same settings (353 in each layout) shows 11
endpoints that lose more than 0.005 ns, all of them access-cost bits of the
two lanes, and 8 that gain as much, up to 0.0228 ns at
``g_lane[1].u_lane.access_cost[8]``, whose cause was not examined.

The slack stays met, and nothing here changes the layout. A wider spacing
for the patch's routes beside held wires was not tried. The timer grounds
the coupling, so no crosstalk delay was computed. Hold and the fast corner
were not compared, and the listing of endpoints came from a timer script
outside the repository with the same settings as the path comparison.
