.. ============================================================================
.. metal-2.rst    Metal-only trial with names of its own
.. ============================================================================

================================================
Metal-only trial with names of its own (metal-2)
================================================

1 Cause
=======

The netlist comparison named the new cells and nets of every change
``eco_func_N`` and ``eco_func_net_N``, as for the set hash ECO. The A-step
netlist already holds those names, so in run metal-1 all 21 new cells and
21 new nets of the trial met cells and nets of the 1.2 patch. The mapping
took the patch's own net wherever the patch declared the name, and the
removal of dead cells counted three 1.2 cells (``eco_func_18`` to
``eco_func_20``) as still in use, because their output nets had the names
of new nets of the patch::

    Notes:
      21 net names of the patch are layout nets too (such as eco_func_net_0); ...
      eco_func_18 loses every load, though the patch does not remove it

2 Fix
=====

A later change takes its prefix from its patch file (``eco_trial`` for
``tests/eco_metal/trial.patch``), and the comparison refuses a new name that
the layout netlist holds already. The set hash ECO keeps ``eco_func``. Its
patch was rebuilt byte for byte, so its layout and every stage after it
stayed as they were. ``make metal-names-fault`` runs the comparison on the
trial with the ``eco_func`` prefix, which must fail::

    FAIL func_diff: 42 new names of prefix eco_func are in the layout netlist
    already (eco_func_0, eco_func_1, eco_func_10, eco_func_11, ...); give this
    change a prefix of its own

3 Results
=========

``make eco-metal`` and its checks ran in the build tree at commit 7ee096e
with these changes, at 4 threads. The table below sets the figures beside
those of run metal-1.

====================================== ======================== ========================
Figure                                 metal-1                  metal-2
====================================== ======================== ========================
patch cells removed                    44                       47
spares used                            37 in 10 groups          the same 37
pins moved, nets made                  124, 20 (1 dropped)      121, 19
layout nets taken over                 17                       18
nets routed again, clock nets          91, none                 91, none
cells, fill kept                       154,111                  154,111
frozen check (``base_layers``)         6 of 6 passed            6 of 6 passed
equivalence with the patched RTL       EQUIVALENT               EQUIVALENT
spare XNOR2 made XOR2                  INCONCLUSIVE (exit 2),   the same
                                       suspect spare_g22_xnor2
testbench runs that kill the mutants   fail alike, 20, 20 and   the same
                                       6 errors
setup through the spares, slow, fast   +4.112, +6.699 ns        +4.112, +6.699 ns
hold through the spares, slow, fast    +1.032, +0.363 ns        +1.032, +0.363 ns
flow's report, setup and hold          +0.07, +0.07 ns          +0.07, +0.07 ns
repair trial at 4.5 and 0.45 ns        3 spares, setup +0.392,  3 spares, setup +0.392,
                                       hold +0.017 ns           hold +0.017 ns
====================================== ======================== ========================

Every net of the final layout has the same pins in both runs. Where metal-1
moved the three loads of the old ``eco_func_net_18`` onto a new net and
dropped the old one, metal-2 lets the spare ``spare_g42_xnor2`` take that
net over. With the other names, 8 nets came out with other wires. A second
wiring run of metal-2 gave the same layout byte for byte, so the difference
comes from the names and not from the route. The failing cases of
``metal-equiv``, ``metal-bench`` and ``metal-paths`` failed as required.
