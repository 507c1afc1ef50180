.. ============================================================================
.. place-1.rst    First placement of the decoder netlist
.. ============================================================================

=================
First placement
=================

1 Run
=====

The first netlist of the whole RTL went through synthesis, floorplan, scan
swap, global placement, scan stitching and detailed placement with
``make place-check`` (8 threads, about two minutes). The picture below shows
the placed block at one lane (commit df6bb6f), supply nets hidden.

.. image:: place-1.png

2 Cross-domain paths timed 1 ps apart
=====================================

At two lanes the first placement read WNS -6.20 ns and TNS -924.13 ns. Every
failing path ran from the core clock to the AXI clock, for example::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_axi.cfg_seed[0]$_DFFE_PP0P_
    16.67   16.67   clock clk (rise edge)
    16.67   16.67   clock axi_aclk (rise edge)
    -6.20   slack (VIOLATED)

The timer warned ``clocks clk and axi_aclk have no common period in reach``:
8.333 ns and 16.667 ns share no multiple, so it paired a core edge at
16.666 ns with the AXI edge 1 ps later. The functional constraints now give
``axi_aclk`` 16.666 ns, exactly two core periods and 1 ps under the
specification's 16.667 ns, which tightens the target. WNS rose to +0.71 ns
with TNS 0.

3 SRAM outputs over their load limit
====================================

The repair step reported ``The capacitance limit, less the margin, is still
not met at 704 driver(s), such as u_lex_store.u_sram_0.u_macro/A_DOUT[32]``.
Two causes were found. Global placement had pulled the capture flops toward
the logic that reads them, up to 400 um from their pins, and the flow's copy
of the memory Liberty states the output limit as 6.4e-14 pF, a unit slip for
the kit's 0.064 pF. The flow now fixes the 800 capture flops in rows just
outside the pin-edge halos, in pin order (``flow/capture.tcl``), and reads the
kit's memory Liberty. Capacitance violations fell from 713 to 0.

4 Figures
=========

The table below compares the runs at one lane before and after these fixes.
The RTL of the second run also holds a frame-control change (commit 58c4897).

=========================== ============= ==============
Figure                      Before        After
=========================== ============= ==============
WNS (ns)                    +0.74         +0.76
TNS (ns)                    0.00          0.00
capacitance violations      713           0
slew above 0.8 ns           81            2 (0.87 ns)
repair buffers              608           695
placed cells                31,425        30,677
=========================== ============= ==============

The placed netlist proves equivalent to the RTL (``make equiv``), and
``signoff run --early`` on the placed DEF passes lock, sdc, constrained and
exceptions. Not run yet: clock trees, routing, extraction and every sign-off
check after placement.
