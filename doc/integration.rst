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

6 Hand-off views
================

``make handoff`` writes the views of each stepping from its own routed
database, the A step to ``build/handoff/a`` and the B step to
``build/handoff/b``. The make variables ``HANDOFF_A`` and ``HANDOFF_B`` name
the two layout folders (``build/flow`` and ``build/eco`` by default) and
``HANDOFF`` the output folder. Each folder holds the files in the table below,
with their sizes in bytes from the last run. That run wrote to
``build/h3/handoff`` from the A-step layout of run signoff-6 in ``build/h3/a``
and the B-step database that the ECO script made from it in ``build/h3/eco``.

============================== ============ ============ ======================================
File                           A step       B step       Content
============================== ============ ============ ======================================
``vdec.gds``                     57,354,442   57,384,668 layout, kit cells and memories merged
``vdec.lef``                        123,081      123,081 abstract
``vdec.v``                        9,289,771    9,292,903 routed netlist
``vdec_slow_1p08V_125C.lib``        684,316      683,837 timing model, slow corner
``vdec_typ_1p20V_25C.lib``          681,710      682,148 timing model, typical corner
``vdec_fast_1p32V_m40C.lib``        684,609      684,646 timing model, fast corner
``vdec_slow_1p08V_125C.spef``    42,776,439   42,806,705 parasitics, slow corner
``vdec_typ_1p20V_25C.spef``      42,776,436   42,806,702 parasitics, typical corner
``vdec_fast_1p32V_m40C.spef``    42,776,439   42,806,705 parasitics, fast corner
``vdec_func.sdc``                   112,934      112,934 functional mode constraints
``vdec_shift.sdc``                  113,128      113,128 scan shift constraints
============================== ============ ============ ======================================

The build compares the two abstracts and prints whether they are identical.
In the last run they were, pins and antenna data alike. The Liberty, SPEF,
netlist and GDS files differ, because the B step adds hold buffers and
resizes cells, so each stepping must be integrated with its own set.

6.1 Corners and models
----------------------

The Liberty and SPEF files are made at the three sign-off corners in the
table below.

=========== ================== ================== ====================
Corner      Standard cells     Memories           Capacitance factor
=========== ================== ================== ====================
slow        slow_1p08V_125C    slow_1p08V_125C    1.12
typical     typ_1p20V_25C      typ_1p20V_25C      1.00
fast        fast_1p32V_m40C    fast_1p32V_m55C    0.88
=========== ================== ================== ====================

The parasitics are extracted once from the final DEF of each stepping by
OpenROAD's extractor, with the kit's nominal rules and the cut resistances of
the technology LEF, in the same way as sign-off extracts them. These rules
are nominal only, and sign-off times its slow and fast corners with all
capacitance 12% above and below them, so the slow and fast files carry that
factor in their capacitance unit (``*C_UNIT``). Resistance is the same at
every corner. On the A-step layout of run signoff-6 each file is the same as
sign-off's own extraction line for line, apart from the date, and the
typical file sums to 480.5 pF over all nets. The router's own extraction of
that layout gave 489.1 pF, worst slacks up to 37 ps apart, and hold misses
of 10 ps (A step) and 30 ps (B step) in scan shift at the fast corner, so it
is not used for the hand-off.

Each Liberty file is written in a session that loads only its own corner,
because with several corners loaded every view takes the slow corner's
clock-to-output and hides hold misses at the chip level. The session reads
the functional SDC without its driving cells, which the timing model would
otherwise count into every arc, and that corner's SPEF. The models therefore
describe the functional mode, with ``scan_en`` and ``test_mode`` held at 0.
Every arc is given as two timing groups, and the one with an ``sdf_cond``
holds the early times. The rising clock-to-output of ``lat_valid`` in the
late group (smallest clock slew and load) shows the spread of the A-step
models: 3.23 ns slow, 2.02 ns typical and 1.35 ns fast.

The abstract blocks every layer that the block uses, Metal1 to TopMetal2,
over the whole die, and gives the TopMetal2 straps as the supply pins. The
constant outputs ``axi_bresp[0]`` and ``axi_rresp[0]`` share one tie cell. A
LEF abstract cannot describe a net that joins two pins, so an antenna check
on the abstract can miss a fault on that net.

6.2 Constraints
---------------

The project's constraints place every port delay against the clock pin of
the register whose clock arrives nearest the mean (a reference pin). They
use a procedure of the sign-off command for this, which an integrator does
not have. The hand-off SDC of each mode is therefore the project's
constraints as applied on the routed database, with all three corners and
their parasitics loaded, written back as plain SDC. It names only ports,
clocks and leaf pins, and keeps the project's clocks, uncertainty, derates,
case analysis, exceptions, loads and driving cells. The driving cells name
no library, so that the SDC reads with any one corner loaded. The B-step
files add the hold uncertainty of 0.06 ns and the transition limit of 0.8 ns
of the industrial grade. The reference pins of the last run are given in the
table below. They were the same in both modes and both steppings.

