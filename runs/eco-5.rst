.. ============================================================================
.. eco-5.rst    B step on the spares, metal only
.. ============================================================================

========================================
B step on the spares, metal only (eco-5)
========================================

1 Runs
======

The record run of commit 323d06b (``make signoff SIGNOFF_ARGS=--record``
from a clean checkout, run signoff-11) built the B step on the A-step
layout with spares. The A step met the B step's limits, so the script
changed nothing and its layout equalled the A step's. The B-step sign-off
then passed 29 checks and stopped on the frozen check::

    ECO: 0 hold endpoints and 0 slew pins miss
    ECO: 0 spares used, 0 hold endpoints left open
    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL vdec_b (not signed off): 29 passed; failed: frozen

Sign-off refuses to compare a layout with itself. The B step now also puts
a hold spare ahead of each memory input whose fast-corner hold slack under
0.06 ns is below 0.07 ns, the A step's worst hold slack, where a free spare
is within reach (commit 1e74f33, specification, section 12). This run
rebuilt the B step with that script in the build tree at 8 threads, on the
A step that the record run's files build, and ran sign-off's frozen and
timing checks on it (``signoff run signoff/vdec_b.toml --only
frozen,timing``). The release run of the release commit b91d347 then
gave the whole verdict, SIGNOFF PASS for ``vdec_b`` with 31 checks passed
and nothing open (run release-1.3). The first
picture shows the B-step layout, the second its spares by kind with the 10
in use in red, and the third the spares in use at the trial of 0.12 ns.

.. image:: eco-5.png

.. image:: eco-5-spares.png

.. image:: eco-5-reach.png

2 Results
=========

::

    ECO: 0 hold endpoints and 0 slew pins miss, 12 memory inputs below 0.07 ns
    ECO: 34 hold spares free
    ECO: spare_h06_buf1 (sg13g2_buf_1) ahead of u_score_in.g_sram[0].u_sram.u_macro/B_REN, slack 0.0522
    ...
    ECO: 10 spares used, 0 hold endpoints left open
    ECO: 30646 routed nets held, 0 beside changed cells left free
    ECO: route round 1 leaves 0 violations
    PASS  frozen       9 of 9 items passed  (ports, logic, clock_tree, pins,
                       pin_order, outline, base_layers, layer/TopMetal1,
                       layer/TopMetal2)
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    figures: setup_slack_ns=0.38368 hold_slack_ns=0.065513
    eco: 0 added, 0 removed, 0 moved (0 of them resized), 0 resized in place,
         10 spares used
    eco: 10 changed, 0.03% against a budget of 4%
    clk: 5399 pins, insertion delay 2.004 ns, skew 0.386 ns
    1234 hold buffers, 13289 um2 of 594985 um2 of cells, 2.23% (budget 6%)
    check_slew: 97413 pins, worst 0.671 ns at u_lm_unit.out_hash[7]$_DFFE_PP_/D
    Verdict: EQUIVALENT (exit 0) ... register by register   (A-step netlist)

Two memory inputs below 0.07 ns had no free spare within 60 um
(``u_score_in.g_sram[0]...A_DIN[12]`` at +0.068 ns and
``g_set[1].u_set_ctrl.u_sram_0_1...A_DIN[3]`` at +0.069 ns); both meet the
limit.

3 Trials
========

The same script ran at 0.08 ns and at 0.12 ns of hold uncertainty
(``make b-trial``), which the release does not ship.

=========================================== ========= ========= =========
Figure                                      eco-5     trial     trial
=========================================== ========= ========= =========
hold uncertainty (ns)                       0.06      0.08      0.12
hold misses before                          0         0         1
memory inputs below 0.07 ns                 12        93        434
spares used                                 10        16        19
misses left open                            0         0         0
worst hold slack after, fast (ns)           +0.066    +0.05     +0.01
=========================================== ========= ========= =========

At 0.12 ns the one miss, the read enable of score memory 0 at -0.008 ns,
took ``spare_h06_buf1``. The trials' slacks are the flow's report at two
decimals, with their own uncertainty; the B step's is sign-off's.
