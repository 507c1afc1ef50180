.. ============================================================================
.. square-1.rst    First floorplan and placement of the square derivative
.. ============================================================================

================================================================
First floorplan and placement of the square derivative (square-1)
================================================================

1 Run
=====

``make square-place`` at commit c6865c6 built the derivative of
specification section 15 through detailed placement, at 8 threads: the
release RTL synthesized with the A step's constraints (20,452 cells, as the
A step's own synthesis of the same RTL), the square outline, the macro
arrangement of ``flow/macros_square.tcl`` with the A step's channel counts
and an estimate of 250 nets for the score channel, the pins by edge, scan
swap, global placement, stitching and detailed placement. The floorplan
and scan check passed (utilization 52.00% over a 2,019.8 x 2,022.3 um
core, macros, halos, stranded cells, pins, layers, eight chains of 768 to
769 flops and one of 161 on ``axi_aclk``), and its failing case failed on
a copy with ``axi_rdata[0]`` moved over the lattice buffer.

The table below compares the placement with the A step's (release 1.4
build, same flow and thread count).

========================== ============== ==============
Figure                     A step         square-1
========================== ============== ==============
channels (um)              119.4, 236.5,  117.2 (score), 133.9,
                           194.2          362.5, 298.3
HPWL, global placement     2.217 m        2.434 m
HPWL, detailed placement   2.643 m        2.810 m
worst setup, slow          +0.45 ns       +0.67 ns
========================== ============== ==============

The worst setup path is ``scan_en`` in the functional mode (3.3 ns input
budget) to a capture flop of the lexicon memory in the east column, 2 mm
from the southwest pin::

    scan_en (in) ... scan_enable_buffer_0_737/X ... u_lex_store.u_sram_1.read_data[21]$_DFF_P_/SCE  slack 0.67 (MET)

2 Channels
==========

``scripts/channel_wires.py --square`` counted the nets that end in each
channel by the place of their cells, and ``--by-unit`` by the unit of each
cell, with the regions of specification section 15.3. The table below gives
both.

============== =========== ========== ==========
Channel        A step      By place   By unit
============== =========== ========== ==========
score          250 (est.)  287        101
set 0          319         769        621
set 1          864         1,174      905
model          711         874        1,244
============== =========== ========== ==========

The placement picture (``runs/square-1.png``) shows the cause of the counts
by place: the placer packs the spine and spreads the set controllers'
logic into whatever channel height it finds, so a count by place repeats
the floorplan it is taken on. A second placement with the counts by place
(run square-2) moved the set 0 count from 769 to 881 with its channel. The
counts by unit do not depend on the floorplan; they size the channels from
run square-3 on. The model channel's count by unit is the largest because
the AXI slave, the loader and the lattice writer join the LM unit and the
lexicon store there.

3 Wire length
=============

The derivative's wires are 6 to 10% longer than the A step's, not shorter as
the plan expected. The memories stand in rows from the south edge to the
north edge, so the lanes in the spine reach about 800 um down to the score
memories and about 1,000 um up to the lexicon and LM memories, where the A
step's 1,450 um spine met its score and lattice memories sideways. The
growth is spread over the logic nets of the whole block, not one channel:
in the placement of run square-2, 184 mm of the 232 mm rise of the summed
net bounding boxes (clock nets left out) is in nets between cells that
synthesis left without a unit name. Specification section 15.8 states the
outcome.
