.. ============================================================================
.. integration.rst    Chip integration datasheet of vdec
.. ============================================================================

===========================
vdec chip integration notes
===========================

1 Block
=======

``vdec`` is the Viterbi search decoder of the chip, delivered as a hard block
of one flat level in IHP SG13G2. It contains two expansion lanes and 15 SRAM
macros. The core runs on ``clk`` at 120 MHz and the AXI4-Lite slave on
``axi_aclk`` at 60 MHz. Two steppings are delivered with the same outline
and pins, and their abstracts are identical (section 11). The A step of
release 1.3 is the layout that the flow builds for release 1.1 with the set
hash changed by a functional ECO (specification, section 10) and 877 spare
cells added (section 10.1), and the B step is a metal-only stepping on those
spares for the industrial grade (section 10.2). The ports, registers and record
formats are given in the interface document (Bonny-VDEC block interface),
and the decoding rules and the floorplan in the specification (Bonny-VDEC
decoder specification).

The outline is sized from the netlist at 52% utilization with the long side
east-west, as section 9.2 of the specification derives it. The table below
gives the size of the A-step layout.

========================== ======================== ==========
Figure                     Value                    Run
========================== ======================== ==========
die, east-west             2,880.96 um              signoff-10
die, north-south           1,451.52 um              signoff-10
die area                   4.182 mm2                signoff-10
core                       2,860.80 x 1,428.84 um   signoff-10
SRAM macros                15, 1.626 mm2            signoff-10
standard cells as placed   29,455, 0.583 mm2        signoff-10
utilization as routed      54.0%                    signoff-10
========================== ======================== ==========

2 Position in the chip
======================

The block sits between the acoustic-model engine, which adjoins its west
edge, and the host interconnect to the north. The clock pins are placed at
the southwest corner, next to the pad ring's clock divider. The table below
gives the neighbour and the interfaces of each edge. The east edge has no
pins, and no pin lies on an edge span that a memory touches.

================== ============================== ==================================
Edge               Neighbour                      Pins
================== ============================== ==================================
south, west end    pad ring's clock divider       ``clk``, ``axi_aclk``, ``rst_n``,
                                                  ``axi_aresetn``
west               acoustic-model engine          score stream (``score_*``)
north              host interconnect, and the     lattice stream (``lat_*``),
                   host's lattice buffer across   AXI4-Lite (``axi_*``)
                   the die
south              chip test access               ``scan_in``, ``scan_out``,
                                                  ``scan_en``, ``test_mode``
east               none                           none
================== ============================== ==================================

3 Pins
======

3.1 Placement
-------------

Every output comes straight from a register, and every input lands in a
register near its pin. The signal pins are 0.20 by 0.72 um on the die edge,
on Metal2 on the north and south edges and on Metal3 on the west edge. The
table below groups the 238 signal pins by interface, with their positions
along the edge measured from the southwest die corner.

========================================== ===== ====== ==== ======================= ==========
Interface                                  Edge  Layer  Pins Position (um)           Run
========================================== ===== ====== ==== ======================= ==========
clocks and resets                          south Metal2 4    x 40.32 to 69.12        signoff-9
score stream                               west  Metal3 67   y 653.94 to 767.34      signoff-9
lattice stream                             north Metal2 35   x 354.72 to 480.48      signoff-9
AXI4-Lite                                  north Metal2 110  x 1,026.72 to 1,131.36  signoff-9
``axi_awaddr[1:0]``, ``axi_araddr[1:0]``   north Metal2 4    x 11.04 to 13.92        signoff-9
``scan_in[7:0]``                           south Metal2 8    x 99.36 to 106.08       signoff-9
other test pins                            south Metal2 10   x 710.88 to 719.52      signoff-9
========================================== ===== ====== ==== ======================= ==========

The clock and reset pins lie 9.6 um apart in the order ``clk``, ``axi_aclk``,
``rst_n``, ``axi_aresetn``. The other test pins are the eight ``scan_out``
pins, ``scan_en`` and ``test_mode``. The low two bits of each AXI address
are ignored by the block, so their pins have no wire inside it and sit at
the west end of the north edge. The supply pins are given in section 6.1.

3.2 Budgets
-----------

Every port delay counts from the mean clock arrival at the block's
registers, not from the clock pin. Section 4.2 gives that arrival at each
corner. The table below gives the maximum delays of the constraints, in ns,
outside the block. The minimum delays are 0 for every timed port in both
modes.

=================================== ============ ========= ========= ===========
Ports                               Clock        Input     Output    Scan shift,
                                                 (func)    (func)    in and out
