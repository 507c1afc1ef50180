.. ============================================================================
.. metal-1.rst    Trial of a metal-only functional change
.. ============================================================================

=================================================
Trial of a metal-only functional change (metal-1)
=================================================

1 Run
=====

``make eco-metal`` and its checks ran in the build tree at commit 0fa34ee,
on the A-step layout with spares that the same files build (run
signoff-11), at 4 threads. The trial patch ``tests/eco_metal/trial.patch``
joins two own mutants: the 1.1 set hash in both lanes and the loader's
lexicon request register without its reset. It is not shipped
(specification, section 13).

2 Results
=========

::

    func_diff: 127 endpoints changed, 21 cells added, 44 removed
    spares used                37  (8 xnor2, 7 a21oi, 7 nor2, 6 mux2, 6 nand2, 3 inv)
    groups used                10
    outputs let go             18
    farthest load              507.5 um
    farthest driver            583.4 um
    ECO: clock nets opened: none
    ECO: 91 nets to route again
    ECO: route round 1 leaves 5 violations
    ECO: route round 2 leaves 0 violations
    ECO: antenna violations 1 before the bridges, 0 after
    ECO: 154111 cells, fill included, kept in master, place and orientation
    ECO: 0 setup and 0 hold endpoints miss through the patch
    metal_paths: slow setup worst slack 4.112 ns at g_lane[1].u_lane.queue_entry[256]$_DFFE_PP_/D
    metal_paths: fast setup worst slack 6.699 ns at g_lane[1].u_lane.queue_entry[256]$_DFFE_PP_/D
    metal_paths: slow hold worst slack 1.032 ns at g_lane[0].u_lane.queue_entry[380]$_DFFE_PP_/D
    metal_paths: fast hold worst slack 0.363 ns at g_lane[0].u_lane.queue_entry[380]$_DFFE_PP_/D
    PASS  frozen       6 of 6 items passed  (ports, clock_tree, pins, pin_order,
                       outline, base_layers)
    Verdict: EQUIVALENT (exit 0) ... mode replace    (trial netlist, patched RTL)

The register ``u_loader.ld_lex_req`` keeps its cell; its clear is tied high
through the spare inverter ``spare_g61_inv`` (one of the three inverters),
the register's name in the new netlist having been paired with the layout's
first. The testbench runs that kill the two mutants (sets, workload and
reset_core) fail on the patched RTL and on the trial netlist with the same
errors (20, 20 and 6), and pass on the 1.2 RTL and on the A-step netlist.

The failing cases failed as required::

    Verdict: INCONCLUSIVE (exit 2), suspect: spare_g22_xnor2 (sg13g2_xor2_1)
                                        (one spare XNOR2 of the patch made XOR2)
    FAIL metal bench: on the trial copy the failing runs are [], expected [...]
                                        (the A-step netlist in the trial's place)
    FAIL metal_paths: ... setup         (a whole period of setup uncertainty)

No path through the patch missed, so the repair changed nothing. Run on a
copy with 4.5 ns of setup and 0.45 ns of hold uncertainty
(``make metal-repair-trial``), 5 setup endpoints and 1 hold endpoint of the
patch missed, and 3 spare strong buffers mended them::

    ECO: 5 setup and 1 hold endpoints miss through the patch
    ECO: repair used 3 spares, 0 misses left open
    metal_paths: slow setup worst slack 0.392 ns  (at 4.5 ns uncertainty)
    metal_paths: fast hold worst slack 0.017 ns   (at 0.45 ns uncertainty)

3 Notes
=======

The flow's report of the whole design reads 0.07 ns of setup slack after
the trial against 0.09 ns on the A step, on a path outside the patch whose
cause was not examined. A form with a spare flop in place of the register
(``METAL_FLOPS=spare``) routed clean on ``clknet_leaf_100_clk``, but its
equivalence proof ended undecided and sign-off's frozen clock tree counted
the joined flop, so it is not the default.
