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
plainly. ``make bench`` builds the bench inside ``tb/vdec_tb_cover.sv``,
which counts the cover points of sections 1.3 and 1.5 from signals inside the
design. The sign-off command builds ``tb/vdec_tb.sv`` alone, because it runs
the same bench on the netlists and holds it to the ports. The runs are listed
in the table below, with their wall time at ``LANES`` = 2 in ``make bench
BENCH_DESIGN=build/func/design.json BENCH_DIR=build/tb_func`` on the 1.2 RTL,
which is the frozen 1.1 RTL with the set hash patch (``make func-rtl``).
Together they take about 7.7 s. Verilator built the bench in 9 to 15
minutes on this machine with four jobs, as the machine's load varied. Sections 1.5 to 1.7 describe the
directed steps that the reset_core, reset_axi and utterance runs gained in
release 1.2.

========================= ===================== ============================================= =======
Run                       Cases                 Purpose                                       Time
========================= ===================== ============================================= =======
workload                  workload              sustained workload, ``FIGURE frame_cycles``   0.50 s
                                                and ``FIGURE lanes``
reset_core                reset_core            core reset in mid-frame and mid-record,       0.36 s
                                                SLVERR window, access in the first served
                                                cycle, restart, then a core reset between
                                                frames followed at once by a complete frame,
                                                then END of 2048 with no frame, then
                                                lexicon reads cut by a core reset at
                                                twelve successive cycles, then lexicon
                                                writes cut at fourteen successive ``clk``
                                                phases (section 1.6)
reset_axi                 reset_axi             AXI reset in mid-traffic, handshake outputs   0.30 s
                                                low from 0.1 ns after the pin falls,
                                                defaults, first access, then the case again
                                                with the configuration written right after
                                                START and again with an AXI reset right
                                                after START (section 1.7)
backpressure              backpressure          random ready and valid on both streams and    0.57 s
                                                every AXI channel
tie, then backoff         tie, backoff          equal-cost updates to one key in both         0.40 s
                                                orders, then walks of depth 0 to 2,
                                                second-slot hits, root misses and a looping
                                                back-off table
lattice_full              lattice_full          full record buffer holds the decoder, then    0.32 s
                                                drains
axi_errors                smoke                 every SLVERR case, END below the frames       0.35 s
                                                started, write before read, staging register
sets                      sets                  four keys in one set, then many sets with     0.38 s
                                                three keys or more, EVICTIONS range
utterance                 utterance             END before the frames arrive, END with the    0.81 s
                                                next utterance's first frame held, END of 0
                                                during the store clear with a frame held,
                                                that frame in the next utterance, then END
                                                of 0 against a frame start in both phases
                                                of the score input (section 1.5)
framing, then smoke       reset_core, smoke     a short frame and a frame without             0.39 s
                                                ``score_last``, then a small decode of three
                                                frames
lanes, then noisy         lanes, noisy          both lanes and the LM unit on one set         0.42 s
                                                controller, key and lexicon memory in one
                                                cycle, one lane stalled while the other runs,
                                                cover points of these cases (section 1.3),
                                                then a frame whose arcs all add more than
                                                BEAM, final record naming a token
records                   records               266 frames and 65,585 records, a path         2.91 s
                                                through a continuation record
========================= ===================== ============================================= =======

At ``LANES`` = 2 the workload run prints ``FIGURE frame_cycles 1304`` and
``FIGURE lanes 2`` on the 1.2 RTL. Frames 17 to 27 took 14,349 cycles, so a
frame takes 1,304 cycles and the lane cycles are 2,608, against the goal of
3,000 (1,500 cycles a frame at two lanes). The 1.1 RTL took 1,281 cycles a
frame on the cases of its own hash. The bench reads the lane count from the
ID register, and in ``make bench`` it also requires that count to equal the
lanes that the design instantiates. The cycle model predicts 1,358.7 cycles a
frame at two lanes with a set queue of two (``make cycle-model``,
``model/cycle_report.txt``), 4% above the measurement. The records run
simulates 290,952 cycles.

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

1.3 Concurrent requests at two lanes
------------------------------------

