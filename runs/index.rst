.. ============================================================================
.. index.rst    Table of layout runs
.. ============================================================================

==========
Run table
==========

1 Runs
======

The table below lists every run that decided something, oldest first. WNS and
TNS are setup figures of the ``func`` mode at the slow corner with 5% OCV and
0.25 ns uncertainty; at placement they rest on placement parasitics. Hold,
overflow and DRC columns read "not run" until a stage reaches them. Cells are
standard cells as placed, without the macros. A commit marked "+ tree" is
the base of a run on uncommitted files, which its record describes and the
next commits land.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 9 9 9 9 9 12

   * - Run
     - Commit
     - Stage
     - Lanes
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
   * - trial-lanes
     - 2fe5c27
     - synthesis, placement
     - 1, 2, 3
     - +0.74, +0.72
     - 0, 0
     - not run
     - not run
     - not run
     - 31,425 and 35,950
   * - place-1
     - 2fe5c27
     - detailed placement
     - 2
     - -6.20
     - -924.13
     - not run
     - not run
     - not run
     - 35,874
   * - place-1
     - df6bb6f
     - detailed placement
     - 1
     - +0.76
     - 0.00
     - not run
     - not run
     - not run
     - 30,677
   * - route-1
     - 518d91c
     - routed, partial sign-off
     - 1
     - +0.335
     - 0.00
     - +0.050 (fast)
     - 1,700 tracks
     - 0 (router)
     - 33,680
   * - signoff-1
     - c0a7394
     - GDS, whole sign-off (FAIL)
     - 1
     - +0.570
     - 0.00
     - +0.052 (fast)
     - 3 tracks
     - 0
     - 33,938
   * - signoff-2
     - d2a7c74
     - GDS, whole sign-off (PASS)
     - 1
     - +0.692
     - 0.00
     - +0.059 (fast)
     - 28 tracks
     - 0
     - 33,408
   * - signoff-3
     - 3ae57fc
     - GDS, whole sign-off (PASS)
     - 1
     - +0.654
     - 0.00
     - +0.058 (fast)
     - 5 tracks
     - 0
     - 33,686
   * - signoff-4
     - 61d240e
     - GDS, whole sign-off (PASS)
     - 1
     - +0.498
     - 0.00
     - +0.022 (fast)
     - 154 tracks
     - 0
     - 32,473
   * - signoff-5
     - 62d6212
     - GDS, whole sign-off (PASS)
     - 1
     - +0.273
     - 0.00
     - +0.037 (fast)
     - 3 tracks
     - 0
     - 32,981
   * - eco-1
     - 62d6212
     - B-step ECO, whole sign-off (PASS)
     - 1
     - +0.285
     - 0.00
     - +0.065 (fast, 0.06 ns)
     - not read
     - 0
     - 33,050
   * - signoff-6
     - af5d797 + tree
     - GDS, whole sign-off (FAIL: record)
     - 2
     - +0.673
     - 0.00
     - +0.045 (fast)
     - 3 tracks
     - 0
     - 37,414
   * - signoff-7
     - af5d797 + tree
     - GDS, whole sign-off (FAIL: record; own slew), B step slack and electrical (FAIL)
     - 2
     - +0.126
     - 0.00
     - +0.062 (fast)
     - 0
     - 0
     - 37,465
   * - signoff-8
     - 7af5f9d
     - GDS, whole sign-off (PASS), own checks passed
     - 2
     - +0.268
     - 0.00
     - +0.077 (fast)
     - 0 (3 at the first route)
     - 0
     - 37,669
   * - eco-2
     - 7af5f9d
     - B-step ECO, whole sign-off (PASS)
     - 2
     - +0.270
     - 0.00
     - +0.077 (fast, 0.06 ns)
     - not read
     - 0
     - 37,913
   * - release-1.0
     - a392c09
     - GDS, release bars of both steppings (PASS), hand-off views
     - 2
     - +0.268
     - 0.00
     - +0.077 (fast)
     - 0 (3 at the first route)
     - 0
     - 37,669
   * - signoff-9
     - 74af5d2
     - GDS, whole sign-off (PASS), gated clocks, shared ties
     - 2
     - +0.437
     - 0.00
     - +0.072 (fast)
     - 0 (9 at the first route)
     - 0
     - 29,386
   * - eco-3
     - 74af5d2
     - B-step ECO, whole sign-off (PASS)
     - 2
     - +0.436
     - 0.00
     - +0.061 (fast, 0.06 ns)
     - not read
     - 0
     - 29,505
   * - release-1.1
     - ca47274
     - GDS, release bars of both steppings (PASS), hand-off views
     - 2
     - +0.437
     - 0.00
     - +0.072 (fast)
     - 0 (9 at the first route)
     - 0
     - 29,386
   * - signoff-10
     - 218b350
     - set hash ECO on the 1.1 database, GDS, whole sign-off (PASS)
     - 2
     - +0.348
     - 0.00
     - +0.072 (fast)
     - 8 edges by 9 tracks over the adjusted capacity at stage 7, all with free tracks
     - 0
     - 29,455
   * - eco-4
     - 218b350
     - B-step ECO on signoff-10, whole sign-off (PASS)
     - 2
     - +0.349
     - 0.00
     - +0.061 (fast, 0.06 ns)
     - not read
     - 0
     - 29,564
   * - release-1.2
     - 088caa1
     - set hash ECO, GDS, release bars of both steppings (PASS), hand-off views
     - 2
     - +0.348
     - 0.00
     - +0.072 (fast)
     - 8 edges by 9 tracks over the adjusted capacity at stage 7, all with free tracks
     - 0
     - 29,455
   * - signoff-11
     - 323d06b
     - set hash ECO with every clock net held, 877 spare cells, GDS, whole sign-off (PASS)
     - 2
     - +0.384
     - 0.00
     - +0.072 (fast)
     - 8 edges by 9 tracks over the adjusted capacity at stage 7, all with free tracks
     - 0
     - 29,458 and 877 spares
   * - eco-5
     - 1e74f33
     - B step on the spares, metal only, 10 spares used; sign-off's frozen and timing checks (PASS); trials at 0.08 and 0.12 ns
     - 2
     - +0.384
     - 0.00
     - +0.066 (fast, 0.06 ns)
     - not read
     - 0
     - 29,458 and 877 spares
   * - metal-1
     - 0fa34ee
     - metal-only functional change on the spares (trial, not shipped)
     - 2
     - +0.07 (flow's report)
     - 0.00
     - +0.07 (flow's report)
     - not read
     - 0
     - 29,458 and 877 spares, 37 in use
   * - release-1.3
     - b91d347
     - spare cells, metal-only B step, GDS, release bars of both steppings (PASS), trials, hand-off views
     - 2
     - +0.384
     - 0.00
     - +0.072 (fast); B +0.066 (fast, 0.06 ns)
     - 8 edges by 9 tracks over the adjusted capacity at stage 7, all with free tracks
     - 0
     - 29,458 and 877 spares

   * - metal-2
     - 7ee096e + tree
     - metal-only trial again with names of its own (``eco_trial``), not shipped
     - 2
     - +0.07 (flow's report)
     - 0.00
     - +0.07 (flow's report)
     - not read
     - 0
     - 29,458 and 877 spares, 37 in use
   * - metal-3
     - 7ee096e + tree
     - metal-only trial with a spare flop in place of the register (``make metal-flop``), not shipped
     - 2
     - +0.07 (flow's report)
     - 0.00
     - +0.07 (flow's report)
     - not read
     - 0
     - 29,458 and 877 spares, 38 in use
   * - grade-1
     - 7ee096e + tree
     - 130 MHz grade, no clock schedule, routed; sign-off timing only
     - 2
     - +0.026
     - 0.00
     - +0.070 (fast)
     - not read
     - 0
     - 20,502 synthesized
   * - grade-2
     - 0bdeca9
     - 130 MHz grade, one memory clock offset (-0.30 ns), routed, spares; whole sign-off (29 passed, record not written)
     - 2
     - +0.415
     - 0.00
     - +0.067 (fast)
     - not read
     - 0
     - 29,434 and 877 spares
   * - grade-3
     - e8d04cd + tree
     - 130 MHz grade, derived offsets, nearest net, routed; flow and own checks only
     - 2
     - +0.16 (flow's report)
     - 0.00
     - +0.07 (flow's report)
     - not read
     - 0
     - not counted
   * - grade-4
     - c831d9c
     - 130 MHz grade, derived offsets, latest net not later than the target, routed, spares
     - 2
     - +0.12 (flow's report)
     - 0.00
     - +0.07 (flow's report)
     - not read
     - 0
     - 29,387 and 876 spares
   * - signoff-12
     - c831d9c
     - sign-off of the grade of run grade-4 with ``--record`` (PASS, 29 passed)
     - 2
     - +0.123
     - 0.00
     - +0.073 (fast)
     - not read
     - 0
     - 29,387 and 876 spares
   * - release-1.4
     - f000c62
     - release bars of both steppings and the 130 MHz grade (PASS), metal-only trials, hand-off views of all three
     - 2
     - +0.384; grade +0.123
     - 0.00
     - +0.072 (fast); B +0.066 (fast, 0.06 ns); grade +0.073 (fast)
     - not read
     - 0
     - 29,458 and 877 spares; grade 29,387 and 876 spares
   * - square-1
     - c6865c6
     - square derivative, first floorplan (A step's channel counts) and placement; channels counted by place and by unit
     - 2
     - +0.67 (placement)
     - 0.00
     - not run
     - not run
     - not run
     - 20,452 synthesized
   * - square-2
     - c6865c6 + tree
     - square, channels by place, clock tree at the A step's 0.1 ns skew aim, global route; clock check failed (3.108 ns insertion); trees at 0.22 and 0.30 ns
     - 2
     - +0.60 (flow's report)
     - 0.00
     - +0.07 (flow's report)
     - 3 tracks
     - not run
     - not read
   * - square-3
     - 9fdeadb
     - square, channels by unit, skew aim 0.22 ns, routed, spares, own checks and sign-off (FAIL: clock slew 154 ps at 5 pins; own AXI means 0.201 ns apart)
     - 2
     - +0.644
     - 0.00
     - +0.068 (fast)
     - 3 tracks
     - 0
     - 29,529 and 881 spares
   * - square-4
     - 9fdeadb + tree
     - square, AXI root beside its pin; spare plan failed at 2.9% (74 groups), passed at 3%; trees at slew aims 0.20, 0.22, 0.25 ns
     - 2
     - +0.66 (flow's report)
     - 0.00
     - +0.07 (flow's report)
     - 3 tracks
     - 0
     - 29,468 and 909 spares
   * - square-5
     - 38fe674
     - square, slew aim 0.22 ns, routed, spares, every own check passed
     - 2
     - +0.79 (flow's report)
     - 0.00
     - +0.02 (flow's report)
     - 8 tracks
     - 0
     - 29,317 and 904 spares
   * - signoff-13
     - 38fe674
     - sign-off of the square of run square-5 with ``--record`` (PASS, 29 passed)
     - 2
     - +0.787
     - 0.00
     - +0.023 (fast)
     - not read
     - 0
     - 29,317 and 904 spares
   * - release-1.5
     - ef493d1
     - release bars of both steppings, the 130 MHz grade and the square derivative (PASS), metal-only trials, hand-off views of all four
     - 2
     - +0.384; grade +0.123; square +0.787
     - 0.00
     - +0.072 (fast); B +0.066 (fast, 0.06 ns); grade +0.073 (fast); square +0.023 (fast)
     - not read
     - 0
     - 29,458 and 877 spares; grade 29,387 and 876; square 29,317 and 904
