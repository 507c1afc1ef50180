.. ============================================================================
.. specification.rst    Bonny-VDEC decoder specification
.. ============================================================================

=================================
Bonny-VDEC decoder specification
=================================

1 Design
========

The decoder is the Viterbi search block of a low-power speech recognition chip
in IHP SG13G2. The chip buffers 10 ms frames while asleep and decodes them in
bursts. For each frame the decoder expands the active tokens through a lexicon
HMM transducer and, at word ends, composes them on the fly with a trigram
language-model (LM) transducer. It sits between the acoustic-model engine
(west of the block) and the host interconnect (north). The ports, registers and
record formats are given in the interface document (Bonny-VDEC block
interface); this document gives the decoding rules, the units, the memories and
the physical plan.

The block is one flat level, ``vdec``, with 14 SRAM macros and about 31,000
standard cells as placed. The core clock ``clk`` runs at 120 MHz (8.333 ns)
and the AXI clock ``axi_aclk`` at 60 MHz, divided from the core clock outside
the block. The sizing parameter ``LANES`` (1 to 3, planned 2) sets the number
of expansion lanes and score memories. The trial synthesis set it to 1, the
count that comes nearest 30,000 placed cells (section 9); the throughput goal
is stated per lane, so one lane is held to the same arc rate as two.

2 Data formats
==============

2.1 Token
---------

A token is 64 bits, as listed in the table below. The key of a token is the
pair of lexicon state and LM state.

======== ====== ===============================================================
Bits     Field  Meaning
======== ====== ===============================================================
[63]     valid  the slot holds a token
[62:52]  lex    lexicon state, the index of its first arc (0 to 2047)
[51:44]  lm     LM state (0 to 255)
[43:32]  word   word emitted on entry to this token, 0 for none
[31:16]  cost   16-bit unsigned cost
[15:0]   bp     backpointer: a record number, 0xFFFF for none
======== ====== ===============================================================

2.2 Lexicon arc
---------------

The lexicon holds 2,048 arcs of 32 bits, two to a 64-bit word: arc ``a`` is in
word ``a >> 1``, in bits [31:0] when ``a`` is even and [63:32] when odd. The
arcs of a lexicon state are contiguous, starting at the arc whose index is the
state, and end at the first arc with ``last`` set. The arc fields are listed in
the table below.

======== ======== =============================================================
Bits     Field    Meaning
======== ======== =============================================================
[31]     last     last arc of the state
[30]     wordend  word-end arc
[29:21]  pdf      acoustic score index (0 to 511)
[20:13]  weight   arc weight, unsigned
[12:0]   target   ordinary arc: next lexicon state in [10:0];
                  word-end arc: word in [11:0]
======== ======== =============================================================

2.3 LM tables
-------------

The LM arc table has 512 entries of 64 bits and the back-off table 256 entries
of 32 bits, one for each LM state. Their fields are listed in the two tables
below. Bits not listed are ignored.

======== ======== =============================================================
Bits     Field    LM arc entry
======== ======== =============================================================
[63]     valid    the entry holds an arc
[62:55]  state    LM state that the arc leaves
[54:43]  word     word of the arc
[42:35]  next     LM state that the arc enters
[15:0]   weight   LM weight, unsigned
======== ======== =============================================================

======== ======== =============================================================
Bits     Field    Back-off entry
======== ======== =============================================================
[31]     valid    the state has a back-off state
[23:16]  state    back-off state
[15:0]   weight   back-off weight, unsigned
======== ======== =============================================================

3 Decoding rules
================

All additions of costs saturate at 0xFFFF. The rules below fix every output of
the block for given model tables, configuration and scores; the reference model
in ``model/`` implements them.

3.1 Hashes
----------

A token key selects one of four hash banks and one of 256 slots::

    h    = lex[9:0] ^ {lm[7:0], 2'b00} ^ {9'b0, lex[10]}
    bank = h[1:0]
    slot = h[9:2]

The slot order of a frame is increasing ``h``, that is slot-major and bank-minor.

An LM probe of state ``s`` and word ``w`` starts at slot::

    p = {s[7:0], 1'b0} ^ w[8:0] ^ {w[11:9], 6'b0} ^ seed[8:0]