With two lanes, requests meet on resources that one lane never shared. The
interface gives the outcome of each case (Bonny-VDEC block interface, section
4). The run ``lanes`` decodes the case of the same name and compares every
lattice entry and status register with the reference model. Every token of
the case holds one LM state, whose LM arcs lead back to it. The hub
(START_STATE) feeds 24 spokes, and each frame the spokes send their updates to
three keys, two of them on set controller 0, while their word-end walks reach
the hub's key as well. Arc weights and scores lie between 0 and 3, so many
updates of one key tie in cost. The generator keeps the case only if the
lattice changes when a set keeps the highest update of a key, or when an LM
update wins a tie with a lane update, so the run fails under either rule.

The cover points are listed in the table below, with their counts in ``make
bench`` on the 1.2 RTL. Each is counted at every rising edge of ``clk`` from the requests at
the crossbar, the lexicon memories and the LM queue. The run prints every
count and fails when a point that applies at the built lane count stays at 0.

================== ================================================== =====
Cover point        Case                                               Count
================== ================================================== =====
set_both_lanes     updates of both lanes to one set controller in one 162
                   cycle
key_both_lanes     the same key from both lanes in one cycle          85
key_lane_lm        the same key from a lane and the LM unit in one    153
                   cycle
lexicon_both_lanes both lanes on one lexicon memory in one cycle      44
lane0_stalled      lane 0 waits for a set controller or the LM queue  54
                   while lane 1 moves on to another of them
lane1_stalled      the same with the lanes exchanged                  9
lane2_stalled      the same for lane 2, which exists at ``LANES`` = 3 n/a
================== ================================================== =====

``make bench-lanes-fault`` runs the lanes test on the reset_core case, which
decodes correctly but never has an LM update in the cycle of a lane update of
the same key. The run fails as required with ``lanes: cover point key_lane_lm
was not reached`` and BENCH FAIL, while the other points count 196, 5, 31, 36
and 31, and the target requires that no other point is reported. On the smoke
case every point stays at 0. The target used the sets case up to release 1.1.
The sets case of the 1.2 hash reaches key_lane_lm once, so the lanes test
passes on it and the target moved to the reset_core case.

The model tests (``make model-test``) decode the lanes, tie and sets cases
with each frame's updates applied one by one, in orders that two or three
lanes and the LM unit could give: tokens handed to the lanes in turn from the
first lane or from the last, or at random, and the requests of one cycle
served lowest requester first, highest first, LM unit first or at random.
Every order gives the reference lattice, LM_MISSES and TOKENS, and an
EVICTIONS count within the model's range. The sets case evicts, so its counts
differ between orders. Two further tests work the same key from two lanes and
from a lane and the LM unit by hand, and one runs the cycle model on the lanes
case at one, two and three lanes, where it checks its sets against the
reference model. The group was run once with the model's set update replaced
by one in which a later update of a key replaces the stored one, and 52 of
its subtests failed.

1.4 Resets in the top-level bench
---------------------------------

Each synchronized reset now passes one more register, a copy for each region,
so the internal resets assert and release one edge later, at the third rising
edge of their own clock after the pin changes (Bonny-VDEC block interface,
section 2.2). The bench follows this. The monitor takes the values sampled at
the first three edges after a fall as those of live logic, requires the ports
to be idle from the fourth, and goes on requiring it up to the third edge
after the rise. A core reset counts the lattice entries of its first three
edges to the cut utterance. The bench of commit af5d797 fails two runs on this
RTL, each at the third edge after a core reset falls, as the table below
gives. Every run passes with the change.

==================== ========================================================
Run                  First failing lines with the bench of af5d797
==================== ========================================================
reset_core           ``port rule: score_ready is high during the core
                     reset``, ``port rule: lat_valid is high during the core
                     reset``, and ``896 score transfers on the port, 897
                     beats sent``
framing, then smoke  ``port rule: score_ready is high during the core reset``
                     at the reset between the two cases
==================== ========================================================

