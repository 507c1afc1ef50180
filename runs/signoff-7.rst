.. ============================================================================
.. signoff-7.rst    Channels sized by their nets, test mode slew miss
.. ============================================================================

=========================================
Channels sized by wire count (signoff-7)
=========================================

1 Run
=====

``signoff run signoff/vdec.toml`` on the working tree after run signoff-6,
with two floorplan changes that the next commits land: the three channels
share the free height in proportion to the nets that end in them (south
120.0 um, north 242.7 um, model 199.7 um, from the counts of run signoff-6),
and placement targets a density of 0.50 instead of 0.65. The B-step ECO ran
on this layout (``make eco eco-check eco-equiv``), and its layout went to
``signoff run signoff/vdec_b.toml --only electrical,slack``. The picture
shows the A-step layout.

.. image:: signoff-7.png

2 Verdict
=========

The A step passed every check but ``record``. The B step failed its slew
limit, and the project's own 0.8 ns slew check failed on the A step::

    SIGNOFF FAIL vdec (not signed off): 29 passed; failed: record
    fail slew/func/slow_1p08V_125C: 6 pins over; worst _32292_/S 0.9068 ns
      (at most 0.8), _40989_/S 0.9057 ns (at most 0.8)
    check_slew: 116516 pins, worst 0.826 ns at _32292_/S, limit 0.80 ns

3 Figures
=========

The table below compares the main figures with run signoff-6.

=================================== ============== ==============
Figure                              signoff-6      signoff-7
=================================== ============== ==============
channels, south/north/model (um)    187.5 each     120.0/242.7/199.7
global route, first route           6 tracks       1 track
global route, after repair          3 tracks       0
setup slack, func, slow (ns)        +0.673         +0.126
recovery slack, worst (ns)          +2.897         +3.426
removal slack, worst, fast (ns)     +0.148         +0.222
hold slack, func, fast (ns)         +0.045         +0.062
clock skew, sign-off (ns)           0.29           0.17
placed cells                        37,414         37,465
power, workload (mW)                33.3           33.7
static IR drop (%)                  0.24           0.22
=================================== ============== ==============

The B-step ECO added 67 hold buffers and resized 5 cells (72 changed, 0.19%
of the A step's cells); the equivalence proof passed, and the B step's
timing met (setup +0.126 ns, hold +0.042 ns with 0.06 ns uncertainty).

4 Causes and fixes
==================

The channels sized by their nets removed the overflow: the first global
route left 1 track over capacity and the route after repair none (the
router's GRT-1279: no congestion marker of its own).

The six pins over 0.8 ns are the select inputs of the test-mode bypass
multiplexers of the reset synchronizers and the region copies, on one net
from a single inverter behind ``test_mode``. With a copy in each region the
net spans the die. Both modes hold ``test_mode`` constant, so the timer sees
no transition on it and every repair passes it by, the ECO's too. The next
run builds a buffer tree by location under each net of the ``test_mode``
cone in the scan stitching stage, as for ``scan_en``.

Setup slack fell to +0.126 ns on a set controller path from
``compare_token[0]`` through the key compare to the east way's memory
enable (``g_set[0].u_set_ctrl.u_sram_1_1.u_macro/A_MEN``). The flow's own
report gave +0.39 ns for the same path. The flow timed its last stages on
the place-and-route tool's extraction with one nominal file for both
corners, while sign-off extracts with the open extractor and times the slow
corner with every capacitance 12% higher. The next run takes the open
extractor's parasitics at sign-off's corners into the repair on the routed
wires, the final report and the ECO.