3.2 Expansion
-------------

A token read in frame ``t`` with normalized cost ``c`` (section 3.5) is
expanded through each arc of its lexicon state. For an arc with weight ``wt``
and pdf ``p``, with ``score`` the score of pdf ``p`` in frame ``t``::

    new = sat(sat(c + wt) + score)

The arc passes the beam test when ``new <= beam``; otherwise it is dropped. An
ordinary arc that passes makes the update {lex = target[10:0], lm = lm of the
token, word = 0, cost = new, bp = bp of the token after substitution}. A
word-end arc that passes starts an LM walk (section 3.3) for word
``target[11:0]``.

3.3 LM walk
-----------

A walk starts from the token's LM state ``s``, the word ``w`` and the cost
``new``. At each level it probes slots ``p`` and ``(p + 1) mod 512`` of the LM
arc table in that order, where ``p`` is the probe start of ``s`` and ``w``. A
probe hits when the entry is valid and its state and word equal ``s`` and
``w``. On a hit the walk ends with cost ``sat(cost + weight)`` and LM state
``next``. When both probes of a level miss, the back-off entry of ``s`` is
used: if it is not valid, or the walk is already at its third level, the token
is dropped and LM_MISSES counts one; otherwise the cost becomes
``sat(cost + back-off weight)``, ``s`` becomes the back-off state and the walk
goes on at the next level. A walk therefore makes at most six probes, even when
the back-off table loops.

A finished walk passes a second beam test, ``cost <= beam``, and makes the
update {lex = START_STATE lexicon state, lm = LM state from the walk, word =
w, cost, bp = bp of the token after substitution}. The second beam test drops
it otherwise.

3.4 Token store
---------------

Every update goes to the slot that its key selects in the next-frame bank. It
is written when the slot is empty or when the update is lower than the stored
token in the total order of the 63-bit value {cost, lex, lm, word, bp},
compared as an unsigned number. An update that is equal or higher writes
nothing. An update that finds a valid token of another key counts one in
COLLISIONS, whether it wins or not.

3.5 Frame sequence
------------------

START clears all slots and writes the start token {lex and lm from
START_STATE, word 0, cost 0, bp 0xFFFF} into the next-frame bank. The best cost
of the next-frame bank, ``best``, is then 0.

A frame starts when a complete score frame is held and the previous frame has
drained. The banks swap: the next-frame bank becomes the current bank, the
offset of the frame is ``best``, and ``best`` becomes 0xFFFF. The token feed
reads every slot of the current bank in slot order and clears it. For each
valid token it computes the normalized cost ``c = cost - offset``. If the
token's word is not 0, it writes a word record {word, c, frame, bp} and the
token then carries the number of that record as its backpointer (the
substitution); otherwise the backpointer is unchanged. The token is then
expanded with the scores of this frame. ``best`` follows the lowest cost of all
updates made in the frame, which equals the lowest cost left in the next-frame
bank. When the feed has read every slot it writes the frame record {offset,
frame, tokens read}. When every update of the frame has been made, the frame
has drained, its score frame is released and FRAMES counts one.

The end scan swaps the banks and reads the current bank in the same way, with
its records and substitution, but does not expand the tokens. It writes its
frame record and then the final record, which names the first token in slot
order with the lowest normalized cost.

4 Units
=======

4.1 Unit list
-------------

The RTL contains the units listed in the table below, one module per file in
``rtl/``.

================== ========== =================================================
Unit               Instances  Function
================== ========== =================================================
vdec               1          top level
vdec_axi           1          AXI4-Lite slave and AXI-side registers
vdec_loader        1          core-side registers, commands and model access
vdec_score_in      1          score stream input and score memories
vdec_frame_ctrl    1          frame sequence, bank swap, offsets, counters
vdec_token_feed    1          scans the current banks, records, hands tokens
                              to lanes
vdec_lane          LANES      arc expansion, beam test, key hash
vdec_lex_store     1          two lexicon memories, interleaved by word
vdec_bank_xbar     1          routes updates to the bank controllers
vdec_bank_ctrl     4          one hash bank and its two macros
vdec_lm_unit       1          word-end queue, two interleaved walks
vdec_lattice       1          record buffer and lattice stream
vdec_sram_*        per macro  SRAM wrappers
vdec_clock_gate    per gate   clock gate wrapper (sg13g2_slgcp_1)
vdec_reset_sync    2          reset synchronizers
================== ========== =================================================

