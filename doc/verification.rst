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
which counts the cover points of section 1.3 from signals inside the design.
The sign-off command builds ``tb/vdec_tb.sv`` alone, because it runs the same
bench on the netlists and holds it to the ports. The runs are listed in the
table below, with their wall time in ``make bench`` on the RTL of this step at
``LANES`` = 2. Together they take about 6.6 s.

========================= ===================== ============================================= =======
Run                       Cases                 Purpose                                       Time
========================= ===================== ============================================= =======
workload                  workload              sustained workload, ``FIGURE frame_cycles``   0.36 s
                                                and ``FIGURE lanes``
reset_core                reset_core            core reset in mid-frame and mid-record,       0.33 s
                                                SLVERR window, access in the first served
                                                cycle, restart, then a core reset between
                                                frames followed at once by a complete frame,
                                                then END of 2048 with no frame, then
                                                lexicon reads cut by a core reset at
                                                twelve successive cycles
reset_axi                 reset_axi             AXI reset in mid-traffic, handshake outputs   0.21 s
                                                low from 0.1 ns after the pin falls,
                                                defaults, first access
backpressure              backpressure          random ready and valid on both streams and    0.52 s
                                                every AXI channel
tie, then backoff         tie, backoff          equal-cost updates to one key in both         0.39 s
                                                orders, then walks of depth 0 to 2,
                                                second-slot hits, root misses and a looping
                                                back-off table
lattice_full              lattice_full          full record buffer holds the decoder, then    0.32 s
                                                drains
axi_errors                smoke                 every SLVERR case, END below the frames       0.35 s
                                                started, write before read, staging register
sets                      sets                  four keys in one set, then many sets with     0.28 s
                                                three keys or more, EVICTIONS range
utterance                 utterance             END before the frames arrive, END with the    0.31 s
                                                next utterance's first frame held, END of 0
                                                during the store clear with a frame held
framing, then smoke       reset_core, smoke     a short frame and a frame without             0.42 s
                                                ``score_last``, then a small decode of three
                                                frames
lanes, then noisy         lanes, noisy          both lanes and the LM unit on one set         0.40 s
                                                controller, key and lexicon memory in one
                                                cycle, one lane stalled while the other runs,
                                                cover points of these cases (section 1.3),
                                                then a frame whose arcs all add more than
                                                BEAM, final record naming a token
records                   records               266 frames and 65,585 records, a path         2.73 s
                                                through a continuation record
========================= ===================== ============================================= =======

At ``LANES`` = 2 the workload run prints ``FIGURE frame_cycles 1281`` and
``FIGURE lanes 2``. Frames 17 to 27 took 14,091 cycles, so a frame takes 1,281
cycles and the lane cycles are 2,562, against the goal of 3,000 (1,500 cycles
a frame at two lanes). The bench reads the lane count from the ID register,
and in ``make bench`` it also requires that count to equal the lanes that the
design instantiates. The cycle model predicts 1,320.7 cycles a frame at two
lanes with a set queue of two (``make cycle-model``, ``model/cycle_report.txt``),
3% above the measurement. The records run simulates 291,042 cycles.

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
bench``. Each is counted at every rising edge of ``clk`` from the requests at
the crossbar, the lexicon memories and the LM queue. The run prints every
count and fails when a point that applies at the built lane count stays at 0.

================== ================================================== =====
Cover point        Case                                               Count
================== ================================================== =====
set_both_lanes     updates of both lanes to one set controller in one 412
                   cycle
key_both_lanes     the same key from both lanes in one cycle          80
key_lane_lm        the same key from a lane and the LM unit in one    160
                   cycle
lexicon_both_lanes both lanes on one lexicon memory in one cycle      24
lane0_stalled      lane 0 waits for a set controller or the LM queue  106
                   while lane 1 moves on to another of them
lane1_stalled      the same with the lanes exchanged                  10
lane2_stalled      the same for lane 2, which exists at ``LANES`` = 3 n/a
================== ================================================== =====

``make bench-lanes-fault`` runs the lanes test on the sets case, which
decodes correctly but never has an LM update in the cycle of a lane update of
the same key. The run fails as required with ``lanes: cover point key_lane_lm
was not reached`` and BENCH FAIL, while the other points count 985, 32, 78,
149 and 138. On the smoke case every point stays at 0.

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
block in the first cycle after each release. After each of the 14 core
resets of reset_core, a lexicon read starts in the first ``axi_aclk`` cycle
after ``rst_n`` rises and gets SLVERR, and the next read, started three cycles
after the rise, gets OKAY. reset_axi presents its first read from the first
edge after ``axi_aresetn`` rises, the earliest that AXI4 allows, and the slave
takes it at the fifth edge, the first with ARREADY high.

2 Coverage and mutants
======================

The figures below come from ``signoff run signoff/vdec.toml --only
design,bench,coverage,mutants -j 4 --out build/h1/signoff`` on the RTL of this
step at ``LANES`` = 2, with the twelve runs of ``design.json``. All twelve
passed in its bench check, in 6.0 s of simulation. Two mutants of each draw
were proved to change no output and were replaced.

======================== ======================= ==============
Figure                   Result                  Bar
======================== ======================= ==============
lines                    99.7% (1,121 of 1,124)  90%
branches                 98.1% (460 of 469)      90%
mutants, all modules     30 of 30                85%
mutants, control logic   20 of 20                70%
======================== ======================= ==============

No mutant of the draw at two lanes survives. The draw at one lane (CI, commit
d936831) left four survivors, which were each answered with a check or a
reason, as listed in the table below. Each mutant was applied by hand to a
copy of the RTL, selected at run time, and the bench was run against it.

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
own. A copy of the RTL with lane 0's select stuck fails the workload,
reset_axi, lattice_full, sets and lanes runs, for example with ``lattice
entry 27 (record 13): got 0x00080017 last 1, expected 0x00080019`` in the
lanes run. The clock-gate mutant was not applied at two lanes. Its reason
does not depend on the lane count, because the interface leaves the order of
word ends and walks free at any count.

At one lane, five points of the coverage report were code that only two or
more lanes reach (``vdec_lex_store.sv`` lines 53, 63 and 76,
``vdec_lm_unit.sv`` lines 79 and 96). At two lanes the runs reach them. The
report of the run above lists what the runs still do not reach: the unmapped
default of the AXI decode (``vdec_axi.sv`` line 275), the cancelled frame
start of frame control, an END accepted in the one cycle of a start
(``vdec_frame_ctrl.sv`` lines 190 and 262), the wait for the start-token
insert (line 248), the saturation of EVICTIONS (line 311), a drop by the LM
unit's second beam test (``vdec_lm_unit.sv`` line 239), the test-mode arms of
the reset synchronizer and of the reset copy, which scan simulation covers,
and one arm of the feed's backpointer age test (``vdec_token_feed.sv`` line
261).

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

No run fails on the RTL of this step, so ``tb/pending`` lists none. The cover
points of section 1.3 are counted only by ``make bench``, which CI does not
run. In the sign-off command, and so in CI, the lanes run checks the outcome
alone and prints ``COVER not counted``. The bench was not run at two lanes on
the synthesized and final netlists, and the sign-off run of section 2 left out
every check but design, bench, coverage and mutants. Verilator builds the bench
in about seven minutes on this machine with four jobs, because it expands
every task call in place.