=================================== ============ ========= ========= ===========
score stream                        ``clk``      3.3       3.3       20.0
lattice stream                      ``clk``      4.2       4.5       20.0
AXI4-Lite                           ``axi_aclk`` 7.5       7.5       20.0
``scan_in[6:0]``, ``scan_out[6:0]`` ``clk``      3.3       3.3       20.0
``scan_in[7]``, ``scan_out[7]``     ``axi_aclk`` 3.3       3.3       20.0
``scan_en``                         both         3.3       .         20.0
=================================== ============ ========= ========= ===========

The reset pins have no input delay, because they are asynchronous. A maximum
delay of 8.0 ns (20.0 ns in scan shift) bounds the wire from each reset pin
to the flops that it reaches, and there is no hold check on them.
``test_mode`` is held at 0 in functional mode and at 1 in scan shift, so it
has no budget.

The constraints assume the surroundings given in the table below in both
modes. A chip that drives an input more weakly or loads an output more
heavily must time that port with the hand-off models (section 11).

============================ ==================================================
Item                         Value
============================ ==================================================
driver of every input        ``sg13g2_buf_4``, pin X
load on every output         20 fF
load on every input          20 fF
maximum transition           1.2 ns (A step), 0.8 ns (B step)
uncertainty                  setup 0.25 ns, hold 0.04 ns (A step) and
                             0.06 ns (B step)
on-chip variation            5% early and late, on cells and nets
============================ ==================================================

4 Clocks
========

4.1 Clock pins and phase
------------------------

The two clocks and their periods are listed in the table below.

============ ==================== ========== =================================
Clock        Functional           Scan shift Flops
============ ==================== ========== =================================
``clk``      8.333 ns (120 MHz)   50 ns      core, scan chains 0 to 6
``axi_aclk`` 16.666 ns (60 MHz)   50 ns      AXI slave, scan chain 7
============ ==================== ========== =================================

``axi_aclk`` is divided by two from ``clk`` in the pad ring, outside the
block. Its rising edges must coincide at the pins with every other rising
edge of ``clk``. Both clocks are defined on their pins with the same origin,
and the paths between the two domains are timed as synchronous, with no
synchronizer between them. The command channel between the domains is a
four-phase handshake, but the core reads the AXI-side configuration
registers directly, so a chip that cannot keep this phase cannot use the
block unchanged. In scan shift the tester drives both pins at 50 ns on the
same edge.

An offset between the two clock pins adds to the paths between the domains.
The table below gives their worst slack in ns, which bounds the offset that
the chip may leave. It is timed in OpenROAD's timer on the A-step hand-off
views (section 11), with the functional constraints and all three corners
loaded, by ``make handoff-timing``. The figures are those of run signoff-9.

========================== ======= ========= ========= ==============================
Paths                      Check   Slow      Fast      Reduced when ``axi_aclk`` is
========================== ======= ========= ========= ==============================
``clk`` to ``axi_aclk``    setup   4.606     6.758     early
``clk`` to ``axi_aclk``    hold    0.749     0.203     late
``axi_aclk`` to ``clk``    setup   1.884     5.794     late
``axi_aclk`` to ``clk``    hold    0.316     0.163     early
========================== ======= ========= ========= ==============================

An ``axi_aclk`` pin that is up to 0.20 ns late or 0.16 ns early on ``clk``
therefore keeps every check between the domains met. The typical corner,
which was timed as well, has more slack on each of these paths than the
smaller of the two shown. On the B-step views of run eco-3 the same paths
allow 0.17 ns late and 0.14 ns early. At the fast corner their hold slack is
0.174 ns from ``clk`` to ``axi_aclk`` and 0.143 ns from ``axi_aclk`` to
``clk``, 0.029 ns and 0.020 ns below the A step, of which 0.02 ns is the B
step's higher hold uncertainty.

4.2 Clock trees
---------------

Each clock has one tree, built from its pin at the southwest corner. The
core tree has no root padding. The AXI tree is padded at its root to the
mean latency of the core tree, with eight buffers at its pin and one more
after global routing. The clock gates are part of the core tree (section 9).
The table below gives the figures of the project's clock check on the
A-step layout, in ns. The check times the slow corner on nominal extracted
parasitics, without the variation margins, over every register and memory
clock pin. The set hash ECO and the B step keep the cells of the clock
tree frozen. The route of the ECO had to leave one leaf net of the core
tree free (``clknet_leaf_56_clk``), whose wire then changed. The 1.2 layout
reads 3 ps more insertion delay than the 1.1 layout of run signoff-9 (1.998
ns, skew 0.397 ns); the cause of that difference was not examined.

