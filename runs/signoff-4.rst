.. ============================================================================
.. signoff-4.rst    Sign-off after the second review's design changes
.. ============================================================================

=========================================
A-step sign-off of the changed design
=========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
61d240e, with the RTL of the second review: the beam threshold from the best
token, two-way token sets, record numbers modulo 65,535 with continuation
records, END with a frame count, reset assertion synchronized, no frame lost
after a core reset, and the fixes of the review of the changed plan (set
hash, AXI handshake outputs cleared by their pin). The flow now turns on the
clear arcs of the flops and times reset assertion from the synchronizers
(specification, section 7.3). The run went on into the B-step ECO and its
sign-off (run eco-1). The picture shows the final layout.

.. image:: signoff-4.png

2 Verdict
=========

::

    SIGNOFF PASS vdec: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record
    clk: 4590 pins, insertion delay 2.215 ns, mean 2.068 ns, skew 0.265 ns
    axi_aclk: 160 pins, insertion delay 2.081 ns, mean 2.072 ns, skew 0.018 ns
    1065 hold buffers, 11514 um2 of 546757 um2 of cells, 2.11% (budget 6%)
    check_slew: 100570 pins, worst 0.764 ns, limit 0.80 ns, 10293 pins on tied nets left out
    check_reset_timing: slow setup worst slack 5.902 ns at u_axi.core_up_meta
    check_reset_timing: fast hold worst slack 0.191 ns at u_axi_reset_sync.stage1

3 Figures
=========

The table below compares the main figures with run signoff-3, the A step
before the second review.

=================================== ============== ==============
Figure                              signoff-3      signoff-4
=================================== ============== ==============
synthesized cells                   23,178         22,026
placed cells                        33,686         32,473
die (um)                            2,769 x 1,395  2,745 x 1,383
global route, tracks over           5              154
setup slack, func, slow (ns)        +0.654         +0.498
hold slack, func, fast (ns)         +0.058         +0.022
setup slack, shift, slow (ns)       +9.068         +9.049
clock skew, clk (ns)                0.30           0.30
hold buffers (% of cell area)       2.62           2.11
power, workload (mW)                26.4           28.0
static IR drop (%)                  0.20           0.23
frame cycles, one lane (workload)   2,531          2,433
DRC and router violations           0, 0           0, 0
=================================== ============== ==============

4 Diagnosis
===========

Global routing ended 154 tracks over the adjusted capacity on 113 edges,
against 5 in run signoff-3. The edges lie in the 100 um gap between the two
macro columns of the token block, at the height of the token channels
(x 1,836 to 1,865 um). A set controller reads both of its ways at once, and
its way 1 macros sit in the east column, so their 64-bit read data now
crosses the gap to the controller's logic in every channel. Detailed routing
was still clean. The gap is now 130 um (commit 255e0d8), which left 3 tracks
over at global route in a trial run; run signoff-5 is the sign-off of that
floorplan.

Hold slack at the fast corner fell to +0.022 ns with the same hold margin in
the flow. The B step raises hold uncertainty by 0.02 ns, so its ECO repairs
these paths.
