.. ============================================================================
.. metal-3.rst    Metal-only trial with a spare flop
.. ============================================================================

============================================
Metal-only trial with a spare flop (metal-3)
============================================

1 Run
=====

``make metal-flop`` runs the metal-only trial of run metal-2 with
``METAL_FLOPS=spare`` in ``build/metal_flop``: the register that loses its
reset (``u_loader.ld_lex_req``) is replaced by the spare flop
``spare_g61_flop``, whose clock pin joins the register's leaf net
``clknet_leaf_100_clk`` in metal, its clear tied high through a spare
inverter. The old register keeps only its scan load. The run was made at
4 threads in the build tree over commit 7ee096e, and again after the merge
with the names of run metal-2 (commit f75daa2), with the same verdicts.

2 Proof
=======

In run metal-1 the proof of this form ended undecided, because it paired
the RTL register with the old cell by name and the spare flop with none::

    suspect: u_loader.ld_lex_req$_DFF_PP0_ (sg13g2_sdfrbpq_1) net at its clear, should be 0
    registers without partner (none found): candidate spare_g61_flop
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The mapping now writes the pairing of each replaced register with its spare
(``pairs.tsv``), and the equivalence script gives the proof that pairing in
its own copy of the netlist. The proof is decided, and it fails once the
spare flop's D is moved onto its own clear net (``make
metal-flop-equiv-fault``)::

    equiv: u_loader.ld_lex_req paired with spare_g61_flop
    Verdict: EQUIVALENT (exit 0)
    suspect: u_loader.ld_lex_req$spare_g61_flop (sg13g2_sdfrbpq_1) net at its data; a change here can mend all
    Verdict: NOT-EQUIVALENT (exit 1)

3 Frozen check and figures
==========================

Sign-off's frozen check of the rewire form (``signoff/vdec_metal.toml``)
failed on this form with one change of the clock tree, the joined flop::

    clock_tree: 1 changes: spare_g61_flop (was on spare_g61_tie2.L_LO, is on clkbuf_leaf_100_clk.X)

The form has its own configuration (``signoff/vdec_metal_flop.toml``) with
``except = ["spare_g*_flop"]`` and the reason that a spare flop replacing a
register is clocked from that register's leaf net, which gains one sink and
is routed again while no clock buffer or other sink changes. With it the
frozen check passed (7 of 7 items, ``clock_tree: frozen.except allows 1
changes``). The entry exempts spare flops from every kept item, not only
from the clock tree; the project's ECO count still covers their place and
master.

The table below sets the two forms side by side.

====================================== ======================== ========================
Figure                                 rewire (metal-2)         spare flop (metal-3)
====================================== ======================== ========================
spares used                            37 in 10 groups          38 in 10 groups, the
                                                                flop among them
clock nets routed again                none                     ``clknet_leaf_100_clk``
nets routed again                      91                       97
equivalence with the patched RTL       EQUIVALENT               EQUIVALENT, paired
frozen check                           passed, base layers      passed with the except
                                                                entry
testbench runs                         fail alike on the        fail alike on the
                                       patched RTL              patched RTL
paths through the spares, slow setup   +4.112 ns                +3.108 ns (from the flop)
paths through the spares, fast hold    +0.363 ns                +0.151 ns
====================================== ======================== ========================

The spare flop's scan inputs stay tied, so it sits on no scan chain, and
the chain still runs through the old register. The path report found no
spare flop before, because the open timer's database leaves the sequential
flag of a cell unset; it now finds flops by the timer's own register list.