======================== ============ ============ ========= ==========
Figure                   ``clk``      ``axi_aclk`` Target    Run
======================== ============ ============ ========= ==========
clock pins               5,399        161          .         signoff-10
insertion delay, latest  2.001        1.778        3.0       signoff-10
mean arrival             1.814        1.772        .         signoff-10
earliest arrival         1.611        1.766        .         signoff-10
skew                     0.390        0.012        0.6       signoff-10
======================== ============ ============ ========= ==========

Sign-off places each port delay at a register whose clock arrives near the
mean of its domain. The table below gives that mean arrival at each corner in
the functional mode, in ns, with the largest distance of a port register
(110 on ``clk``, 109 on ``axi_aclk``) from it. The chip's timing of the port
paths must count this latency from the block's clock pins.

=========== ============ ============ ============ ============ ==========
Corner      ``clk``      ``axi_aclk`` ``clk`` port ``axi_aclk`` Run
            mean         mean         registers    port
                                                   registers
=========== ============ ============ ============ ============ ==========
slow        1.864        1.803        0.194        0.006        signoff-9
typical     1.199        1.168        0.129        0.005        signoff-9
fast        0.813        0.814        0.088        0.004        signoff-9
=========== ============ ============ ============ ============ ==========

5 Resets
========

Each clock domain has its own active-low reset pin, ``rst_n`` for the core
and ``axi_aresetn`` for the AXI slave, and either can be asserted while the
other domain runs. Inside the block each pin passes through a two-stage
synchronizer in its own domain, for assertion and release alike, and then
through one registered copy for each region of the block. There are seven
regions in the core and one in the AXI slave. The internal reset therefore
asserts at the third rising edge of its clock after the pin falls and
releases at the third rising edge after the pin rises, in every region of
the domain at once. Metastability of the first stage can add one edge. The
specification gives the structure in section 6.2, and the interface document
gives the edges seen at the ports in section 2.2.

The chip must keep the reset rules given in the table below.

============================== ===============================================
Rule                           Value
============================== ===============================================
low time                       at least four cycles of its own clock
clock during reset             running, at power-on too
assertion and release          at any time relative to the clock
``test_mode``                  0 in functional use
============================== ===============================================

The effect of each reset alone is given in the table below.

================ =============================================================
Reset            Effect
================ =============================================================
``rst_n``        The decoder is idle, the lanes and queues are flushed, and
                 the token store is unusable until the next utterance start.
                 ``score_ready`` and ``lat_valid`` are low while the internal
                 reset is asserted. Score frames and lattice entries held in
                 the block are lost, and the lexicon and language-model
                 memories keep their contents. The AXI slave keeps running.
``axi_aresetn``  The AXI slave is idle. Its five handshake outputs go low as
                 soon as the pin falls and stay low until the internal reset
                 releases. BEAM, START_STATE and LM_SEED return to their
                 defaults, and the core runs on with the configuration that it
                 sampled at utterance start.
================ =============================================================

The SLVERR window of a core reset and the outcome of an access in flight at
it are given in section 2.2 of the interface document. The host should repeat
any model write that was in flight at a core reset.

With ``test_mode`` at 1 the reset pins drive the internal resets directly,
past the synchronizers and every region copy, so that the tester controls
them during scan. ``test_mode`` is static. Its net reaches the bypass
multiplexer of each synchronizer and copy across the die through buffer
trees placed by location. In the project's slew check no pin of the A-step
layout has a slower transition than 0.662 ns at the slow corner (run
signoff-9), so the net is within the limits of both steppings (section 10).

6 Power
=======

6.1 Supply pins
---------------

The block has one supply net, VDD, and one ground net, VSS. The memory array
supply is joined to VDD inside the block. The grid has Metal1 rails under the
cells, TopMetal1 straps running north-south and TopMetal2 straps running
east-west over the whole die, and Metal5 straps over each memory that join
its Metal4 supply columns to TopMetal1. The straps of both top layers run to
the die edges. The table below gives them in the layout of run signoff-9,
with centres measured from the southwest die corner.

========== =========== ===== ====== ========== ========== ====================
Layer      Direction   Net   Straps Width (um) Pitch (um) Centres (um)
========== =========== ===== ====== ========== ========== ====================
TopMetal2  east-west   VDD   19     3.0        75.6       y 62.74 to 1,423.54
TopMetal2  east-west   VSS   19     3.0        75.6       y 24.94 to 1,385.74
TopMetal1  north-south VDD   38     3.0        75.6       x 61.48 to 2,858.68
TopMetal1  north-south VSS   38     3.0        75.6       x 23.68 to 2,820.88
========== =========== ===== ====== ========== ========== ====================

VDD and VSS straps alternate 37.8 um apart on both layers. The TopMetal2
straps are the supply pins and are given in the abstract over their full
length. The abstract also gives each TopMetal1 strap as a pin stub 1.64 um
deep at the north and south edges.

