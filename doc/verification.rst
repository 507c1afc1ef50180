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
``make bench`` on the RTL of commit 58c4ebd. Together they take about 7 s.

========================= ===================== ============================================= =======
Run                       Cases                 Purpose                                       Time
========================= ===================== ============================================= =======
workload                  workload              sustained workload, ``FIGURE frame_cycles``   0.56 s
                                                and ``FIGURE lanes``
reset_core                reset_core            core reset in mid-frame and mid-record,       0.35 s
                                                SLVERR window, access in the first served
                                                cycle, restart, then a core reset between
                                                frames followed at once by a complete frame,
                                                then END of 2048 with no frame, then
                                                lexicon reads cut by a core reset at
                                                twelve successive cycles
reset_axi                 reset_axi             AXI reset in mid-traffic, handshake outputs   0.20 s
                                                low from 0.1 ns after the pin falls,
                                                defaults, first access
backpressure              backpressure          random ready and valid on both streams and    0.52 s
                                                every AXI channel
tie, then backoff         tie, backoff          equal-cost updates to one key in both         0.31 s
                                                orders, then walks of depth 0 to 2,
                                                second-slot hits, root misses and a looping
                                                back-off table
lattice_full              lattice_full          full record buffer holds the decoder, then    0.31 s
                                                drains
axi_errors                smoke                 every SLVERR case, END below the frames       0.34 s
                                                started, write before read, staging register
sets                      sets                  four keys in one set, then many sets with     0.30 s
                                                three keys or more, EVICTIONS range
utterance                 utterance             END before the frames arrive, END with the    0.28 s
                                                next utterance's first frame held, END of 0
                                                during the store clear with a frame held
framing, then smoke       reset_core, smoke     a short frame and a frame without             0.45 s
                                                ``score_last``, then a small decode of three
                                                frames
noisy                     noisy                 a frame whose arcs all add more than BEAM,    0.23 s
                                                final record naming a token
records                   records               266 frames and 65,585 records, a path         2.85 s
                                                through a continuation record
========================= ===================== ============================================= =======

The workload run measured 2,433 cycles a frame at one lane on the RTL of this
step, against the goal of 3,000 lane cycles. The records run simulates
290,922 cycles.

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

The figures below come from the last ``signoff run --only mutants,coverage``
of CI, on commit d936831. One mutant in each draw was proved to change no
output and was replaced.

======================== ============ ==============
Figure                   Result       Bar
======================== ============ ==============
lines                    98.6%        90%
branches                 97.0%        90%
mutants, all modules     26 of 30     85%
mutants, control logic   20 of 20     70%
======================== ============ ==============

The four survivors were each answered with a check or a reason, as listed
in the table below. Each mutant was applied by hand to a copy of the RTL,
selected at run time, and the bench was run against it.

========================================= ============= ====================================================
Survivor                                  Answer        Result on the mutant
========================================= ============= ====================================================
``vdec_frame_ctrl.sv``, bit 11 of         reset_core    FAIL, STATUS reads 0x4 after END of 2048 with no
``end_frames`` inverted in its hold path                frame sent, expected 0x3, and three lattice
                                                        entries beyond the case
``vdec_loader.sv`` line 145,              reset_core    FAIL, lexicon word 0 reads 0x00000000 with OKAY
``st_active`` stuck at 1 in the commit                  when the reset falls 1 or 2 cycles after AR,
term                                                    loaded 0x2bc180a8
``vdec_clock_gate.sv``, SCE of the LM     reason        12 of 12 runs pass
unit's clock gate stuck at 1
``vdec_lex_store.sv`` line 40, the        reason        12 of 12 runs pass
memory 0 select of a lane stuck at 1
========================================= ============= ====================================================

The other ten runs pass on the first two mutants. Without a mutant, every
run passes on the same copy.

With bit 11 of the END count inverted in every cycle that holds it, the
count compare sees ``N`` and ``N`` with bit 11 flipped in turn. Below 2048 a
false cycle could let a held frame start in the old utterance, but no port
timing reaches one. After a drain the release of the score buffer blocks a
start for one cycle, and after the start token is inserted the fixed clear
time puts the compare in its true phase. The utterance run's END of 0 with a
frame held fails on a copy that toggles in the opposite phase, but not on
the mutant. With ``N`` of 2048 or more the mutant ends the utterance after
``N - 2048`` frames. The reset_core run therefore starts an utterance with
END of 2048 and sends no frame. After 2,000 cycles it requires STATUS to
read ACTIVE and END_PENDING and FRAMES to read 0, and the core reset of the
next check ends the utterance.

A model read with ``st_active`` stuck at 1 in the commit term raises the
acknowledge two cycles before the read data is registered. Without a reset
the slave samples the acknowledge late enough that the response is the
same, one ``axi_aclk`` cycle earlier. A core reset in those two cycles
clears the read but not the early acknowledge, so the read gets OKAY with
the data of a status register. The reset_core run ends with twelve
lexicon reads, each cut by a core reset one ``clk`` cycle later than the
previous one. It requires SLVERR with data 0 or OKAY with the loaded word,
and both responses over the sweep.

The clock gate of the LM unit held open clocks its registers in idle cycles
too. Apart from power, this changes only the walk that takes the next word
end, and the interface leaves the order of LM walks free. The extra read of
lexicon memory 0 on an odd word is never used, because the lane's result
multiplexer selects memory 1 through the correct select. The loader cannot
read the lexicon while a lane does, because model accesses during decoding
get SLVERR before they reach the memories.

The sign-off run signoff-4 reached 98.8% of the RTL's lines and 97.2% of its
branches, against 90% each. Its report lists what the runs do not reach. Five
of those points are code that only two or more lanes reach
(``vdec_lex_store.sv`` lines 53, 63 and 76, ``vdec_lm_unit.sv`` lines 79 and
96). The others are the unmapped default of the AXI decode, the cancelled frame
start of frame control (an END accepted in the one cycle of a start), the wait
for the start-token insert, the saturation of EVICTIONS, a drop by the LM
unit's second beam test, the test-mode arm of the reset bypass, which scan
simulation covers, and one arm of the feed's backpointer age test.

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

No run fails on the RTL of commit 58c4ebd, so ``tb/pending`` lists none. The
following was not run for the second review: coverage and mutants, the
bench on the synthesized and final netlists, and the bench through the
sign-off command. The mutant run of the sign-off command has not been
repeated with the checks of section 2, whose results come from the copies
with the mutants applied by hand. Verilator now builds the bench in about five minutes on
this machine, against about two minutes for the A-step bench. The generated
C++ grew from 5.9 MB to 8.2 MB, because Verilator expands every task call in
place and the new runs add many calls.