Both reset runs still apply each reset alone in mid-traffic and access the
block in the first cycle after each release. After each of the 28 core
resets of reset_core, a lexicon read starts in the first ``axi_aclk`` cycle
after ``rst_n`` rises and gets SLVERR, and the next read, started three cycles
after the rise, gets OKAY. reset_axi presents its first read from the first
edge after ``axi_aresetn`` rises, the earliest that AXI4 allows, and the slave
takes it at the fifth edge, the first with ARREADY high.

1.5 END at a frame start
------------------------

A frame start is decided one cycle before it is made. END accepted in that
cycle is judged against the frames started before it, and when its count
equals them the start is cancelled and the frame stays held for the next
utterance (specification, section 3.7, and Bonny-VDEC block interface,
section 4). The utterance run reaches that cycle from the ports. After its
first steps it starts utterance 0 again with the frame that the END of 0
left held, and then repeats a step that starts an utterance, waits 400
cycles for the store clear, sends the first 127 beats of the frame of the
case's one-frame utterance and then races its last beat against END of 0. END
is offered eight ``axi_aclk`` cycles after a reference edge. The last beat is
offered 34 ``clk`` cycles after the same edge in the first step, 24 in the
second and one cycle earlier in each further step. Every step is checked
against the interface as follows.

* END of 0 with OKAY: the utterance ends with no frame, as the case's empty
  utterance (its four entries, traceback, FRAMES of 0), and the frame stays
  held. The next START decodes it as the case's one-frame utterance.
* END of 0 with SLVERR: the frame belongs to this utterance, END of 1 gets
  OKAY and the utterance is the case's one-frame utterance.
* OKAY after a step that got SLVERR fails, and so does SLVERR when END's
  response came before the last beat was taken. The steps stop after three
  refusals and must have had at least one OKAY.

The score input takes a beat only every other ``clk`` cycle, in a phase set
by the release of the core reset, and END is taken at an ``axi_aclk`` edge.
One series of steps therefore places the start decision only in every other
cycle relative to END, and two successive steps take the last beat in the
same cycle. The series runs twice, the second time after a core reset whose
pin rises in the second ``clk`` cycle of an ``axi_aclk`` cycle. The results
in ``make bench`` on the 1.2 RTL are listed in the table below. The offset is
the cycle in which the last beat was taken, counted from the edge at which
the slave took END.

============ ================= ======== =========================================
Series       Offset, ``clk``   END of 0 Start decision
============ ================= ======== =========================================
first        17, then 7 to 1   OKAY     9 steps, the frame held. At offset 1 the
                                        start was decided in the cycle in which
                                        the loader judged END and was cancelled.
first        -1 to -3          SLVERR   3 steps, the frame started first
second       18, then 8 to 2   OKAY     8 steps, the frame held. At offset 2 the
                                        start would have been decided in the
                                        cycle of END and was not.
second       0 to -2           SLVERR   3 steps
============ ================= ======== =========================================

The cover wrapper counts frame control's cancel (cover point
``start_cancelled``, 2 in the first series) and the cycles in which a start
would be decided while END is taken (``start_held_by_end``, 2 in the second
series), and in ``make bench`` the utterance run fails if either stays at 0.
In the sign-off command the run checks the outcome alone. The run now takes
88,246 cycles.

Two mutants of the RTL branch are killed by the run (section 2.3). With the
cancel held at 0 the first series fails with ``utterance 3 end: DONE not set
within 60000 cycles of END``, because the frame starts in the ending
utterance, whose count is then never reached. With the start allowed in the
cycle of END the second series fails with the same line. A first version of
the run had the first series alone, and that mutant survived it.

1.6 Model write cut at the second core edge
-------------------------------------------

The reset_core run ends with fourteen lexicon writes cut by a core reset.
Each step stages a new low half of a spare word, then writes its high half
and lets ``rst_n`` fall one ``clk`` cycle later relative to the write than in
the step before, from acceptance at the fourth ``axi_aclk`` edge after the
fall to acceptance three edges before it. After the release the bench reads
the word back. The interface gives the outcome rule (sections 2.2 and 4),
which the run checks in every step:

* a write accepted at the third ``axi_aclk`` edge after the fall or later gets
  SLVERR and has no effect;