4.2 Arc pipeline
----------------

A lane starts one arc per cycle. The stages of an arc that waits in no queue
are given in the table below. The lexicon read address leaves in cycle 0 and
the next-frame token write is presented to the bank in cycle 7, which meets the
limit of eight cycles with no stage to spare.

===== ===================================================================
Cycle Step
===== ===================================================================
0     lexicon word address to the lexicon memory
1     lexicon access, data captured at the macro
2     arc select, cost plus arc weight, score address to the score memory
3     score access, data captured at the macro
4     cost plus score, beam test, key hash to bank and slot, or a word-end
      arc into the LM queue
5     request at the bank controller, arbitration, read address to the bank
6     bank access, data captured at the macro
7     hit compare, minimum, forwarding, write data and enable to the bank
===== ===================================================================

Every SRAM output is captured in a register at the macro's pins with no logic
in between, because the slow-corner access time leaves less than 1 ns of the
period. A lane reads one 64-bit lexicon word for every two arcs, so two lanes
use one lexicon read a cycle between the two interleaved memories; a lane that
loses arbitration for a memory waits one cycle. The lane reaches one arc a
cycle when every state starts on an even arc and has an even number of arcs,
which is how the model compiler lays out the lexicon. A word that holds only
one arc of a state costs one more cycle, because the read takes two.

4.3 Unit interfaces
-------------------

All unit interfaces are in the ``clk`` domain, except the command channel
between ``vdec_axi`` and ``vdec_loader``. A transfer on a valid/ready pair
happens in a cycle in which both are 1. The interfaces are listed in the table
below; signal names are those of the RTL.

================= ======================== ==========================================================
From, to          Signals                  Protocol
================= ======================== ==========================================================
axi, loader       creq, creq_write,        4-phase: axi raises creq with the fields stable; loader
                  creq_addr[15:2],         answers cack with cack_err and cack_rdata stable; axi
                  creq_wdata[31:0];        drops creq; loader drops cack. After its reset the loader
                  cack, cack_err,          acts only on a creq that it has first seen low. axi
                  cack_rdata[31:0]         answers SLVERR itself while core_up is 0.
reset sync, axi   core_up                  1 while the core is out of reset (core reset synchronizer
                                           output), sampled by axi through two flops
axi, frame_ctrl   cfg_beam[15:0],          AXI-side register values, sampled by frame_ctrl at START
                  cfg_start_lex[10:0],
                  cfg_start_lm[7:0],
                  cfg_seed[8:0]
loader, frame     cmd_start, cmd_end       one-cycle pulses, legal only as section 3.2 of the
_ctrl                                      interface allows; status back: st_active, st_end_pending,
                                           st_done, st_frames[15:0], st_tokens[15:0],
                                           st_collisions[15:0], st_lm_misses[15:0]
loader, lex_store ld_lex_req, ld_lex_we,   one access a cycle while not active; read data
                  ld_lex_addr[9:0],        ld_lex_rdata[63:0] valid with ld_lex_rvalid two cycles
                  ld_lex_wdata[63:0]       after the request
loader, lm_unit   ld_lm_req, ld_lm_we,     the same, for the LM arc table (sel 0, addr[8:0]) and
                  ld_lm_sel, ld_lm_addr,   the back-off table (sel 1, addr[7:0], data [31:0])
                  ld_lm_wdata[63:0]
score_in,         score_frame_ready,       a complete frame is held (oldest first); frame_half is its
frame_ctrl        score_frame_half,        buffer half; score_release (pulse) frees it;
                  score_release,           score_at_boundary: no beat of an unfinished frame taken
                  score_at_boundary
lane, score_in    score_raddr[8:0] per     lane reads its own score memory; address {half, pdf[8:1]}
                  lane, score_rdata[31:0]  at cycle 2, data registered at the macro, used in cycle 4
