.. ============================================================================
.. grade-1.rst    First layout of the 130 MHz grade, no clock schedule
.. ============================================================================

==============================================================
First layout of the 130 MHz grade, no clock schedule (grade-1)
==============================================================

1 Run
=====

The grade's flow (``make GRADE=130``, commit 7ee096e with the grade's
configuration in the tree, before the clock schedule existed) synthesized
the release RTL at 7.692 ns, kept the A step's die, macros and pins, and
placed, repaired and routed with the tree builder's balanced memory clocks.
It is the gate that the plan puts before the schedule (specification,
section 14.3): the logic cycles that missed at 7.692 ns in the 1.3 layout
must meet with synthesis and repair at the grade's period.

The table below gives the flow's own figures by stage (slow corner setup,
fast corner hold, with the flow's constraints).

=================== ============ ============ ===============================
Stage               Setup (ns)   Hold (ns)    Note
=================== ============ ============ ===============================
detailed placement  -0.28        not run      TNS -0.42 ns
clock tree          +0.06        +0.10        521 hold buffers, 1.00% of area
global route        +0.04        +0.10        281 hold buffers more
routed, repaired    0.00         +0.07        0 router violations
=================== ============ ============ ===============================

Sign-off's timing (``--only timing`` on the routed layout, no spares) gave
``setup_slack_ns=0.025707 hold_slack_ns=0.069607`` and a register skew of
0.280 ns. Every check of that group passed.

2 Paths
=======

The worst setup path at the slow corner is a token feed path, not one of the
three misses of the 1.3 layout at 7.692 ns: the lane's access cost and the
set controller's address were repaired at the grade's period, and the first
lexicon read met with +0.041 ns. The worst hold path at the fast corner is a
set controller memory input::

    worst setup at slow 0.026 ns, u_token_feed.head$_DFFE_PP0P_/Q to u_token_feed.stage_cost[15]$_DFFE_PP_/D
    worst hold at fast 0.070 ns, g_set[0].u_set_ctrl.compare_token[30]$_DFF_P_/Q to g_set[0].u_set_ctrl.u_sram_0_1.u_macro/A_DIN[30]

The table below gives the memories whose reads bind (``scripts/macro_paths.tcl``,
slow corner with variation; clock against the registers' mean of 1.924 ns).

=========================== =========== =========== =========== ===========
Memory                      Clock (ns)  Read (ns)   Input (ns)  Hold, fast
=========================== =========== =========== =========== ===========
``u_score_in`` 0            -0.152      +0.157      +3.888      +0.080
``u_score_in`` 1            -0.110      +0.107      +3.841      +0.085
``u_lattice``               -0.126      +0.334      +3.509      +0.100
``u_lex_store`` 0           +0.076      +0.041      +2.138      +0.181
``u_lex_store`` 1           -0.033      +0.271      +2.480      +0.092
``u_lm_unit`` arcs          +0.073      +0.181      +2.088      +0.102
=========================== =========== =========== =========== ===========

The eight set controller memories kept reads of +1.33 to +1.41 ns and inputs
of +0.82 to +1.21 ns, the back-off memory +1.68 and +1.60 ns.

3 Decision
==========

The grade meets 7.692 ns without a schedule, with 0.026 ns of margin. The
reads of the score and lexicon memories keep 0.04 to 0.16 ns, which the
offsets of specification section 14.3 raise to 0.35 ns; this run's clock
offsets and read slacks are the inputs of that derivation. The picture is
``runs/grade-1.png`` (routed layout, supply wires hidden).
