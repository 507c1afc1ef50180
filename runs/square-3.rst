.. ============================================================================
.. square-3.rst    Square derivative routed, with a first sign-off
.. ============================================================================

==========================================================
Square derivative routed, with a first sign-off (square-3)
==========================================================

1 Run
=====

Commit 9fdeadb sized the channels by the counts by unit of run square-1
(score 101, set 0 621, set 1 905, model 1,244 nets: 120.96, 178.2, 259.7 and
356.9 um as placed, the score row rounded up to the next row) and took a
clock skew aim of 0.22 ns (run square-2). ``make GRADE=square grade`` built
it to GDS with spares at 8 threads, and ``make square-checks`` and
``signoff run signoff/vdec_square.toml`` judged it. The table below follows
it stage by stage beside the A step (release 1.4 build).

================================== ================== ==================
Figure                             A step             square-3
================================== ================== ==================
HPWL, detailed placement           2.643 m            2.830 m
tree latency at placement          1.754 - 1.986 ns   1.828 - 2.127 ns
global route wire length           3.611 m            3.865 m
global route overflow, first       7 tracks, 7 edges  3 tracks, 3 edges
setup, hold after global route     +0.65, +0.10 ns    +0.37, +0.10 ns
routed wire length                 2.944 m            3.175 m
router violations                  0                  0
setup, hold, flow's final report   +0.39, +0.07 ns    +0.64, +0.07 ns
spare cells                        877 (69 groups)    881 (70 groups)
================================== ================== ==================

The worst setup path after global route is ``scan_en`` in the functional
mode, from the southwest pin to the lexicon memories' capture flops, 1.4 to
2.0 mm away; the routed layout meets it with +0.64 ns. Global route left
its overflow at the spine's east edge, beside the token and lexicon rows
(gcells at x 1,216 to 1,245 um, y 475 to 943 um), and every edge over
capacity had free tracks.

2 Checks
========

The project's checks passed but one: scan shift through all 1,377 bits,
the four-state reset check, slew, reset timing, the floorplan and scan
check with its failing cases, hold buffers (877, 1.54% of the cell area),
the spare checks, and the core tree::

    PASS clock clk
      clk: 5399 pins, insertion delay 2.049 ns, mean 1.928 ns, earliest 1.633 ns, skew 0.416 ns
    FAIL clock means: axi_aclk mean 2.130 ns against clk 1.929 ns, 0.201 ns apart, over 0.1 ns

Sign-off ended in SIGNOFF FAIL with 28 passed, failing ``clocks`` and
``record`` (no row of ``runs/signoff.csv`` yet, as a run without
``--record`` must)::

    FAIL  clocks       14 of 16 items passed, 1330 s
            fail slew/func/typ_1p20V_25C: 154.28 ps (at most 150), u_token_feed.slot_token[198]$_DFFE_PP_/CLK; 5 of 5543 pins over
    PASS  drc          3 of 3 items passed, 1638 s
    PASS  lvs          14 of 14 items passed, 1648 s
    PASS  ir           2 of 2 items passed, 1764 s
    figures: ... power_mw=24.653 ... setup_slack_ns=0.64433 hold_slack_ns=0.068457 ... die_aspect=0.99756

Static IR drop was 0.141% on VDD, at a cell in the spine (1,003.9, 605.2),
as review finding 58 expected. The workload drew 24.65 mW against the A
step's 23.59 mW: the clock tree's buffers took 5.75 mW against 4.70 mW (666
buffers against 606), and flops, logic and memories drew what the A step's
do.

3 Causes and fixes
==================

The AXI tree's root buffer stood 300 um east and 500 um north of the
``axi_aclk`` pin, where the tree builder put it, so the pin drove about
800 um of wire into the root's pad chain. The pad chain matched the trees
on global routes (gap -0.035 ns), but the routed and extracted port wire
made the first pad 0.42 ns slow and left the AXI tree 0.2 ns late. The AXI
root now goes beside its pin (``clock_roots_at_pin``) before the pads are
matched, as the A step's root already stands (run square-4).

The looser tree of the 0.22 ns skew aim reached register clock pins with
up to 236 ps of slew at placement (the A step's tree 206 ps), and five pins
of a token feed leaf ended at 154 ps at the typical corner, over sign-off's
150 ps. The derivative's tree is built with a slew aim of 0.22 ns (run
square-4).

The routed picture is ``runs/square-3.png``.