frame_ctrl, bank  bank_swap, bank_clear,   swap: pulse at frame start; clear: pulse at START, clears
_ctrl             bank_clear_done,         both macros (256 cycles); bank_idle: queue and pipeline
                  bank_idle[4],            empty; bank_best[4]: lowest cost of updates accepted since
                  bank_best[4][15:0],      the last swap (0xFFFF after swap; 0 after clear, before
                  bank_collision[4]        the start token); bank_collision: one-cycle pulse a
                                           collision
frame_ctrl, feed  feed_start, feed_mode,   start: pulse, mode 0 expand, 1 end scan; offset and
                  feed_offset[15:0],       frame are stable during the scan; done: pulse when the
                  feed_frame[15:0],        frame record (or final record) is accepted by the
                  feed_done, feed_idle,    lattice; idle: no token held; tokens: valid tokens read;
                  feed_tokens[15:0],       record number reset by feed_reset_records (pulse at START)
                  feed_reset_records
feed, bank_ctrl   scan_req, scan_slot[7:0] one request at most every other cycle; each bank reads
                  scan_rdata[4][63:0]      its current macro at the slot, then writes it to 0 the
                                           next cycle; data valid two cycles after the request
feed, lane        tok_valid, tok_ready,    per lane, the feed gives each token to the lowest-numbered
                  tok_lex[10:0],           ready lane; cost is normalized, bp is after substitution
                  tok_lm[7:0],
                  tok_cost[15:0],
                  tok_bp[15:0]
lane, lex_store   lex_req, lex_addr[9:0],  per lane; gnt in the request cycle; data two cycles after
                  lex_gnt, lex_rdata[63:0] a grant
lane, bank_xbar   upd_valid, upd_ready,    per requester: lanes 0 to LANES-1, the LM unit LANES,
                  upd_token[63:0],         the start-token insert of frame_ctrl LANES+1
                  upd_bank[1:0],
                  upd_slot[7:0]
lane, lm_unit     we_valid, we_ready,      per lane; word-end arc that passed the first beam test
                  we_lm[7:0],
                  we_word[11:0],
                  we_cost[15:0],
                  we_bp[15:0]
bank_xbar, bank   req_valid, req_ready,    per bank; round robin among the
_ctrl             req_token[63:0],         requesters
                  req_slot[7:0]
lm_unit,          lm_idle, lm_miss         idle: queue empty and no walk; miss: one-cycle pulse
frame_ctrl
lane, frame_ctrl  lane_idle per lane       no arc in flight and no token held
feed, lattice     rec_valid, rec_ready,    one record a transfer; lattice stores two entries
                  rec_entry0[31:0],
                  rec_entry1[31:0]
================= ======================== ==========================================================

frame_ctrl also gives every unit the sampled configuration (``beam``,
``start_lex``, ``seed``) and ``frame_half`` of the frame being decoded.

5 Memories
==========

The block contains 13 macros and one score memory for each lane, as listed in
the table below: 14 macros at ``LANES`` = 1 and 15 at the planned 2.

============== ================================ ===== ==================================
Memory         Macro                            Count Use
============== ================================ ===== ==================================
token banks    RM_IHPSG13_1P_256x64_c2_bm_bist  8     four hash banks, current and next
lexicon arcs   RM_IHPSG13_1P_512x64_c2_bm_bist  2     word ``w`` in memory ``w[0]`` at
                                                      address ``w[9:1]``
LM arcs        RM_IHPSG13_1P_512x64_c2_bm_bist  1     hashed by LM state and word
LM back-off    RM_IHPSG13_1P_256x32_c2_bm_bist  1     one entry for each LM state
scores         RM_IHPSG13_2P_512x32_c2_bm_bist  LANES two frames of 512 scores, one copy
                                                      for each lane
lattice buffer RM_IHPSG13_1P_512x32_c2_bm_bist  1     256 records of two entries
============== ================================ ===== ==================================

The BIST ports are tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1, and
the bit masks are tied high, since every memory is written in whole words.
Score word ``{half, pdf[8:1]}`` holds pdf ``pdf & ~1`` in bits [15:0] and the
odd pdf in bits [31:16].

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The pad ring divides ``axi_aclk`` from the core clock, so its rising edges meet
every other rising edge of ``clk`` at the pins. Both clocks are created on their
ports with the same origin and the paths between them are timed as
synchronous, so no synchronizer stands between the domains. The AXI tree is
padded at its root to the mean latency of the core tree within 0.1 ns, which
keeps the cross-domain paths as short as the timing of either domain allows.

