.. ============================================================================
.. trial-lanes.rst    Trial synthesis that sets the lane count
.. ============================================================================

==========================
Trial synthesis of LANES
==========================

1 Purpose
=========

The plan accepts ``LANES`` from 1 to 3 after trial synthesis. The first record
of this run, on the RTL of commit 2fe5c27, set one lane as nearest to 30,000
placed cells. That rule weighed cells alone and dropped a lane and its score
memory, although the scope of work fixes 15 SRAM macros as placed and plans
two lanes. The run was repeated with ``make trial-lanes`` (synthesis at the
slow corner, 8 threads) on the RTL with the region reset copies, and the
decision below replaces the first one.

2 Results
=========

The table below gives the counts. Placed cells include the tie cells,
buffers, clock trees and hold buffers that the layout flow adds, and exclude
the macros and fill; they come from run signoff-6 at two lanes.

===== ================= =========== ====== ==================== ===============
Lanes Synthesized cells Registers   Macros Detailed placement   Routed
===== ================= =========== ====== ==================== ===============
1     22,037            4,742       14     not placed           not placed
2     25,686            5,543       15     34,450               37,414
3     29,305            6,341       16     not placed           not placed
===== ================= =========== ====== ==================== ===============

The first record gave 23,351, 27,076 and 30,843 synthesized cells on the
older RTL, and 31,425 and 35,950 cells at detailed placement for one and two
lanes.

3 Decision
==========

``LANES`` is 2, the count that gives the 15 macros of the scope of work and
the two lanes of its plan. The cell count of the scope is an estimate, so the
specification's planned size is corrected to the measured two-lane counts,
and nothing is added or removed to approach 30,000 cells. The throughput goal,
frame cycles times lanes at most 3,000, allows 1,500 cycles a frame at two
lanes; the testbench's workload run measured 1,281 (run signoff-6) and the
cycle model predicts about 1,321. Three lanes would miss the goal in the cycle
model, because the two lexicon memories and the two set controllers cannot
feed a third lane.