The chip grid must join every TopMetal2 strap at both ends, at the west and
east die edges, on TopMetal2. Nothing can join the straps from above, because
TopMetal2 is the top metal and the abstract blocks it over the whole die. The
TopMetal1 stubs may be joined as well, but the IR-drop figures below do not
count on them.

6.2 Static IR drop
------------------

The static IR-drop limit of 3% a rail is the block's share of the chip's
limit. The drops of the chip grid and of the block add, so the share is
taken from the ends of the TopMetal2 straps inward. Sign-off holds both ends
of every TopMetal2 strap at the ideal supply, 38 points a net, and computes
the static drop inside the block at the power of the bench workload at the
typical corner (1.20 V), which section 6.3 gives. The table below gives the
result.

============================== ================== ================== ==========
Figure                         VDD                VSS                Run
============================== ================== ================== ==========
limit, block's share           3%                 3%                 .
static drop                    0.158% (1.90 mV)   0.162% (1.94 mV)   signoff-9
worst point (um)               2,079.82, 499.45   1,797.12, 1,085.15 signoff-9
feed points                    38                 38                 signoff-9
============================== ================== ================== ==========

The chip may add, at the strap ends, its own limit less the block's share,
that is its limit less 3% while the block is held to 3%. Counted against the
measured drop it may add its limit less 0.162%, but only for the layout of
run signoff-9. A chip grid that feeds the straps from one edge only, or
through the TopMetal1 stubs alone, leaves the block's drop unmeasured.
Current density in the straps was not checked.

6.3 Workload power
------------------

Sign-off computes the power of the bench's sustained workload in the
functional mode at the typical corner, from the switching activity of its
simulation. The table below splits the total of run signoff-9 by group of
cells. Release 1.0 drew 33.8 mW on the same workload (run signoff-8).

========================== ==========
Group                      Power (mW)
========================== ==========
clock tree and padding     4.669
clock gates (727)          1.374
flops (5,543)              8.807
SRAM 1P 256x64 (8)         2.980
SRAM 2P 512x32 (2)         2.768
SRAM 1P 512x64 (3)         0.769
SRAM 1P 256x32 (1)         0.016
SRAM 1P 512x32 (1)         0.001
buffers and inverters      1.626
logic and tie cells        0.550
total                      23.561
========================== ==========

The buffers and inverters are those of timing and design repair, the hold
buffers, the scan-enable and test-mode trees and those of synthesis.

7 Routing over the block
========================

Signals are routed on Metal1 to Metal5 inside the block, and the grid takes
TopMetal1 and TopMetal2. The table below gives the use of each layer and the
length of its signal wire.

========== ========== ======================================== ============ ==========
Layer      Direction  Use in the block                         Signal wire  Run
                                                               (mm)
========== ========== ======================================== ============ ==========
Metal1     horizontal cell rails, signals                      96.1         signoff-9
Metal2     vertical   signals, north and south pins            557.9        signoff-9
Metal3     horizontal signals, west pins                       1,035.4      signoff-9
Metal4     vertical   signals, memory supply columns           456.7        signoff-9
Metal5     horizontal signals, memory grid straps              798.8        signoff-9
TopMetal1  vertical   grid straps                              0            signoff-9
TopMetal2  horizontal grid straps, supply pins                 0            signoff-9
========== ========== ======================================== ============ ==========

No layer is free for the chip over the block. The abstract blocks Metal1 to
TopMetal2 over the whole die, so the chip's router keeps out of it. In the
layout TopMetal1 and TopMetal2 carry the straps alone, 34.8 um apart, but a
chip that must pass wires over the block would need an abstract that opens
those gaps, and the block's timing and sign-off were not checked with chip
wires there.

8 Test
======

8.1 Scan shift
--------------

Scan is full scan with eight chains. In scan shift the tester drives both
clock pins at 50 ns on the same edge, holds ``test_mode`` at 1 for the whole
session and shifts with ``scan_en`` at 1. ``scan_en`` selects the scan input
of every flop and is the test enable of every clock gate, so the gates are
open while it is 1. The scan shift constraints leave ``scan_en`` free and time
it as an input, so the capture cycle is timed at 50 ns as well. No mode times
``test_mode`` at 1 with the functional periods, so capture at speed is not
constrained. In functional use ``scan_en`` and ``test_mode`` are 0 and every
``scan_out`` is held at 0.

8.2 Chains
----------

The chains are stitched by location after placement. Chains 0 to 6 hold the
core flops and run on ``clk``, and chain 7 holds the AXI flops and runs on
``axi_aclk``, so no chain crosses between the two trees. No chain ends on a
reset synchronizer. The table below gives their lengths.

