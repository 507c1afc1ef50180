.. ============================================================================
.. trial-lanes.rst    Trial synthesis that sets the lane count
.. ============================================================================

==========================
Trial synthesis of LANES
==========================

1 Purpose
=========

The plan sets ``LANES`` within 1 to 3 to come nearest 30,000 placed cells,
after a first synthesis at the planned two lanes. The runs below were made
with ``make trial-lanes`` (synthesis at the slow corner, 8 threads) and with
``make place-check`` at one and two lanes (``SYNTH_LANES`` set in the
environment), on the RTL of commit 2fe5c27.

2 Results
=========

The table below gives the counts. Placed cells include the tie cells and
buffers that repair adds, and exclude the macros.

===== ================= =========== ============ ====== ============
Lanes Synthesized cells Registers   Placed cells Macros WNS placed
===== ================= =========== ============ ====== ============
1     23,351            5,157       31,425       14     +0.74 ns
2     27,076            5,951       35,950       15     +0.72 ns
3     30,843            6,746       not placed   16     not run
===== ================= =========== ============ ====== ============

Placement adds about 8,000 cells to either count: 2,750 tie cells (repair
gives every tied macro pin and flop reset its own tie cell), 600 to 800
repair buffers, and the buffers of the scan enable tree. The clock trees and
hold repair will add about 1,500 more at either count.

3 Decision
==========

One lane comes nearest 30,000 placed cells (31,425 against 35,950), so
``LANES`` is 1 and the block has 14 macros. The throughput goal is stated per
lane, frame cycles times lanes at most 3,000, so one lane is held to the same
arc rate as two. The cycle model predicts 2,492 cycles a frame at one lane
(``model/cycle_report.txt``), within the goal; the testbench's workload run
gives the measured figure. Three lanes would also miss the goal in the cycle
model, because the two lexicon memories cannot feed a third lane.