* a write accepted earlier may take effect or not, whatever its response, but
  only as a whole 64-bit word with its staged low half, and its response
  appears by the fifth edge;
* every write gets OKAY or SLVERR, and both outcomes occur over the steps.

The results in ``make bench`` on the 1.2 RTL are listed in the table below.
Edge 0 is the last ``axi_aclk`` edge before the fall, and the response edge
is the one at which ``axi_bvalid`` rose.

=================== ======== ======== ==========
Fall in ``clk``     Accepted Response Word
cycle               at edge  at edge
=================== ======== ======== ==========
second              4        SLVERR 5 unchanged
first               3        SLVERR 4 unchanged
second              3        SLVERR 5 unchanged
first               2        SLVERR 4 unchanged
second              2        SLVERR 5 unchanged
first               1        SLVERR 4 unchanged
second              1        SLVERR 5 unchanged
first               0        SLVERR 4 unchanged
second              0        OKAY 5   written
first               -1       OKAY 4   written
second              -1       OKAY 4   written
first               -2       OKAY 3   written
second              -2       OKAY 3   written
first               -3       OKAY 2   written
=================== ======== ======== ==========

The write accepted at edge 0 with the fall in the second ``clk`` cycle is the
case of review finding 23. The loader takes it at the second core edge after
the fall, the memory writes the whole word at the third, where the region
reset asserts, and the slave answers OKAY at the fifth ``axi_aclk`` edge.
With the fall in the first ``clk`` cycle the loader would take the same
write at the third core edge, where its registers clear, and the write has no
effect.

The outcome rule allows every response and effect for the write that
commits at the second edge, as long as the word stays whole. No mutant of
that commit was found that breaks the rule, because the memory samples the
loader's request before the reset clears it. The mutant
``loader_request_kept`` takes the loader's lexicon request flop out of the
core reset. The write taken at the third core edge (fall in the first cycle,
accepted at edge 0) then reaches the memory one edge later with the staged
half cleared, and the run fails with ``lexicon word 1022 reads
0x5eed000700000000 after a write cut by a core reset (accepted at edge 0),
expected 0x0bad00010bad0000 or 0x5eed0007c0de0007``. The run thus kills a
mutant of the loader's commit under the reset in the neighbouring phase, not
at the second-edge commit itself.

The edge table of the interface (section 2.2) gives the fourth edge (fall in
the first ``clk`` cycle) or the fifth (fall in the second) as the first from
which every response to a core resource is SLVERR, and the specification
(section 6.2) says the same of the fifth edge. Two steps above answer OKAY at
those edges: the write accepted at edge 0 with the fall in the second cycle
(OKAY at edge 5) and the one accepted at edge -1 with the fall in the first
cycle (OKAY at edge 4). Both writes were in flight when the reset asserted,
and the outcome rule of the same section allows them. The run checks the
outcome rule, and the table row and the specification now except the answer
to an access accepted before the third edge.

1.7 Configuration after START
-----------------------------

BEAM, START_STATE and LM_SEED are sampled in the cycle in which the core takes
START, so a register write or an AXI reset after START has no effect on the
utterance (Bonny-VDEC block interface, section 3.3). The reset_axi run decodes
its case twice more after its own checks:

* BEAM (a quarter of the loaded value), START_STATE (another LM state whose
  back-off entry the case loads) and LM_SEED (bits 0, 2, 4, 6 and 8
  inverted) are written right after the response to START. The first of these
  writes reaches BEAM about six ``axi_aclk`` cycles after the core took START.
* ``axi_aresetn`` falls a quarter ``clk`` cycle after the edge at which the
  slave takes START, so that the three registers return to their defaults at
  the third ``axi_aclk`` edge, one ``axi_aclk`` cycle after frame control has
  sampled them. START's response is lost. After the release STATUS must read
  ACTIVE and the three registers their defaults.