========== ============ ================ ==========
Chain      Clock        Flops            Run
========== ============ ================ ==========
0          ``clk``      768              signoff-9
1 to 6     ``clk``      769 each         signoff-9
7          ``axi_aclk`` 161              signoff-9
all                     5,543            signoff-9
========== ============ ================ ==========

A full load therefore takes 769 shift cycles, 38.45 us at 50 ns.

9 Clock gates and hold buffers
==============================

The block has 727 clock gates (``sg13g2_slgcp_1``). Six are in the RTL and
stop each lane, each set controller, the LM unit and the lattice writer when
idle. Synthesis infers the other 721 in front of banks of four or more flops
that share an enable (3,404 of the 3,737 enable flops), and the flow joins
their test enables to ``scan_en`` as for the RTL gates. Each inferred gate
sits behind the RTL gate of its flops, where they have one, and clocks four
or five flops, or three where it takes the rest of a wider bank (three
gates).

Hold buffers are added after the clock tree against a budget of 6% and a
limit of 10% of the standard-cell area. The table below gives the gates and
the hold buffers as a share of the standard-cell area without fill. The
hold buffers are counted by the project's clock check.

=========================== ========================= =========================
Figure                      A step (signoff-10)       B step (eco-4)
=========================== ========================= =========================
clock gates                 727, 22,424 um2, 3.85%    727, 22,424 um2, 3.84%
hold buffers                1,230, 13,260 um2, 2.28%  1,329, 13,980 um2, 2.40%
standard-cell area          582,647 um2               583,449 um2
=========================== ========================= =========================

10 Spare cells and the B step
=============================

10.1 Spare inventory
--------------------

The A step carries 877 spare cells for changes that need new metal and via
masks only (specification, section 11). They are given in the table below.
The hand-off views list each spare with its cell, group, place and
orientation in ``vdec_spares.tsv`` (section 11), and the picture of run
signoff-11 shows them by kind.

============================ ============================== ===== ==========================================
Name                         Cell                           Count Place
============================ ============================== ===== ==========================================
``spare_gNN_nand2``          ``sg13g2_nand2_1``             69    one of each in the 69 logic groups, about
``spare_gNN_nor2``           ``sg13g2_nor2_1``              69    17 um wide, spread over the logic so that
``spare_gNN_inv``            ``sg13g2_inv_1``               69    every logic cell has a whole group within
``spare_gNN_a21oi``          ``sg13g2_a21oi_1``             69    150 um
``spare_gNN_o21ai``          ``sg13g2_o21ai_1``             69
``spare_gNN_mux2``           ``sg13g2_mux2_1``              69
``spare_gNN_xnor2``          ``sg13g2_xnor2_1``             69
``spare_gNN_buf4``           ``sg13g2_buf_4``               69
``spare_gNN_flop``           ``sg13g2_sdfrbpq_1``           69
``spare_gNN_tieK``           ``sg13g2_tielo``               207   three in each group, driving its inputs
``spare_hNN_bufK``           ``sg13g2_buf_1``               11    beside the 11 memory inputs with the least
``spare_hNN_dly0``           ``sg13g2_dlygate4sd3_1``       15    fast-corner hold margin, and beside 8 pins
``spare_hNN_buf4K``          ``sg13g2_buf_4``               8     of the highest transition
``spare_hNN_tie0``           ``sg13g2_tielo``               15
============================ ============================== ===== ==========================================

Every input of a spare is tied low by the tie cells of its group and no
output is connected, so the spares never switch. The flops hold their clear
asserted and their clock low; they are in no scan chain and on no clock tree.
Each spare stands on sites under no Metal1 wire and has no Metal2 wire over
its pins, so that a change can reach it without moving another wire.

A metal-only change is made on the routed A-step database: a spare's inputs
leave its tie net and join the nets of the change, its output drives the
net that it takes over, the old driver's output is disconnected, and only
the touched nets are routed again, with every other net held. A spare flop
takes the clock leaf net of the registers that it stands beside, and that
leaf is then the only clock net that the change routes. ``make eco-metal``
runs such a change from an RTL patch (specification, section 13), and the
B step's script mends hold misses in the same way. The new cells and nets of
a change are named after its patch file, and a name that the layout already
holds is refused, so every later change needs a patch file of another name.

10.2 B step
-----------

The B step adds the industrial temperature grade: 0.06 ns of hold
uncertainty at both corners and 0.8 ns of maximum transition on core nets.
It is a metal-only stepping on the spares, so it keeps every base layer of
the A step, fill included. The table below lists what changes for the chip.

