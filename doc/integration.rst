.. ============================================================================
.. integration.rst    Notes for chip integration of vdec
.. ============================================================================

=========================
vdec integration notes
=========================

1 Block
=======

``vdec`` is a hard block of one flat level. Its die is 2,744.6 um by
1,383.5 um, long side east-west, with 14 SRAM macros at one lane (run
signoff-4). Two layouts are delivered: the A step and the B step, which is a
timing ECO of the A-step layout for the industrial grade (run eco-1). The ports,
registers and record formats are given in the interface document (Bonny-VDEC
block interface). This note gives what the chip level must provide.

2 Pins and neighbours
=====================

The pins are placed by interface edge, as the table below gives. No pin lies
on an edge span that a macro touches.

================================== ================================================
Interface                          Edge
================================== ================================================
``clk``, ``axi_aclk``, resets      southwest corner, beside the pad ring's divider
score stream (``score_*``)         west edge, level with the score channel
lattice and AXI4-Lite              north edge, over the west zone and the spine
test (``scan_*``, ``test_mode``)   south edge, east of the clock pins
================================== ================================================

Signals are routed on Metal1 to Metal5. The supply pins of the block are its
TopMetal2 straps (VDD and VSS); TopMetal1 and TopMetal2 carry the block grid
and the chip grid must join it on TopMetal2 or above.

3 Clocks and resets
===================

``axi_aclk`` must be divided from ``clk`` outside the block, so that its rising
edges meet every other rising edge of ``clk`` at the pins. Paths between the
two domains are timed as synchronous, with ``axi_aclk`` constrained at exactly
two core periods (16.666 ns). A chip that cannot keep that phase must not use
this block unchanged: the command channel is a handshake, but the
configuration registers are read by the core without a synchronizer.

Each reset must be held low for at least four cycles of its own clock, with
that clock running, at power-on too. Both are synchronized inside the block for
assertion and release, so the internal reset asserts two edges after the pin
falls. The AXI handshake outputs are the exception: they go low as soon as
``axi_aresetn`` falls, as AXI4 requires. The score input keeps a complete
frame sent right after a core reset, so the acoustic engine needs no extra beat
after a reset.

4 Timing budgets at the ports
=============================

The port budgets are those of the specification and count from the mean clock
arrival at the block's registers: score stream 3.3 ns in and out, lattice
stream 4.2 ns in and 4.5 ns out, AXI4-Lite 7.5 ns in and out, test ports
3.3 ns in functional mode and 20 ns in scan shift. The chip's clock tree must
deliver ``clk`` and ``axi_aclk`` to the pins with the latency that these
budgets assume.

5 Power
=======

The static IR-drop limit of 3% a rail is the block's own share. Drops of the
chip grid and of the block add, so the chip level must hold its own grid to
the rest of its budget at the block's TopMetal2 pins.
