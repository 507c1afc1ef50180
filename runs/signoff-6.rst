.. ============================================================================
.. signoff-6.rst    First two-lane sign-off with region reset copies
.. ============================================================================

==========================================
Two lanes, region reset copies (signoff-6)
==========================================

1 Run
=====

``signoff run signoff/vdec.toml`` on the working tree of commit af5d797 with
the changes that the next commits land: ``LANES`` = 2 (15 macros), one
registered reset copy for each region, and the new repair stage on the
routed wires (``flow/route_repair.tcl``). The floorplan
was the one-lane script unchanged: three channels of equal height
(187.5 um), a 130 um column gap and a placement density of 0.65. The flow
ran at 8 threads to GDS in about 3 minutes. The picture shows the final
layout.

.. image:: signoff-6.png

2 Verdict
=========

Every check passed but ``record``, whose figures were still those of the
one-lane run signoff-5::

    PASS  slack        39 of 39 items passed, 539 s
    PASS  lvs          14 of 14 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 1345 s
    FAIL  record       6 of 19 items passed, 0 s
    SIGNOFF FAIL vdec (not signed off): 29 passed; failed: record

3 Figures
=========

The table below compares the main figures with the one-lane run signoff-5.

=================================== ============== ==============
Figure                              signoff-5      signoff-6
=================================== ============== ==============
lanes, macros                       1, 14          2, 15
die (um)                            2,744.6 x      2,898.2 x
                                    1,383.5        1,462.9
synthesized cells                   22,026         25,671
placed cells                        32,981         37,414
setup slack, func, slow (ns)        +0.273         +0.673
recovery slack, worst (ns)          +0.273         +2.897
removal slack, worst, fast (ns)     not read       +0.148
hold slack, func, fast (ns)         +0.037         +0.045
clock skew, sign-off (ns)           0.26           0.29
power, workload (mW)                27.9           33.3
static IR drop (%)                  0.26           0.24
frame cycles (workload)             2,433          1,281
global route, tracks over           3              3
DRC and router violations           0, 0           0, 0
=================================== ============== ==============

4 Causes and fixes
==================

The region copies took the core reset off the critical path. The worst
recovery check is now +2.897 ns, from the spine's copy to the token feed,
where signoff-5 had +0.273 ns through a chain of about thirty repair
buffers. The worst setup path is the lexicon memory's read into its capture
flop (+0.673 ns), whose access time of 6.83 ns at the slow corner takes most
of the cycle::

    Startpoint: u_lex_store.u_sram_0.u_macro
    Endpoint: u_lex_store.u_sram_0.read_data[44]$_DFF_P_
      2.4379 ^ u_lex_store.u_sram_0.u_macro/A_CLK
      9.2677 ^ u_lex_store.u_sram_0.u_macro/A_DOUT[44]
      0.6734   slack (MET)

A first pass of sign-off's timing on the layout before the new repair
stage found two hold misses of 9 ps at the fast corner into the second
score memory's data pins. The repair stage on the extracted wires added
8 hold buffers and cleared them.

Global routing left 3 tracks over capacity on 3 gcell edges, at the west
ends of the channels and the west column's corners next to the gap
(``7_congestion.rpt``). The channels were of equal height, while the nets
that end in them are not: ``scripts/channel_wires.py`` on this placement
counts 319 in the south channel, 864 in the north one and 711 in the model
channel. Run signoff-7 sizes the channels by these counts.

5 Not checked
=============

The project's own clock, slew and reset checks ran on the layout before the
repair stage (slew 0.754 ns worst, clock skew 0.238 ns, reset assertion met at
both corners), not on the signed-off one.
