.. ============================================================================
.. signoff-13.rst    Sign-off of the square derivative
.. ============================================================================

==========================================
Sign-off of the square derivative (signoff-13)
==========================================

1 Run
=====

``signoff run signoff/vdec_square.toml --record`` judged the layout of run
square-5 in the build tree of commit 38fe674 and wrote the derivative's
rows of ``runs/signoff.csv``. It ended in SIGNOFF PASS with 29 checks
passed, none failed, and frozen, rebuilt, levels, faults and record not
applicable. The lines below are from its report::

    PASS  slack        39 of 39 items passed, 730 s
    PASS  clocks       16 of 16 items passed, 832 s
    PASS  lvs          14 of 14 items passed, 1234 s
    PASS  power        4 of 4 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  ir           2 of 2 items passed
    figures: ... die_area_um2=4.1718e+06 ... wire_length_um=3.1761e+06 power_mw=23.953 period_ns=8.333
             setup_slack_ns=0.78697 hold_slack_ns=0.022559 ... lane_cycles=2608 die_aspect=0.99756
    SIGNOFF PASS vdec_square: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The table below gives sign-off's figures beside the A step's of release
1.4 (the same sign-off at commit f000c62).

================================== ====================== ======================
Figure                             A step                 square
================================== ====================== ======================
setup, slow corner, OCV 5%         +0.384 ns              +0.787 ns
hold, fast corner                  +0.072 ns              +0.023 ns
worst setup path                   lane access cost       token feed
                                                          ``pending[0]`` to
                                                          ``stage_cost[15]``
worst hold path                    score memory 0         score memory 0
                                   ``B_REN``              ``A_DIN[13]``
``lat_*`` output setup, slow       .                      +2.832 ns
recovery, removal                  .                      +3.552, +0.496 ns
register clock latency, skew       1.883 ns, 0.402 ns     1.767 ns, 0.229 ns
register clock slew, typical       126.7 ps               140.2 ps (at most 150)
routed wire length, vias           2.971 m, 237,214       3.176 m, 238,665
wire capacitance, slow             506.3 pF               538.3 pF
workload power                     23.59 mW               23.95 mW
clock, sequential, logic, macros   6.10, 8.82, 2.23,      6.43, 8.82, 2.25,
                                   6.45 mW                6.45 mW
static IR drop, VDD and VSS        0.16%                  0.109%, 0.101%
die                                2,880.96 x 1,451.52    2,040.00 x 2,044.98 um
                                   um                     (aspect 0.998)
================================== ====================== ======================

The worst paths of each corner of the functional mode are::

    setup/func/slow_1p08V_125C | 0.78697 ns, u_token_feed.pending[0]$_DFFE_PP0P_/Q to u_token_feed.stage_cost[15]$_DFFE_PP_/D
    setup/func/fast_1p32V_m40C | 3.0616 ns, lat_ready to clockgate$_17/GATE
    hold/func/slow_1p08V_125C  | 0.166 ns, u_score_in.beat_data[13]$_DFFE_PP_/Q to u_score_in.g_sram[0].u_sram.u_macro/A_DIN[13]
    hold/func/fast_1p32V_m40C  | 0.022559 ns, u_score_in.beat_data[13]$_DFFE_PP_/Q to u_score_in.g_sram[0].u_sram.u_macro/A_DIN[13]

The worst hold path is the score memory's data input, which the flow
repairs to 0.02 ns on routed wires; it is met at +0.023 ns and was not
raised further. The worst VDD drop is at a clock buffer in the spine
(945.1, 566.5), at the middle of the straps as review finding 58 expected.
The workload draws 0.36 mW more than the A step, all of it in the clock
network (6.43 against 6.10 mW), whose wires are longer over the square's
rows; flops, logic and memories draw what the A step's do.
