.. ============================================================================
.. verification.rst    Testbench runs, coverage and mutants
.. ============================================================================

=====================
vdec verification
=====================

1 Testbench
===========

1.1 Runs
--------

The top-level testbench ``tb/vdec_tb.sv`` was written from the interface and
the specification, apart from the RTL. It drives every case of
``tests/cases/`` through the ports, compares every lattice entry and the
status registers with the reference model, and checks the port rules with
``tb/vdec_tb_monitor.sv``: outputs held while stalled, ready and valid low
while each internal reset is asserted, each transfer counted once,
``scan_out`` at 0 in functional use. At the end of every utterance the bench
also follows the final record's backpointer through the entries that it
received, by the host rule of the Bonny-VDEC block interface (section 2.4),
and compares the words found with the best path of the case
(``NAME.trace.hex``). END always carries the utterance's frame count.

Each run has a watchdog and ends in BENCH PASS. A run given ``+then=CASE``
applies both resets after its own case and then decodes the second case
plainly. The runs are listed in the table below, with their wall time in
``make bench`` on the RTL of commit 3274251. Together they take about 6 s.

========================= ===================== ============================================= =======
Run                       Cases                 Purpose                                       Time
========================= ===================== ============================================= =======
workload                  workload              sustained workload, ``FIGURE frame_cycles``   0.69 s
                                                and ``FIGURE lanes``
reset_core                reset_core            core reset in mid-frame and mid-record,       0.28 s
                                                SLVERR window, access in the first served
                                                cycle, restart, then a core reset between
                                                frames followed at once by a complete frame
reset_axi                 reset_axi             AXI reset in mid-traffic, defaults, first     0.21 s
                                                access
backpressure              backpressure          random ready and valid on both streams and    0.51 s
                                                every AXI channel
tie, then backoff         tie, backoff          equal-cost updates to one key in both         0.35 s
                                                orders, then walks of depth 0 to 2,
                                                second-slot hits, root misses and a looping
                                                back-off table
lattice_full              lattice_full          full record buffer holds the decoder, then    0.41 s
                                                drains
axi_errors                smoke                 every SLVERR case, END below the frames       0.29 s
                                                started, write before read, staging register
sets                      sets                  four keys in one set, then many sets with     0.29 s
                                                three keys or more, EVICTIONS range
utterance                 utterance             END before the frames arrive, END with the    0.20 s
                                                next utterance's first frame held, END of 0
framing, then smoke       reset_core, smoke     a short frame and a frame without             0.39 s
                                                ``score_last``, then a small decode of three
                                                frames
noisy                     noisy                 a frame whose arcs all add more than BEAM,    0.18 s
                                                final record naming a token
records                   records               266 frames and 65,585 records, a path         2.19 s
                                                through a continuation record
========================= ===================== ============================================= =======

The workload run measured 2,440 cycles a frame at one lane on the RTL of this
step, against the goal of 3,000 lane cycles. The records run simulates
290,848 cycles.

1.2 Checks of the review cases
------------------------------

The second design review added the checks listed in the table below. Each was
run on the A-step RTL (commit 0dd85f1, built with its own file list) and on the
RTL of this step, with the cases of this step. Because the cases changed with
the set hash and the threshold, most A-step runs fail first on a lattice
entry, and the table gives that first failing line.

============================ =================== ================================================= ======
Check                        Run                 A-step result, first failing line                 Now
============================ =================== ================================================= ======
noisy frame kept, traceback, noisy               FAIL, lattice entry 5: frame 2 read 6 tokens,     pass
final record names a token                       expected 7
reset assertion on edges     reset timing bench  FAIL, a lexicon macro input changed 7.334 ns      pass
                             (section 4)         after a ``clk`` edge