Each decode must give the case's lattice, traceback, FRAMES, TOKENS, LM_MISSES
and EVICTIONS range, and the registers are restored before the next step. The
mutant ``config_sampled_after_clear`` samples the three registers at the end
of the store clear instead of at START, as the interface said before review
finding 28. The first decode fails on it with ``lattice entry 4 (record 2):
got 0x4000001c last 0, expected 0x054f0066 last 0``. The second decode alone
also fails on it, at the run's watchdog in the four-state simulator, because
the default START_STATE names LM state 0, whose back-off entry the case leaves
unwritten.

2 Coverage and mutants
======================

2.1 Coverage and the sign-off draws
-----------------------------------

The figures below come from ``signoff run signoff/vdec.toml --only
design,bench,coverage,mutants -j 4 --out build/tv/signoff``, whose design is
the 1.2 RTL (``build/func/design.json``) at ``LANES`` = 2, with the twelve
runs of ``design.json`` and the cases of the 1.2 hash. All twelve passed in
its bench check, in 5.6 s of simulation, with ``bench_frame_cycles=1304``.
Two mutants of each draw were proved to change no output and were replaced.
The figures of release 1.1 (run in ``build/h1/signoff`` on the 1.1 RTL) are
given beside them.

======================== ======================= ======================= ==============
Figure                   1.2                     1.1                     Bar
======================== ======================= ======================= ==============
lines                    99.9% (1,137 of 1,138)  99.7% (1,121 of 1,124)  90%
branches                 98.5% (462 of 469)      98.1% (460 of 469)      90%
mutants, all modules     30 of 30                30 of 30                85%
mutants, control logic   20 of 20                20 of 20                70%
======================== ======================= ======================= ==============

Frame control's cancelled frame start, which the 1.1 report listed as missed
(``vdec_frame_ctrl.sv`` lines 190 and 262 of the 1.1 RTL), is covered: the
cancel arm of the start count (lines 197 and 198 of the 1.2 RTL) and the
return from the claim to the wait state (line 269). The coverage data of the
sign-off run counts each twice in the utterance run (section 1.5) and never in
the other eleven runs. The report lists what the runs still do not reach: the
unmapped default of the AXI decode (``vdec_axi.sv`` line 275), the wait for
the start-token insert (``vdec_frame_ctrl.sv`` line 255), the saturation of
EVICTIONS (line 318), a drop by the LM unit's second beam test
(``vdec_lm_unit.sv`` line 239), the test-mode arms of the reset synchronizer
and of the reset copy, which scan simulation covers, and one arm of the
feed's backpointer age test (``vdec_token_feed.sv`` line 261). At one lane,
five further points were code that only two or more lanes reach
(``vdec_lex_store.sv`` lines 53, 63 and 76, ``vdec_lm_unit.sv`` lines 79 and
96), and at two lanes the runs reach them.

2.2 Survivors of the one-lane draw
----------------------------------

The draw at one lane (CI, commit d936831) left four survivors, which were each
answered with a check or a reason, as listed in the table below with the
results found then, each mutant applied by hand to a copy of the 1.1 RTL.
Three of them are now in the own mutant list of section 2.3, and the fourth,
which no run can kill, is the input of the list's fault check.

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
``vdec_lex_store.sv`` line 40, the        reason at one 12 of 12 runs pass at one lane. At two lanes, with
memory 0 select of a lane stuck at 1      lane          lane 0's select stuck, 5 of 12 runs fail, lanes then
                                                        noisy among them, first on a lattice entry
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
get SLVERR before they reach the memories. That reason holds at one lane
only. At two lanes, lane 0 with the stuck select also wins memory 0 when
lane 1 wins memory 1 in the same cycle, and then takes memory 0's word as its
own. On the 1.1 RTL a copy with lane 0's select stuck failed the workload,
reset_axi, lattice_full, sets and lanes runs, for example with ``lattice
entry 27 (record 13): got 0x00080017 last 1, expected 0x00080019`` in the
lanes run. The clock-gate mutant passes the lanes run at two lanes too (the
fault check of section 2.3). Its reason does not depend on the lane count,
because the interface leaves the order of word ends and walks free at any
count.

2.3 Own mutants
---------------