========================================================== ========== ==========
Item                                                       A step     B step
========================================================== ========== ==========
hold uncertainty                                           0.04 ns    0.06 ns
maximum transition                                         1.2 ns     0.8 ns
periods, setup uncertainty, port budgets, loads, drivers   same       same
RTL, pins, clock tree, flops, memories, cells and fill     same       same
abstract                                                   same       same
metal and via layers                                       own        own
netlist, Liberty, SPEF, GDS                                own set    own set
========================================================== ========== ==========

The A step of release 1.3 already meets both B-step limits. The B step
puts 10 hold spares ahead of the memory inputs whose hold slack under 0.06
ns would fall below the A step's worst, and changes nothing else. The table
below gives the figures of both, each against its own limits.

============================================== =================== =================
Figure                                         A step (signoff-11) B step (eco-5)
============================================== =================== =================
cells added, removed, resized, moved           .                   0, 0, 0, 0
spares put to use                              .                   10 (0.03%)
base layers and fill                           .                   unchanged
worst setup slack, func, slow                  +0.384 ns           +0.384 ns
worst hold slack, fast                         +0.072 ns           +0.066 ns at
                                               at 0.04 ns          0.06 ns
worst transition, slow, project's check        0.671 ns            0.671 ns
``clk`` insertion delay, project's check       2.00 ns             2.00 ns
``clk`` skew, project's check                  0.39 ns             0.39 ns
equivalence to the A-step netlist              .                   proved, register
                                                                   by register
============================================== =================== =================

11 Hand-off views
=================

``make handoff`` writes the views of each stepping from its own routed
database, the A step to ``build/handoff/a`` and the B step to
``build/handoff/b``. The make variables ``HANDOFF_A`` and ``HANDOFF_B`` name
the two layout folders (``build/spares`` and ``build/eco`` by default) and
``HANDOFF`` the output folder. Each folder holds the files in the table below,
with their sizes in bytes from the last run. That run wrote the views of
the A-step layout of run signoff-11 and of the B-step layout of run eco-5,
from an in-tree build whose final DEF files are identical to those runs'.

============================== ============ ============ ======================================
File                           A step       B step       Content
============================== ============ ============ ======================================
``vdec.gds``                     51,717,868   51,719,664 layout, kit cells and memories merged
``vdec.lef``                        124,629      124,629 abstract
``vdec.v``                        8,587,418    8,587,758 routed netlist
``vdec_slow_1p08V_125C.lib``        673,508      672,948 timing model, slow corner
``vdec_typ_1p20V_25C.lib``          672,591      674,164 timing model, typical corner
``vdec_fast_1p32V_m40C.lib``        664,385      664,233 timing model, fast corner
``vdec_slow_1p08V_125C.spef``    36,863,115   36,864,893 parasitics, slow corner
``vdec_typ_1p20V_25C.spef``      36,863,112   36,864,890 parasitics, typical corner
``vdec_fast_1p32V_m40C.spef``    36,863,115   36,864,893 parasitics, fast corner
``vdec_func.sdc``                   112,934      112,934 functional mode constraints
``vdec_shift.sdc``                  113,128      113,128 scan shift constraints
``vdec_spares.tsv``                  59,400       59,420 spare cells: cell, kind, group, place,
                                                         orientation, in use or free
============================== ============ ============ ======================================

The build compares the two abstracts and prints whether they are identical.
In the last run they were, so one LEF serves both steppings. The Liberty,
SPEF, netlist and GDS files differ in the 10 spares that the B step put to
use and their nets, so each stepping must be integrated with its own set.
The SDC files differ in the hold uncertainty and the transition limit.

11.1 Corners and models
-----------------------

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
every corner. On the layouts of runs signoff-9 and eco-3 each file was the
same as sign-off's own extraction line for line, apart from the date, and
the A-step typical file summed to 446.8 pF over all nets. On the layout of
run signoff-6, whose typical file summed to 480.5 pF, the router's own
extraction gave 489.1 pF, worst slacks up to 37 ps apart, and hold misses of
10 ps (A step) and 30 ps (B step) in scan shift at the fast corner, so it is
not used for the hand-off.

Each Liberty file is written in a session that loads only its own corner,
because with several corners loaded every view takes the slow corner's
clock-to-output and hides hold misses at the chip level. The session reads
the functional SDC without its driving cells, which the timing model would
otherwise count into every arc, and that corner's SPEF. The models therefore
describe the functional mode, with ``scan_en`` and ``test_mode`` held at 0.
Every arc is given as two timing groups, and the one with an ``sdf_cond``
holds the early times. The rising clock-to-output of ``lat_valid`` in the
late group (smallest clock slew and load) shows the spread of the A-step
models of run signoff-9: 2.17 ns slow, 1.37 ns typical and 0.92 ns fast.

