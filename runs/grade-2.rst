.. ============================================================================
.. grade-2.rst    130 MHz grade with one memory clock offset
.. ============================================================================

=====================================================
130 MHz grade with one memory clock offset (grade-2)
=====================================================

1 Run
=====

The first plan (specification, section 14, as first committed) gave the
score, lattice, lexicon and LM arcs memories one offset of -0.30 ns against
the registers' mean. ``flow/clock_schedule.tcl`` moved their clock pins up
their trees right after the tree was built, before the setup and hold
repair, at commit 0bdeca9. The schedule of the tree stage (slow corner, with
the flow's variation, ns):

==================================== ======== ======== ======== ======== ===
Pin                                  Target   Before   Built    Slew     Up
==================================== ======== ======== ======== ======== ===
``u_lattice`` A_CLK                  1.707    1.953    1.652    0.088    2
``u_lex_store.u_sram_0`` A_CLK       1.707    2.004    1.619    0.252    2
``u_lex_store.u_sram_1`` A_CLK       1.709    1.933    1.630    0.184    2
``u_lm_unit.u_sram_arc`` A_CLK       1.710    2.015    1.659    0.142    2
``u_score_in`` 0, A_CLK and B_CLK    1.712    1.935,   1.631,   0.174,   2
                                              1.986    1.639    0.184
``u_score_in`` 1, A_CLK and B_CLK    1.713    2.051,   1.650,   0.203,   2
                                              2.063    1.661    0.213
==================================== ======== ======== ======== ======== ===

Each pin's leaf buffer drove only that pin and was removed. The lattice pin
went to the net of its clock gate's first buffer, which the rule of review
finding 50 still allows; no pin went to a gate's own net.

2 Results
=========

The table below sets the figures beside those of run grade-1.

=================================== ===================== =====================
Figure                              grade-1               grade-2
=================================== ===================== =====================
setup, clock tree stage (flow)      +0.06 ns              +0.16 ns
setup, global route (flow)          +0.04 ns              +0.38 ns
hold buffers after the tree         521 (1.00%)           446 (0.82%)
setup, sign-off                     +0.026 ns             +0.415 ns
hold, sign-off (fast)               +0.070 ns             +0.067 ns
worst setup path                    token feed logic      first lexicon read
register leaves, own check          not measured          spread 0.284 ns
memory pins, own check              not measured          1.335 to 1.805 ns
skew over every clock pin           not measured          0.549 ns
workload power, sign-off            not run               26.003 mW
=================================== ===================== =====================

The whole sign-off of the grade (``signoff run signoff/vdec_130.toml``, 23
minutes) passed 29 checks, among them equivalence, bench, gatesim, mutants,
coverage, DRC, LVS, IR drop and power, and failed only ``record``, which
wants a run with ``--record``::

    figures: ... power_mw=26.003 period_ns=7.692 setup_slack_ns=0.41502 hold_slack_ns=0.066868 ... lane_cycles=2608
    SIGNOFF FAIL vdec_130 (not signed off): 29 passed; failed: record

The own checks of ``make grade-130-checks`` passed: scan shift (1,377 bits),
four-state reset check on RTL and netlist, clock, slew, reset timing,
floorplan and scan, outline and pins against the A step with its failing
case, the spare checks with theirs, and the spare netlist's equivalence.

3 Review and decision
=====================

The review of the plan (findings 45 to 54) found that this skew sum keeps
too little room: with the routed registers' latest leaf at 1.884 ns, the
score memories' pins at 1.335 ns lie 0.549 ns before it, 0.001 ns inside the
window of 0.55 ns that finding 45 sets, and one offset for six memories was
not derived for each (finding 46). The layout passes every limit, but the
offsets were derived again from run grade-1 for the next runs. The pictures
are ``runs/grade-2.png`` (routed layout) and ``runs/grade-2-clock.png``
(clock wires in blue, the nets of memory clock pins in orange, the pins in
red).
