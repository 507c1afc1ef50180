.. ============================================================================
.. route-1.rst    First clock trees, routing and partial sign-off
.. ============================================================================

=====================================
First routed layout
=====================================

1 Run
=====

The placed block went through the clock trees, global and detailed routing,
fill and the GDS merge (``make final``, 8 threads, commits 7b6be81 to
518d91c, 40 um between the token columns). ``signoff run --only
slack,electrical,clocks,routing`` and a second partial run of the layout
checks were made on it. The picture shows the routed block, supply nets
hidden.

.. image:: route-1.png

2 Results
=========

The sign-off figures of the partial runs are given in the table below
(extracted parasitics, 5% OCV).

========================== ============ ============ ============
Figure                     Slow         Typical      Fast
========================== ============ ============ ============
setup WNS, func (ns)       +0.335       +2.400       +2.906
hold WNS, func (ns)        +0.198       +0.109       +0.050
setup WNS, shift (ns)      +13.06       not read     not read
========================== ============ ============ ============

The verdict lines were::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  placement 3/3, grid 7/7, antenna 1/1, macros 23/23, lvs 14/14

The project's clock check gave 2.361 ns of insertion delay and 0.267 ns of
skew over the 5,017 register and memory clock pins of ``clk``, and 2.279 ns
and 0.037 ns over the 155 pins of ``axi_aclk``, whose mean lies 0.05 ns from
the core's. Hold repair added 1,251 buffers, 2.47% of the cell area. The
router ended with 0 violations. The worst slew on a repaired net was
0.796 ns.

3 Failures and causes
=====================

Global routing ended with about 1,700 tracks over the adjusted capacity on
some 500 edges, nearly all vertical Metal2 and Metal4 at x 1,920 to
1,980 um, y 200 to 600 um: the 40 um gap between the two token columns, the
only way north and south between the token and model channels east of the
spine. Detailed routing still came out clean. The gap is now 100 um (commit
c0a7394), which left about 220 tracks at the mouths of the token channels on
the spine side; the capacity held back on Metal2 and Metal3 for the speed of
detailed routing was then lowered, since detailed routing takes 15 s at this
size, and global routing ends 3 tracks over the adjusted capacity at one
channel corner, with free tracks left, and setup +0.31 ns.

The DRC deck had not finished when the run was stopped; its wells deck found
10 NW.b1 markers at the top corners of the lattice and lexicon memories,
where cells and fill came within 2 um of a memory. Rows now end 4 um short
of every memory.

Four faults were found and fixed during the run: 168 ports had no buffer
(``buffer_ports`` now runs before the tree); delay cells at the AXI root
matched the trees at the slow corner but left the AXI tree 0.3 ns late at
the fast one (hold -0.069 ns on core-to-AXI paths; the root now uses plain
buffers); clock nets named after their own buffers lost wires in SPEF
readers; and the flow's timing ignored its own extraction until the SPEF
was read back.

Not run: the whole sign-off, power, IR drop and the end of DRC.