The command channel between ``vdec_axi`` and ``vdec_loader`` is a 4-phase
handshake, so that it is correct whichever edge of ``clk`` meets an edge of
``axi_aclk``. The sampled configuration (BEAM, START_STATE, LM_SEED) is stable
while the loader handles START, because the AXI slave serves one access at a
time and the START write is that access.

Clock gates (``sg13g2_slgcp_1`` behind ``vdec_clock_gate``, test enable on
``scan_en``) stop each lane, each bank controller, the LM unit and the lattice
writer when idle. A gate's enable is the unit's incoming activity or its own
busy state.

6.2 Resets
----------

Each domain has its own reset. It is asserted asynchronously and released
through a two-stage ``vdec_reset_sync`` in its own domain, which ``test_mode``
bypasses so that scan controls the resets directly. The effect of each reset
alone is given in section 2.2 of the interface document. The AXI slave learns
that the core is in reset from the core synchronizer's output, sampled through
two flops; since a reset is held for at least four core cycles, that output is
low across at least one edge of ``axi_aclk``. The two flops and the release
edge of the synchronizer make the AXI side see the core up to four
``axi_aclk`` cycles after ``rst_n`` rises, which the interface document
states as the SLVERR window.

6.3 Modes
---------

The two sign-off modes are given in the table below.

====== ========================================= =================================
Mode   Clocks                                    Case analysis
====== ========================================= =================================
func   ``clk`` 8.333 ns, ``axi_aclk`` 16.667 ns  ``scan_en`` 0, ``test_mode`` 0
shift  ``clk`` and ``axi_aclk`` 50 ns each       ``test_mode`` 1; ``scan_en`` is
                                                 timed as an input
====== ========================================= =================================

Scan is full scan with eight chains. Chain 7 holds the AXI-domain flops and
chains 0 to 6 the core flops, so no chain crosses between the two clock trees.
Flops are swapped for scan flops after the floorplan and the chains are
stitched by location after global placement. No chain ends on a reset
synchronizer.

7 Timing budgets
================

7.1 Uncertainty and variation
-----------------------------

Setup is checked at the slow corner (1.08 V, 125 C) with 0.25 ns of
uncertainty and 5% on-chip variation on cells and nets, early and late. Hold is
checked at the slow and fast corners with 0.04 ns of uncertainty. Port delays
count from the mean clock arrival at the registers.

7.2 Budgets
-----------

The table below derives the tightest budgets from the targets. A budget is the
period less the outside delay and the setup uncertainty, and the register's
own setup time and clock-to-output come out of it.

================================= ==================================== ==========
Path                              Derivation                           Budget
================================= ==================================== ==========
score input to its register       8.333 - 3.3 - 0.25                   4.78 ns
register to ``score_ready``       8.333 - 3.3 - 0.25                   4.78 ns
``lat_ready`` to output register  8.333 - 4.2 - 0.25                   3.88 ns
register to ``lat_*`` output      8.333 - 4.5 - 0.25                   3.58 ns
AXI input or output               16.667 - 7.5 - 0.25                  8.92 ns
two-port score read to capture    8.333 - 0.25 - 6.9 x 1.05            0.84 ns
lexicon read to capture           8.333 - 0.25 - 6.7 x 1.05            1.05 ns
bank read to capture              8.333 - 0.25 - 5.5 x 1.05            2.31 ns
================================= ==================================== ==========

The three SRAM rows leave the capture register's setup time, the wire from the
macro pins and the clock skew between the macro and its capture register. They
are the reason why every macro output is captured with no logic in between and
why the macro clock pins are balanced with the register leaves. The SRAM inputs
need about 1.0 ns (data) and 0.9 ns (address) of hold at the slow corner and
about 0.4 ns at the fast corner, which the hold repair after the clock tree
covers with one or two delay cells an input, budgeted at up to 6% of the cell
area against the limit of 10%.