records over 65,535,         records             FAIL, lattice entry 14: word 512, expected word   pass
traceback through a                              513 (scan order of the sets)
continuation
END before the frames        utterance           FAIL, lattice entry 8: final record after frame   pass
arrive and with the next                         2, expected a word record of frame 3
frame held, FRAMES = count
END below the frames         axi_errors          FAIL, END below the frames started got OKAY,      pass
started gets SLVERR                              expected SLVERR
two-way sets, EVICTIONS      sets                FAIL, lattice entry 7: frame 2 read 12 tokens,    pass
within the model's range                         expected 10
frame right after a reset    reset_core          FAIL, port rule: ``lat_valid`` fell at the first  pass
between frames is decoded                        edge after ``rst_n`` fell. After the reset
                                                 between frames the lattice differs from entry 2.
============================ =================== ================================================= ======

Of the other runs on the A-step RTL, backpressure, tie then backoff,
lattice_full, reset_axi and framing then smoke fail on a lattice entry, and
workload passes.

Several A-step runs stop at their error limit before they reach a new check.
The traceback, EVICTIONS and final-token checks were therefore also seen
failing on the RTL of this step with altered case files: a changed last word
of ``records.trace.hex`` gives ``traceback word 1 is 0x4c2, the case gives
0x4c3``, an EVICTIONS range raised above the true count gives ``EVICTIONS
reads 268, expected 582 to 586``, and the noisy run on the utterance case,
whose second utterance ends without a token, gives ``the final record names
no token``.

The utterance run writes END for the second utterance after the first frame
of the third one is complete. This relies on the scan of a frame taking at
least 512 cycles while the next frame arrives in 256. A decoder that scans
faster could start that frame first and answer SLVERR, which the
specification allows, so the run would then fail without a fault.

2 Coverage and mutants
======================

The figures below come from ``signoff run --only mutants,coverage`` on commit
01f7ba6, the A-step RTL, which CI repeats on every landing. They have not been
repeated on the RTL of the second review.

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

4 Reset timing bench
====================

The bench ``tests/reset/vdec_reset_tb.sv`` checks that every input pin of
every SRAM macro (enables, address, write data, masks and BIST pins) and
every signal of the command channel between the AXI slave and the loader
changes only in the time step of a rising edge of its own clock:
``axi_aclk`` for ``creq``, ``creq_write``, ``creq_addr`` and ``creq_wdata``,
``clk`` for the answer and the macros. Watchers are bound to the macro types
and the loader, so they follow any hierarchy. The bench loads the smoke case
and lets ``rst_n`` fall 1 ns before or 3 ns after a ``clk`` edge up to seven
cycles into lexicon writes and reads and at four points of decoding, and
``axi_aresetn`` fall 1 ns before or 3 ns after an ``axi_aclk`` edge during
writes to each model window. It fails when a watched pin changes between
edges, when a group of pins never changes, or when fewer resets than planned
were applied. It runs in the four-state simulator in about 3 s.

The results are listed in the table below.

=============================== ============================================ ==================
Target and RTL                  Result                                       Changes off edge
=============================== ============================================ ==================
``make reset-timing``, this     RESET TIMING PASS, 42 core and 12 AXI        0
step                            resets
``make reset-timing``, A-step   RESET TIMING FAIL, first at a lexicon        131
(commit 0dd85f1)                macro 7.334 ns after a ``clk`` edge
``make reset-timing-fault``     RESET TIMING FAIL as required, first at      111
                                ``creq`` 15.668 ns after an ``axi_aclk``
                                edge
=============================== ============================================ ==================

The fault target builds a copy of the RTL in which the pin is ANDed into the
output of each reset synchronizer, so that the internal reset falls with the
pin, as in the A step.

5 Open points
=============

No run fails on the RTL of commit 3274251, so ``tb/pending`` lists none. The
following was not run for the second review: coverage and mutants, the
bench on the synthesized and final netlists, and the bench through the
sign-off command. Verilator now builds the bench in about five minutes on
this machine, against about two minutes for the A-step bench. The generated
C++ grew from 5.9 MB to 8.2 MB, because Verilator expands every task call in
place and the new runs add many calls.