The project's own mutants of the 1.2 RTL are kept in ``tests/mutants/``, one
patch for each mutant, to be applied with ``patch -p1`` to a copy of the RTL
after the set hash patch. ``tests/mutants/list.tsv`` gives each mutant, the
runs that must kill it and the reason. ``make mutants-own``
(``tests/mutants/mutants.mk``) copies the RTL that ``build/func/design.json``
lists into ``build/mutants/``, runs every run of the list on the copy without
a mutant, and then applies each patch to its own copy and runs its named
runs. The target passes only if the copy without a mutant passes every run
and every mutant fails at least one of its runs. A patch that does not apply,
or a copy that does not build or start, fails the target.

The runs use the four-state simulator through ``SIM_RUN``, with the bench
alone as the sign-off command builds it, so that no mutant is killed by a
cover point of the wrapper. The simulator compiles and runs one run in 1 to 8
s. Verilator took 520 s to build the bench before a run of 0.4 s, so a
Verilator build for each of eleven copies would take over an hour (reset_core
on the 1.1 RTL: 2.3 s in the simulator, 520 s and 0.4 s in Verilator).

The mutants and their results in ``make mutants-own`` on the 1.2 RTL with the
cases of the 1.2 hash are listed in the table below. All 11 were killed and
the copy without a mutant passed its seven runs, in 28 s.

============================ ============================================ ================= ==============================================
Mutant                       Change                                       Run               First failing line
============================ ============================================ ================= ==============================================
end_cancel_never             frame control never cancels a start          utterance         ``utterance 3 end: DONE not set within 60000
                             (review finding 19)                                            cycles of END``
end_start_same_cycle         a start may be decided in the cycle of END   utterance         the same, in the second series
                             (finding 19)
loader_request_kept          the loader's lexicon request flop has no     reset_core        ``lexicon word 1022 reads 0x5eed000700000000
                             core reset (finding 23)                                        after a write cut by a core reset (accepted
                                                                                            at edge 0)``
config_sampled_after_clear   BEAM, START_STATE and LM_SEED sampled at the reset_axi         ``lattice entry 4 (record 2): got 0x4000001c
                             end of the store clear (finding 28)                            last 0, expected 0x054f0066 last 0``
end_count_bit11_hold         bit 11 of the END count inverted in its      reset_core        ``lattice entry 36 (0x40000000, last 0) is
                             hold path (section 2.2)                                        beyond the 36 entries of the case``
loader_commit_active_stuck   ``st_active`` stuck at 1 in the loader's     reset_core        ``lexicon word 0 reads 0x00000000 with OKAY,
                             commit term (section 2.2)                                      cut by a core reset 1 cycles after AR``
lexicon_select_lane0_stuck   lane 0's select of lexicon memory 0 stuck at lanes, then noisy ``final status: read of LM_MISSES gave OKAY
                             1 (section 2.2)                                                0x0000000f, expected OKAY 0x0000000e``
hash_wrong_bit               set hash bit 3 of the lanes takes lexicon    sets, workload    ``lattice entry 57 (record 28): got
                             bit 5 instead of 4                                             0x0005004c last 1, expected 0x0005004f``
hash_dropped_term            set hash bit 1 of the lanes without LM bit 0 sets, tie then    ``lattice entry 78 (record 39): got
                                                                          backoff           0x026afb56 last 0, expected 0x400004a9``
hash_old_lanes               the 1.1 set hash in the lanes                sets, workload    ``lattice entry 7 (record 3): got 0x0002000c
                                                                                            last 1, expected 0x0002000a last 1``
hash_old_everywhere          the 1.1 set hash in the lanes, the LM unit   sets, workload    the same line as hash_old_lanes
                             and frame control, which is the 1.1 RTL
============================ ============================================ ================= ==============================================

Each hash mutant fails both of its runs. The hash mutants were also run once
against all twelve runs, with the results in the table below. The 1.1 RTL
itself (hash_old_everywhere) fails 8 of the 12 runs on the cases of the 1.2
hash.

=================== ============ =============================================================
Mutant              Runs failed  Runs that fail
=================== ============ =============================================================
hash_wrong_bit      5 of 12      workload, backpressure, tie then backoff, sets, records
hash_dropped_term   7 of 12      reset_core, reset_axi, backpressure, tie then backoff,
                                 axi_errors, sets, framing then smoke
