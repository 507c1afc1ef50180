.. ============================================================================
.. signoff-1.rst    First whole sign-off run from a clean checkout
.. ============================================================================

============================
First whole sign-off run
============================

1 Run
=====

``make signoff`` ran from a clean checkout of commit c0a7394: synthesis, the
layout flow to GDS at 8 threads, the project's checks on the final netlist
and database, and ``signoff run signoff/vdec.toml`` with every check, in the
``func`` and ``shift`` modes at the slow, typical and fast corners. The flow
took about 5 minutes and the sign-off command 23 minutes (LVS 22 minutes of
that, in parallel with the rest). The picture shows the final layout.

.. image:: signoff-1.png

2 Verdict
=========

The command ended with::

    SIGNOFF FAIL vdec (not signed off): 26 passed; failed: structure,
    crossings, electrical, record; not applicable: frozen, rebuilt, levels,
    faults

Every layout and deck check passed (placement, macros, grid, routing,
antenna, power, ir, drc, lvs), as did timing (slack, clocks, corners,
parasitics, sdc, constrained, exceptions), the function checks (bench,
gatesim, coverage, mutants) and the logic checks equiv, rtl and size. The
project's own checks all passed: floorplan and scan targets, scan shift and
four-state reset check on the final netlist, clock insertion and skew,
hold-buffer area and the 0.8 ns slew check.

3 Failures and fixes
====================

The four failing checks were read item by item::

    fail constant_output: axi_bresp[0], axi_rresp[0]
    fail unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    fail unlisted/func: 1283 crossings with no [[crossing]] entry:
         u_axi.cfg_beam[9] (axi_aclk) to u_frame_ctrl.beam[9] (clk) ...
    fail slew/func/slow_1p08V_125C: 9 pins over; worst rebuffer1058/A 1.643 ns
    fail port_buffers: axi_aresetn, rst_n

* structure: the interface fixes both. The slave answers OKAY or SLVERR only,
  so bit 0 of each response is 0, and the byte offset of an address is
  ignored. Both are now listed under ``[[allow]]`` with those reasons.
* crossings: the paths between ``axi_aclk`` and ``clk`` are synchronous by
  design, since the pad ring divides one from the other. The configuration
  now states ``related_clocks``.
* electrical, slew: two tie cells holding the resets of the unreset flops
  drove trees of 967 buffers and inverters that timing repair had strung and
  that later repairs treat as constant, so nothing sized them. The flow's own
  slew check also left tie-held nets out. ``flow/tie_trees.tcl`` now moves
  the 4,590 loads onto 575 tie cells, eight neighbours to each.
* electrical, port buffers: the port buffering skips the reset inputs. Each
  now gets a buffer that later repairs may not remove.
* record: ``runs/signoff.csv`` did not exist. The next run records it.

Partial runs on the fixed layout (``--only electrical,crossings,structure,
slack``) passed structure, crossings and slew; the port buffer fix is in the
next whole run.

4 Figures
=========

The table below gives the main figures of this run.

=================================== ==================
Figure                              Value
=================================== ==================
setup slack, func, slow             +0.570 ns
hold slack, func, fast              +0.052 ns
setup slack, shift, slow            +8.807 ns
clock latency, clk (mean)           2.72 ns
clock skew, clk                     0.29 ns
insertion delay, clk (own check)    2.80 ns
clock slew at registers (typical)   80.5 ps
hold buffers                        1,251, 2.50% of cell area
power, workload                     26.3 mW
static IR drop                      0.19% (2.3 mV)
placed cells                        33,938
utilization                         54.7%
die                                 2,769.1 x 1,394.8 um (3,862,424 um2)
DRC and router violations           0 and 0
=================================== ==================