============ ==============================================================
Clock        Reference pin
============ ==============================================================
``clk``      ``g_lane[1].u_lane.queue_entry[294]$_DFFE_PP_/CLK``
``axi_aclk`` ``u_axi.w_data[12]$_DFFE_PP_/CLK``
============ ==============================================================

Sign-off reads the constraints once for each corner and chooses the
reference pin at that corner alone, whereas the hand-off SDC holds one pin
that is near the mean at every corner. The two can differ by the spread of
the register arrivals near the mean.

6.3 Checks
----------

``make handoff`` reads each hand-off SDC back in a fresh session of the
router for every corner, with the netlist and that corner's SPEF, and fails
on any of the following:

- a command other than plain SDC, a query other than of ports, pins and
  clocks, or a variable
- a query that matches nothing, which the session treats as an error
- a pin of a module
- a constraint that is not written back exactly as it was read
- a loaded net without parasitics (unloaded memory outputs have no wire)
- a ``check_setup`` line that the project's constraints do not also leave on
  the routed database
- a worst setup or hold slack that differs from that of the project's
  constraints on the routed database

In both modes ``check_setup`` leaves the reset inputs ``rst_n`` and
``axi_aresetn`` without an input delay, because a maximum delay bounds them,
and it lists the four unread address bits and the first stage of each reset
synchronizer as unconstrained. In scan shift it also lists the data inputs
of the reset copies and of ``u_axi.core_up_meta``. ``make handoff-fault``
shows the read-back failing on a copy of the A-step functional SDC in which
the port ``axi_arvalid`` is spelled ``axi_arvaild``.

``make handoff-timing`` times the views of both steppings in OpenROAD's
timer, which sign-off also uses, with all three corners loaded, and prints
the worst setup and hold slack of each mode and corner. It reports and does
not judge, and ``make handoff`` does not run it.

The build does not compare the hand-off SPEF with sign-off's extraction, and
does not check the Liberty models against flat timing of the chip, the GDS
against the abstract, or that each database is the one that passed sign-off.

6.4 Timing with the hand-off views
----------------------------------

The worst slack of the read-back, in ns, is given in the table below for
both steppings. It comes from the router's timer.

======= ========= ========= ========= ========= =========
Mode    Corner    A setup   A hold    B setup   B hold
======= ========= ========= ========= ========= =========
func    slow      0.6662    0.1680    0.6662    0.1535
func    typical   2.3333    0.1020    2.3333    0.0971
func    fast      2.8714    0.0441    2.8714    0.0454
shift   slow      8.6971    0.1680    8.6971    0.1535
shift   typical   9.0959    0.0962    9.0959    0.0762
shift   fast      9.3064    0.0236    9.3064    0.0036
======= ========= ========= ========= ========= =========

The table below gives the worst slack of the same views in OpenROAD's timer
(``make handoff-timing``), in ns, beside the figures of run signoff-6, in
which sign-off timed the same A-step layout with its own constraints and
extraction. No sign-off run of the B-step database was available to compare.

======= ========= ========= ========= ========= ========= ============= =============
Mode    Corner    A setup   A hold    B setup   B hold    Sign-off      Sign-off
                                                          setup         hold
======= ========= ========= ========= ========= ========= ============= =============
func    slow      0.6734    0.1694    0.6734    0.1534    0.6734        0.1694
func    typical   2.3336    0.1030    2.3336    0.0970    2.3348        0.1030
func    fast      2.8715    0.0446    2.8715    0.0454    2.8730        0.0446
shift   slow      8.9247    0.1694    8.9248    0.1534    8.9263        0.1694
shift   typical   9.2395    0.1029    9.2395    0.0970    9.2378        0.1029
shift   fast      9.4024    0.0446    9.4024    0.0454    9.4005        0.0446
======= ========= ========= ========= ========= ========= ============= =============

In OpenROAD's timer the A-step views give sign-off's hold slack in every
mode and corner, to the four decimals shown, and its setup slack within
2 ps. The parasitics are the same, so the setup difference is put down to
the reference pins. Sign-off chose them at each corner alone (section 6.2),
and at every corner it chose other pins than those of the hand-off SDC.

The two timers differ on port paths. The router's timer derates the clock
at the reference pin of a port delay as a capture clock, early for setup and
late for hold, whereas OpenROAD's timer takes it late for setup and early
for hold. This costs the worst scan shift path 0.23 ns of setup at the slow
corner in the router's timer. The path from ``scan_en`` through the output
gate of ``scan_out[7]``, which the core clock launches and the AXI clock
captures, meets hold at the fast corner by 24 ps (A step) and 4 ps (B step)
in the router's timer, and by 123 ps and 103 ps in OpenROAD's timer. A chip
whose timer treats reference pins as the router's does will see the smaller
margins.