hash_old_lanes      10 of 12     every run but lattice_full and utterance
hash_old_everywhere 8 of 12      workload, reset_axi, backpressure, tie then backoff,
                                 lattice_full, sets, utterance, records
=================== ============ =============================================================

``make mutants-own-fault`` runs the target on ``tests/mutants/fault.tsv``,
whose one mutant holds the LM unit's clock gate open (the third survivor of
section 2.2). The target fails on it as required with ``SURVIVED
lm_clock_gate_open`` and ``MUTANTS FAIL: lm_clock_gate_open``, while the copy
without a mutant passes.

3 Netlist checks
================

The project's own netlist checks run in CI on the placed netlist: the scan
shift through all eight chains (``make scan-shift``), the four-state reset
check of the RTL and the netlist (``make xcheck``), and the equivalence proof
of the placed netlist with the RTL (``make equiv``). Each of the first two was
seen failing on a deliberately broken copy of the netlist
(``make scan-shift-fault``, ``make xcheck-fault``).

Synthesis replaces the feedback multiplexers of most enable registers with
clock gates of the library (specification, section 6.4). The equivalence
proof therefore reads the hints that synthesis writes with its netlist and
takes each library clock gate as the enable of the flops behind it. It
proves the placed netlist of the 1.1 layout, with its inferred gates, in
about 10 s.

The cell and power accounting of the final layout is done by two scripts.
``scripts/cell_classes.py`` counts the placed standard cells of a DEF by
class (``make cell-classes``), and ``scripts/power_split.py`` sums sign-off's
workload power of each instance by the same classes and by SRAM kind
(``make power-split``), from sign-off's table of instance power and the
final DEF. ``make accounting-fault`` feeds both scripts the small layout and
power table of ``tests/accounting`` and requires the exact count and power
of every class. It then feeds broken copies, and each script must fail with its own
message, as listed in the table below. A fill cell may be missing from the
layout or from the table, because it draws no power.

================= =========================================================
Script            Broken input that must fail
================= =========================================================
cell classes      truncated DEF, DEF without a complete COMPONENTS
                  section, fewer components than COMPONENTS declares, an
                  unparsed component line
power split       unparsed line, short line, an instance that is not in
                  the layout, a layout cell missing from the table, an
                  instance whose cell differs from the layout's
================= =========================================================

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

No run fails on the 1.2 RTL, so ``tb/pending`` lists none. The points below
remain open or unchecked.

* The commit of a model write at the second core edge after ``rst_n`` falls
  is placed and checked, but the outcome rule leaves every response and
  effect open there, and no mutant of that commit breaks the whole-word rule.
  The mutant of the loader's commit is killed one ``clk`` phase later, at a
  take on the third edge (section 1.6).
* BEAM, START_STATE and LM_SEED sampled in the cycle in which the core takes
  START cannot be told from a sampling up to two ``clk`` cycles later. The
  slave serves one access at a time and answers START first, so the earliest
  register write lands about six ``axi_aclk`` cycles after the sampling, and
  an AXI reset that falls as soon as the slave has taken START clears the
  registers one ``axi_aclk`` cycle after it. An earlier fall would cut START
  before the core takes it. The run kills a sampling at the end of the store
  clear, the case of review finding 28.
* The cover points of sections 1.3 and 1.5 are counted only by ``make bench``,
  which CI does not run. In the sign-off command, and so in CI, the lanes and
  utterance runs check the outcome alone and print ``COVER not counted``.
* The own mutants run in the four-state simulator, while the sign-off command
  runs the bench in Verilator. A mutant that leads a walk to an unwritten
  memory word stops at the watchdog in the four-state simulator instead of
  failing on a lattice entry.
* The bench was not run at two lanes on the synthesized and final netlists of
  release 1.2, and the sign-off run of section 2 left out every check but
  design, bench, coverage and mutants.
* Verilator takes 9 to 15 minutes to build the bench on this machine with
  four jobs, because it expands every task call in place.
