.. ============================================================================
.. grade-3.rst    130 MHz grade with derived offsets, nearest net
.. ============================================================================

=========================================================
130 MHz grade with derived offsets, nearest net (grade-3)
=========================================================

1 Run
=====

After the review of the plan, each memory's offset gives its read 0.35 ns
of slack, from run grade-1 (specification, section 14.3), the schedule
measures nominal arrivals, takes no net of a clock gate or the port and no
arrival before the latest register leaf less 0.55 ns (findings 45, 46 and
50). This run, on uncommitted files over commit e8d04cd, kept the net whose
arrival came nearest the target. The schedule of the tree stage (slow
corner, nominal, ns):

==================================== ======== ======== ======== ======== ===
Pin                                  Target   Before   Built    Slew     Up
==================================== ======== ======== ======== ======== ===
``u_lattice`` A_CLK                  1.771    1.860    1.723    0.121    1
``u_lex_store.u_sram_0`` A_CLK       1.692    1.908    1.764    0.205    1
``u_lex_store.u_sram_1`` A_CLK       1.802    1.841    1.841    0.060    0
``u_lm_unit.u_sram_arc`` A_CLK       1.822    1.919    1.794    0.186    1
``u_score_in`` 0, both pins          1.582    1.843,   1.553,   0.174,   2
                                              1.892    1.561    0.184
``u_score_in`` 1, both pins          1.573    1.953,   1.571,   0.203,   2
                                              1.964    1.582    0.213
==================================== ======== ======== ======== ======== ===

The registers' mean was 1.913 ns and their latest leaf 2.047 ns after the
moves, so the window began at 1.497 ns.

2 Results
=========

The flow gave +0.12 ns of setup at global route and +0.16 ns routed, with
+0.07 ns of hold. The routed clock check read a skew of 0.534 ns over every
pin (registers 0.271 ns, the score memories' pins 0.534 ns before the latest
register leaf), and the reads came out at +0.161 ns (first lexicon memory),
+0.249 (second), +0.298 (LM arcs), +0.475 (lattice), +0.479 and +0.417 ns
(score). The worst setup path was the first lexicon memory's read::

    worst setup at slow 0.161 ns, u_lex_store.u_sram_0.u_macro/A_DOUT[45] to u_lex_store.u_sram_0.read_data[45]$_DFF_P_/D

3 Cause and fix
===============

The tree's levels lie about 0.2 ns apart. The first lexicon memory's target
(1.692 ns) fell between its level-1 net (1.764 ns) and its level-2 net, and
the nearest net was the later one, 0.072 ns short of the target; the second
lexicon memory stayed on its leaf, 0.039 ns late. A later net takes slack
from the read, which the offset was derived to give. The schedule now keeps
the latest net that is not later than the target (0.03 ns of tolerance),
and the window alone bounds the skew (run grade-4). No sign-off ran on this
layout.