The abstract blocks every layer that the block uses, Metal1 to TopMetal2,
over the whole die, and gives the TopMetal2 straps as the supply pins. The
constant outputs ``axi_bresp[0]`` and ``axi_rresp[0]`` share one tie cell. A
LEF abstract cannot describe a net that joins two pins, so an antenna check
on the abstract can miss a fault on that net.

11.2 Constraints
----------------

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
of the industrial grade. The reference pins of runs signoff-9 and eco-3 are
given in the table below. They were the same in both modes and both
steppings.

============ ==============================================================
Clock        Reference pin
============ ==============================================================
``clk``      ``g_set[1].u_set_ctrl.u_sram_0_1.read_data[24]$_DFF_P_/CLK``
``axi_aclk`` ``u_axi.aw_addr[3]$_DFFE_PP_/CLK``
============ ==============================================================

Sign-off reads the constraints once for each corner and chooses the
reference pin at that corner alone, whereas the hand-off SDC holds one pin
that is near the mean at every corner. The two can differ by the spread of
the register arrivals near the mean.

11.3 Checks
-----------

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

11.4 Timing with the hand-off views
-----------------------------------

The worst slack of the read-back, in ns, is given in the table below for
the A-step layout of run signoff-9 and the B-step layout of run eco-3. It
comes from the router's timer.

======= ========= ========= ========= ========= =========
Mode    Corner    A setup   A hold    B setup   B hold
======= ========= ========= ========= ========= =========
func    slow      0.4373    0.1882    0.4368    0.2054
func    typical   2.6375    0.1265    2.6372    0.1145
func    fast      3.0901    0.0677    3.0900    0.0476
shift   slow      8.8215    0.1315    8.8211    0.1110
shift   typical   9.1839    0.0681    9.1836    0.0478
shift   fast      9.4024    0.0484    9.4024    0.0284
======= ========= ========= ========= ========= =========

The table below gives the worst slack of the views of runs signoff-9 and
eco-3 in OpenROAD's timer (``make handoff-timing``), in ns, beside the
figures of those runs, in which sign-off timed the same layouts with its own
constraints and extraction.

======= ========= ======== ======== ======== ======== ========== ========== ========== ==========
Mode    Corner    A setup  A hold   B setup  B hold   Sign-off   Sign-off   Sign-off   Sign-off
                                                      A setup    A hold     B setup    B hold
======= ========= ======== ======== ======== ======== ========== ========== ========== ==========
func    slow      0.4368   0.1884   0.4365   0.2055   0.4368     0.1884     0.4365     0.2055
func    typical   2.6377   0.1264   2.6374   0.1284   2.6361     0.1264     2.6359     0.1284
func    fast      3.0904   0.0721   3.0903   0.0615   3.0896     0.0721     3.0895     0.0615
shift   slow      9.0016   0.1884   9.0012   0.2055   9.0005     0.1884     9.0003     0.2055
shift   typical   9.3008   0.1264   9.3005   0.1284   9.2992     0.1264     9.2990     0.1284
shift   fast      9.4839   0.0721   9.4839   0.0615   9.4839     0.0721     9.4839     0.0615
======= ========= ======== ======== ======== ======== ========== ========== ========== ==========

In OpenROAD's timer the views of both steppings give sign-off's hold slack
in every mode and corner, to the four decimals shown, and its setup slack
within 2 ps. The parasitics were the same as sign-off's in both runs
(section 11.1), so the differences are put down to the reference pins.
Sign-off chose them at each corner alone (section 11.2), and in both runs
it chose other pins than those of the hand-off SDC at every corner, except
the ``axi_aclk`` pin at the typical corner.

The two timers differ on port paths. The router's timer derates the clock
at the reference pin of a port delay as a capture clock, early for setup and
late for hold, whereas OpenROAD's timer takes it late for setup and early
for hold. In run signoff-6 this cost the worst scan shift path 0.23 ns of
setup at the slow corner in the router's timer. The path from ``scan_en``
through the output gate of ``scan_out[7]``, which the core clock launches
and the AXI clock captures, met hold at the fast corner by 24 ps (A step) and
4 ps (B step) in the router's timer, and by 123 ps and 103 ps in OpenROAD's
timer. A chip whose timer treats reference pins as the router's does will
see the smaller margins.

12 Model layout
===============

The host loads the lexicon and the language model through the model memories
of the AXI slave (interface document, section 3.1). Tokens are kept in 512
two-way sets chosen by a fixed hash of the lexicon state and the LM state
(specification, section 3.1). The model compiler should keep the layout
rules given in the table below. Within them no set receives more than two
keys of 128 lexicon states and 8 LM contexts, so no token is evicted, and
both set controllers share the updates.

============================= =================================================
Rule                          Value
============================= =================================================
lexicon states                each on a multiple of 2, 4, 8 or 16 arcs, and all
                              below arc 256, 512, 1,024 or 2,048 respectively
