.. ============================================================================
.. grade-4.rst    130 MHz grade with the clock schedule as released
.. ============================================================================

=============================================================
130 MHz grade with the clock schedule as released (grade-4)
=============================================================

1 Run
=====

The schedule of commit 1a47df5 takes, for each memory, the latest net that
is not later than its target, within the window below the latest register
leaf. ``make grade-130`` built the grade with it at commit c831d9c (the
spare plan's fix, see section 4), in the build tree at 8 threads. Its
sign-off is run signoff-12.

The table below gives the memory clock arrivals as planned and as built:
the planned offset, the offset after the tree (nominal, placement wire
estimate, against the registers' mean of 1.915 ns) and as routed (the clock
check on the extracted layout with spares, against 1.769 ns), and the read
slack as routed (slow corner, with variation).

==================================== ========= ========= ========= ========= ===
Memory clock pins                    Planned   Tree      Routed    Read      Up
==================================== ========= ========= ========= ========= ===
``u_score_in`` 0, A_CLK and B_CLK    -0.33     -0.362,   -0.430    +0.481    2
                                               -0.354
``u_score_in`` 1, A_CLK and B_CLK    -0.34     -0.344,   -0.427,   +0.423    2
                                               -0.333    -0.428
``u_lattice`` A_CLK                  -0.14     -0.192    -0.267    +0.473    1
``u_lex_store.u_sram_0`` A_CLK       -0.22     -0.373    -0.399    +0.369    2
``u_lex_store.u_sram_1`` A_CLK       -0.11     -0.200    -0.207    +0.342    1
``u_lm_unit.u_sram_arc`` A_CLK       -0.09     -0.121    -0.120    +0.286    1
==================================== ========= ========= ========= ========= ===

Every scheduled pin came earlier than planned, by the rule, and the routed
tree came earlier again for the pins on higher nets: the registers' latest
leaf fell from 2.063 ns (tree stage) to 1.881 ns, the score memories' pins
from 1.553 to 1.339 ns. The window held by 0.008 ns as routed, so the
0.05 ns kept for routing was nearly used. The LM arcs memory's read kept
+0.286 ns, below the 0.35 ns that its offset was derived for, because the
grade's own placement of that read path differs from run grade-1's.

2 Results
=========

The table below gives the figures by stage (the flow's constraints) and as
routed with spares (the project's checks and ``scripts/macro_paths.tcl``).

=================================== ============ ============ ============
Figure                              grade-1      grade-2      grade-4
=================================== ============ ============ ============
setup after the tree                +0.06 ns     +0.16 ns     +0.21 ns
hold buffers after the tree         521          446          487
setup at global route               +0.04 ns     +0.38 ns     +0.32 ns
setup routed, flow                  0.00 ns      +0.41 ns     +0.12 ns
hold routed, flow (fast)            +0.07 ns     +0.07 ns     +0.07 ns
register leaves, spread             not run      0.284 ns     0.273 ns
memory pins, earliest before the    not run      0.549 ns     0.542 ns
latest register leaf
skew over every clock pin           not run      0.549 ns     0.542 ns
insertion delay, latest             not run      1.884 ns     1.881 ns
hold buffers, share of cell area    not run      1.41%        1.50%
=================================== ============ ============ ============

The worst paths before the schedule (run grade-1) and with it, at both
corners, with sign-off's functional constraints::

    grade-1  setup slow  +0.026 ns  u_token_feed.head$_DFFE_PP0P_/Q to u_token_feed.stage_cost[15]$_DFFE_PP_/D
    grade-1  hold  fast  +0.070 ns  g_set[0].u_set_ctrl.compare_token[30]$_DFF_P_/Q to g_set[0].u_set_ctrl.u_sram_0_1.u_macro/A_DIN[30]
    grade-4  setup slow  +0.121 ns  u_token_feed.head$_DFFE_PP0P_/Q to u_token_feed.stage_cost[15]$_DFFE_PP_/D
    grade-4  hold  fast  +0.073 ns  g_set[0].u_set_ctrl.compare_token[58]$_DFF_P_/Q to g_set[0].u_set_ctrl.u_sram_0_1.u_macro/A_DIN[58]
    grade-4  clk to axi_aclk setup +4.171 ns, hold +0.157 ns; axi_aclk to clk setup +1.283 ns, hold +0.169 ns

3 The token feed path
=====================

With the reads at +0.29 ns and more, the worst path is the token feed's
head select, which fans out through seven buffers before about 25 levels of
logic to ``stage_cost[15]``, whose clock comes from a synthesized gate 0.15
ns ahead of the head register's. Its routed slack was +0.026 ns in grade-1,
+0.85 ns in grade-2 and +0.121 ns here: the buffer tree of the head select
differs from one placement to the next (data arrival 8.83 ns here against
8.12 ns in grade-2). At global route it read +0.32 ns, and detailed routing
took 0.2 ns. A setup margin of 0.2 ns for the repair after the tree and at
global route was tried (build folder ``build/g130b``, not committed): it
gave +0.14, +0.32 and +0.11 ns at the three stages, because the path
already had more than 0.2 ns at global route, so it was not adopted.

4 Spare plan
============

The first build of this layout stopped in the spare plan::

    spare_plan: 71 logic groups leave no room for hold spares in 877 cells

The grade needs 71 logic groups for the 150 um reach, and with them the
eight slew clusters of the A step's plan no longer fit under 2.9% of the
placed cells. The plan now gives up the slew pins of lowest transition in
that case (commit c831d9c): the grade has 876 spares, 852 in 71 groups, one
hold spare and seven slew spares. The pictures are ``runs/grade-4.png``
(routed layout) and ``runs/grade-4-clock.png`` (clock wires in blue, the
nets of memory clock pins in orange, the pins in red).