The bank controller's cycle 7 (63-bit compare, minimum, forwarding, write data
to the macro) and the LM unit's next-address cycle (compare of the registered
entry, hash of the back-off state, address to both LM macros) are the tightest
cycles of logic. The lane to bank request crosses up to 1.6 mm and is repeated
on Metal3 to Metal5.

8 Verification
==============

The reference model in ``model/`` implements section 3 literally and writes the
test cases in ``tests/cases/``. The self-checking testbench ``tb/vdec_tb.sv``
drives every case through the ports, compares every lattice entry and status
register with the model, and checks the port protocols. Its runs are listed in
the review table (Plan review findings) and in the testbench.

The sustained workload has 600 active tokens a frame in steady state, four arcs
a token, half of the arcs passing the beam, one word-end arc in ten and
back-off depths of 0, 1 and 2 in equal shares, over eleven steady frames. The
testbench prints ``FIGURE frame_cycles``, the mean cycles a frame, and
``FIGURE lanes``, read from the ID register. Their product is held to at most
3,000: the 2,400 arcs of a frame at one arc a lane and cycle, with a quarter more
for bank conflicts, back-off stalls and the frame turn-around. The cycle-level
model predicts 1,410 cycles a frame at two lanes (``model/cycle_report.txt``).

9 Size and floorplan
====================

9.1 Lane count
--------------

The lane count was set by trial synthesis and placement, as the table below
gives (make trial-lanes; runs/ keeps the record). One lane comes nearest the
planned 30,000 placed cells. Its throughput figure is held to the same goal
as any lane count, frame cycles times lanes at most 3,000, and the cycle model
predicts 2,492 cycles a frame at one lane.

===== ================= =========== ===============
Lanes Synthesized cells Registers   Placed cells
===== ================= =========== ===============
1     23,351            5,157       31,425
2     27,076            5,951       35,950
3     30,843            6,746       not placed
===== ================= =========== ===============

9.2 Outline
-----------

The outline is sized from the scan-inserted netlist at 52% utilization,
counted as standard-cell and macro area over core area. The table below
derives it at one lane.

============================== ===================================== ==============
Quantity                       Derivation                            Value
============================== ===================================== ==============
standard-cell area             scan-inserted netlist                 0.486 mm2
macro area                     8 x 784.48 x 118.78 + 3 x 784.48 x    1.476 mm2
                               191.34 + 416.64 x 118.78 + 416.64 x
                               191.34 + 685.49 x 219.77 um2
core area                      (0.486 + 1.476) / 0.52                3.772 mm2
core, 2:1                      sqrt(3.772 / 2) by twice that         2,749.0 x
                                                                     1,372.1 um
die                            core and a 10 um margin, on the grid  2,769.1 x
                                                                     1,394.8 um
============================== ===================================== ==============

9.3 Floorplan
-------------

The macros are placed by a script that finds them by master and instance
path (``flow/macros.tcl``), every one R0 (pins south) or MX (pins north)
facing a channel, as the table below gives from west to east.

============== ========================================================================
Region         Contents
============== ========================================================================
west zone      score memory (MX) under the score channel, where the score pins enter
               on the west edge; lattice buffer (MX) facing the north channel, which
               holds the lattice writer, the AXI slave and the loader under the north
               pins
spine          lane, crossbar, token feed and frame control, 300 um wide at least
token block    two columns of four token memories, MX, R0, MX, R0 from the south, with
               a 40 um gap between the columns; bank controllers 0 and 1 in the south
               channel, 2 and 3 in the north one, each between its two memories
model block    lexicon memories (MX) facing the LM arc and back-off memories (R0) under
               the north edge across the model channel, which holds the LM unit
============== ========================================================================

The three channels of the token and model blocks share the height left by the
memories: (1,372.1 - 4 x 118.78 - 2 x 191.34 - 2 x 10) / 3 = 164.8 um each.
Every memory keeps a 20 um keep-out on its pin edge, and the back-to-back rows
have a blockage between them, which no cell could be reached in. The 800
capture flops of the memory outputs are fixed in rows just outside the
keep-outs, in pin order (``flow/capture.tcl``), because the access time leaves
under 1 ns of the cycle and an output may load only 64 fF. No pin lies on an
edge span that a memory touches.