LM states that tokens carry   8 contexts numbered ``c + 2^b j`` (``j`` from 0
                              to 7), ``c`` a multiple of ``2^(b+3)``, ``b``
                              from 0 to 5, for example 0 to 7 or 0x20 j
============================= =================================================

Release 1.1 asked for states on even arcs below arc 512 and LM states
numbered from 0, and lost tokens with states on multiples of four arcs or
with LM states 0x20 j. Both layouts are within the rules above. A model
outside the rules still decodes by the same rules, but a set that receives
more than two keys keeps the two lowest and EVICTIONS counts the others.
Specification section 8 gives the tokens kept for other layouts (LM states
from an odd base, states at random places). Every update that a word end
produces carries START_STATE, so all of them go to the set controller that
START_STATE selects.

13 The 130 MHz grade
====================

The grade ``vdec_130`` takes the place of the A step on the chip: its die,
its signal pins (place, layer and shape) and its 15 memories are those of
the A step, and its abstract LEF has the A step's size and pin shapes
(``make handoff`` checks it with ``scripts/check_outline.py``). Its
function and its registers' names are those of the A step, and its
netlist, cells and routes are its own. The table below gives what differs
for the chip team.

============================ ================================ ==========
Item                         Grade ``vdec_130``               Run
============================ ================================ ==========
``clk``                      7.692 ns (130 MHz)               signoff-12
``axi_aclk``                 15.384 ns, two core periods      signoff-12
scan shift                   50 ns on both clock pins, as the signoff-12
                             A step
port delays                  as the A step, in ns (section    signoff-12
                             3.2); the budgets inside are
                             0.641 ns shorter on ``clk``
memory clock pins            score, lattice, lexicon and LM   grade-4
                             arcs memories 0.12 to 0.43 ns
                             before the registers' mean
clock insertion, skew        1.881 ns, 0.542 ns over every    grade-4
                             clock pin of ``clk``
hand-off views               ``build/handoff/g130``, the same signoff-12
                             files as section 11
spare cells                  876, listed in its own           grade-4
                             ``vdec_spares.tsv``
============================ ================================ ==========

The port budgets count from the mean clock arrival at the registers, as
for the A step, and the memory clock pins do not enter that mean. A chip
that times the block flat must expect memory clock pins well ahead of the
registers' mean (specification, section 14.4); the timing models of the
views hold the same paths. The SDC of the views gives the grade's periods
and is otherwise that of the A step. The grade is not a stepping of the A
step: no mask is shared beyond the pins and the memories' places, and a
metal-only change on it would use its own spares.

14 The square derivative
========================

The derivative ``vdec_square`` is the same decoder for a chip with a
near-square slot: the release RTL, the same registers and ports, the same
port budgets in ns (section 3.2) and the same clocks, resets, modes and
test access. Its die, pin places, memory places, netlist, cells and routes
are its own (specification, section 15). The table below gives what
differs from the A step for the chip team.

============================ ========================================== ==========
Item                         Derivative ``vdec_square``                 Run
============================ ========================================== ==========
die                          2,040.00 x 2,044.98 um (4.172 mm2, width   square-5
                             over height 0.998)
clocks and resets            south edge, Metal2, x 40.32 to 69.12 in    square-5
                             the A step's order, 9.6 um apart
``scan_in[7:0]``             south edge, Metal2, x 99.36 to 382.56      square-5
other test pins              south edge, Metal2, x 392.16 to 401.76     square-5
score stream                 south edge, Metal2, x 1,107.36 to          square-5
                             1,205.28
AXI4-Lite                    east edge, Metal3, y 1,521.66 to 1,641.78  square-5
``axi_awaddr[1:0]``,         east edge, Metal3, at y 1,504.86 and       square-5
``axi_araddr[1:0]``          1,819.86
lattice stream               east edge, Metal3, y 1,730.82 to 1,802.22  square-5
clock insertion, skew        1.827 ns, 0.261 ns over every clock pin    square-5
                             of ``clk``; the AXI tree's mean 0.036 ns
                             before the core tree's
spare cells                  904, listed in its own ``vdec_spares.tsv`` square-5
hand-off views               ``build/handoff/square``, the same files   release-1.5
                             as section 11
============================ ========================================== ==========

The north edge and the parts of the east edge beside the memories carry no
pins, and the memories block Metal1 to Metal4 over 78% of the core's
width in every memory row. The supply pins are TopMetal2 straps on the
A step's pitch (section 6.1) across the square die, 27 of each net,
listed in ``signoff/vdec_square.power.toml``. The derivative is not a
stepping of the A step: it shares no mask with it, and a metal-only change
on it uses its own spares.
