.. ============================================================================
.. verification.rst    Testbench runs, coverage and mutants
.. ============================================================================

=====================
vdec verification
=====================

1 Testbench
===========

The top-level testbench ``tb/vdec_tb.sv`` was written from the interface and
the specification, apart from the RTL. It drives every case of
``tests/cases/`` through the ports, compares every lattice entry and the
status registers with the reference model, and checks the port rules with
``tb/vdec_tb_monitor.sv``: outputs held while stalled, ready and valid low in
each reset, each transfer counted once, ``scan_out`` at 0 in functional use.
Each run has a watchdog and ends in BENCH PASS. The runs are listed in the
table below; together they simulate in about 3 s.

============= ============== ======================================================
Run           Case           Purpose
============= ============== ======================================================
workload      workload       sustained workload, ``FIGURE frame_cycles`` and
                             ``FIGURE lanes``
reset_core    reset_core     core reset alone in mid-frame and mid-record, SLVERR
                             window, access in the first served cycle, restart
reset_axi     reset_axi      AXI reset alone in mid-traffic, defaults, first access
backpressure  backpressure   random ready and valid on both streams and every AXI
                             channel
tie           tie            equal-cost updates to one key in both orders
backoff       backoff        walks of depth 0 to 2, second-slot hits, root misses,
                             looping back-off table
lattice_full  lattice_full   full record buffer holds the decoder, then drains
axi_errors    smoke          every SLVERR case, write before read, staging register
collisions    collisions     slot collisions and cost saturation over ten frames
utterance     utterance      three utterances, frame and final records, empty end
framing       reset_core     a short frame and a frame without ``score_last``
smoke         smoke          small decode of three frames
============= ============== ======================================================

The workload run measured 2,531 cycles a frame at one lane (commit b400004),
against the goal of 3,000 lane cycles.

2 Coverage and mutants
======================

The figures below come from ``signoff run --only mutants,coverage`` on commit
01f7ba6, which CI repeats on every landing.

======================== ============ ==============
Figure                   Result       Bar
======================== ============ ==============
lines                    98.6%        90%
branches                 96.9%        90%
mutants, all modules     27 of 30     85%
mutants, control logic   20 of 20     70%
======================== ============ ==============

The three surviving mutants were read one by one. Two of them change nothing
that the ports show at one lane; the first is not settled.

* ``vdec_bank_xbar.sv`` line 49, the round-robin condition stuck at 1 in the
  logic of ``grant_index``. It changes which requester the crossbar records
  as last served. The order of updates is free by the specification, so the
  lattice cannot show it; it could show as a requester that waits too long.
  No run was found that fails on it, and it stays listed as a weakness: a run
  with the LM unit and the lane contending for one bank over many cycles,
  with a bound on the wait, is the test to add.
* ``vdec_lex_store.sv`` line 40, the memory select of a lane's request stuck
  at 1: with one lane the lane then reads both lexicon memories, and the
  result multiplexer still takes the addressed one. The extra read shows only
  in power; with two lanes it would cost the other lane its grant.
* ``vdec_loader.sv`` line 145, ``st_active`` stuck at 1 in the commit term:
  a model-window read then raises the acknowledge one cycle before its data
  is registered, but the AXI side samples the acknowledge through two flops
  of the slower clock and reads the data later still, so the response is the
  same.

The uncovered lines and branches are listed in the sign-off report. Four of
them are code that only two or more lanes reach (``vdec_lex_store.sv`` lines
53, 63 and 76, ``vdec_lm_unit.sv`` lines 79 and 96); the others are the
saturation of cost plus arc weight in the lane, the saturation of the
collision sum, the unmapped default of the AXI decode, two waits of frame
control, the ``core_up`` branch of the AXI slave while no access is pending,
and the test-mode arm of the reset bypass, which scan simulation covers.

3 Netlist checks
================

The project's own netlist checks run in CI on the placed netlist: the scan
shift through all eight chains (``make scan-shift``), the four-state reset
check of the RTL and the netlist (``make xcheck``), and the equivalence proof
of the placed netlist with the RTL (``make equiv``). Each of the first two was
seen failing on a deliberately broken copy of the netlist
(``make scan-shift-fault``, ``make xcheck-fault``).
