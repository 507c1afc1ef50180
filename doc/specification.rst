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

The block is one flat level, ``vdec``, with two expansion lanes, 15 SRAM
macros and 29,458 standard cells as placed in run signoff-11, release 1.3,
which is the 1.1 layout of 29,386 cells (run signoff-9, section 9.1) with
the set hash ECO of section 10, and 877 spare cells (section 11). The core clock ``clk`` runs at 120 MHz (8.333 ns) and the AXI clock
``axi_aclk`` at 60 MHz, divided from the core clock outside the block. The
sizing parameter ``LANES`` sets the number of expansion lanes and score
memories. It is 2, as the plan and its 15 macros require, and the RTL also
builds at 1 and 3 for trial synthesis.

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

A token key selects one of 512 two-way sets of the token store. The set hash
``s`` is a fixed XOR function of the lexicon state ``lex[10:0]`` and the LM
state ``lm[7:0]``. The set and the banks of its two ways are::

    pair  = s[0]
    slot  = s[8:1]
    bank  = 2 pair + way

The key bits of each set bit are given in the table below, with the reason
for them.

===== ================================== =====================================
Bit   Key bits                           Reason
===== ================================== =====================================
s[0]  lex[1] ^ lex[2] ^ lex[3] ^ lex[10] pair, varies for states on multiples
                                         of 2, 4 or 8 arcs and between the
                                         halves of a lexicon above 1,024 arcs
s[1]  lex[2] ^ lex[9] ^ lm[0]            lex[2] as in s[0], lex[9] for states
                                         on multiples of 16 arcs, second term
                                         of lm[0]
s[2]  lex[3] ^ lm[2] ^ lm[5]             lex[3] as in s[0], LM bits 2 and 5
s[3]  lex[4] ^ lm[3]                     second term of lm[3]
s[4]  lex[5] ^ lm[5]                     second term of lm[5]
s[5]  lex[6] ^ lm[1]                     second term of lm[1]
s[6]  lex[7] ^ lm[4]                     second term of lm[4]
s[7]  lex[8] ^ lm[0] ^ lm[3] ^ lm[6]     LM bits 0, 3 and 6
s[8]  lex[0] ^ lm[1] ^ lm[4] ^ lm[7]     states on odd arcs, LM bits 1, 4
                                         and 7
===== ================================== =====================================

The lexicon bits ``lex[8:0]`` map to the nine set bits by a triangular
matrix, so for a fixed LM state the hash is one to one on the lexicon states
below 512. A model whose states start on multiples of ``2^a`` arcs below arc
``2^(a+7)`` (``a`` from 1 to 4) varies ``lex[a+6:a]``. These bits change the
set in every direction but two, which are ``s[8]`` and ``s[7]`` for ``a`` =
1, and ``s[8]`` and ``s[2]`` for ``a`` from 2 to 4. The LM bits go to
``s[7]``, ``s[8]`` and ``s[2]`` in turn, so any three adjacent LM bits reach
both. The second terms of ``lm[0]``, ``lm[1]``, ``lm[3]``, ``lm[4]``
and ``lm[5]`` make the hash one to one on the 256 LM states of a fixed
lexicon state, and these fill the 256 sets of the set controller that the
lexicon state selects. No LM bit enters ``s[0]``, which already has four
terms.

Because the hash is linear, a model whose keys differ only in ``k`` key bits
puts at most ``2^(k - r)`` of them into one set, where ``r`` is the rank of
the hash on those bits. For states placed as above and 8 LM contexts
numbered ``c + 2^b j``, with ``c`` a multiple of ``2^(b+3)`` (``b`` from 0
to 5), ``k`` is 10 and ``r`` is 9 in all 24 combinations, so no set receives
more than two keys and none is evicted. The pair bit varies in each of
them. Every update of the LM unit carries the START_STATE lexicon state, so
all of them go to the set controller that START_STATE selects.

One copy of the hash is 17 two-input XOR gates. The block holds four copies,
one in each lane, one in frame control for the start token and one in the
LM unit, each computed from the registers that fed the 1.1 hash. Section 8
gives the measured figures and the functions that were tried.

Way 0 of a set is bank ``2 pair`` and way 1 is bank ``2 pair + 1``, both at
``slot``. The scan order of a bank runs through the index ``i`` from 0 to
1023 with bank ``i[1:0]`` and slot ``i[9:2]``, that is slot-major, then pair,
then way.

An LM probe of state ``s`` and word ``w`` starts at slot::

    p = {s[7:0], 1'b0} ^ w[8:0] ^ {w[11:9], 6'b0} ^ seed[8:0]

3.2 Expansion
-------------

A token read in frame ``t`` with normalized cost ``c`` (section 3.5) is
expanded through each arc of its lexicon state. For an arc with weight ``wt``
and pdf ``p``, with ``score`` the score of pdf ``p`` in frame ``t``::

    new = sat(sat(c + wt) + score)

The arc passes the beam test when ``new <= T``, where ``T`` is the threshold
of the frame (section 3.5); otherwise it is dropped. An ordinary arc that
passes makes the update {lex = target[10:0], lm = lm of the token, word = 0,
cost = new, bp = bp of the token after substitution}. A word-end arc that
passes starts an LM walk (section 3.3) for word ``target[11:0]``.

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

A finished walk passes a second beam test, ``cost <= T``, and makes the
update {lex = START_STATE lexicon state, lm = LM state from the walk, word =
w, cost, bp = bp of the token after substitution}. The second beam test drops
it otherwise.

3.4 Token store
---------------

Tokens are compared in the total order of the 63-bit value {cost, lex, lm,
word, bp}, taken as an unsigned number. A set holds at most two tokens of
different keys, sorted: way 0 holds the lower one, and an empty way counts as
higher than any token, so way 1 is empty whenever way 0 is. Every update goes
to the set that its key selects in the next-frame bank, and is applied as
follows:

* If a way holds the key of the update, that way keeps the lower of its token
  and the update, and the two ways are sorted again.
* Otherwise the valid tokens among the two ways and the update are sorted and
  the lowest two are kept, way 0 the lower. A third token, if there is one,
  leaves the set and EVICTIONS counts one. It is either the update itself or a
  token that was stored.

Whatever the order of arrival, each set therefore ends the frame holding the
two keys whose lowest updates are lowest, each with its lowest update, sorted.
The lattice does not depend on arrival order. EVICTIONS does: for one frame it
is at least the sum of ``keys - 2`` over the sets that received more than two
keys, and at most the sum of ``updates - 2`` over the same sets, where keys
and updates are counted for each set. A merge with a way of the same key never
counts, and neither do the clears of the scan and of START.

3.5 Frame sequence
------------------

START clears all slots, sets the record number to 0 (section 3.6) and writes
the start token {lex and lm from START_STATE, word 0, cost 0, bp 0xFFFF} into
the next-frame bank.

The best token ``B`` of a bank is its lowest token in the total order. It is
the lowest update that the bank accepted during the previous frame, or the
start token after START, because no later update can displace it. Its
normalized cost is 0.

A frame starts when a complete score frame is held, the previous frame has
drained and the utterance has frames left (section 3.7). The banks swap, and
the next-frame bank becomes the current bank. The offset of the frame is the
cost of ``B``, or 0xFFFF when the bank is empty. Before the first token is
expanded, the threshold of the frame is fixed::

    m = lowest sat(wt + score) over the ordinary arcs of B's lexicon state
    T = sat(m + beam)

Here ``beam`` is BEAM as sampled at START. Word-end arcs of ``B`` are not
counted, and ``m`` is 0xFFFF when the state has no ordinary arc. ``T`` is
0xFFFF when the bank is empty. ``T`` does not depend on the order of updates,
and ``B`` always keeps its lowest ordinary arc, even in a frame whose scores
are all high.

The token feed then reads every slot of the current bank in scan order and
clears it. For each valid token it computes the normalized cost ``c = cost -
offset`` and applies the record rules of section 3.6, which may replace the
token's backpointer. The token is then expanded with the scores of this frame.
When the feed has read every slot it writes the frame record {offset, frame,
tokens read}. When every update of the frame has been made, the frame has
drained, its score frame is released and FRAMES counts one.

3.6 Record numbers
------------------

Records are numbered in the order in which they are sent, from 0 at START,
modulo 65,535: 0xFFFE is followed by 0. The value 0xFFFF numbers no record and
means none. Let ``R`` be the number that the next record will take.

When the feed reads a valid token whose backpointer ``bp`` is not 0xFFFF, it
computes its age::

    age = (R - bp) mod 65,535

If ``age >= 32,768``, the feed first writes a continuation record {frame, bp}
and the token's backpointer becomes the number of that record. Then, if the
token's word is not 0, the feed writes a word record {word, c, frame, bp} and
the backpointer becomes the number of that record. The backpointer after these
substitutions is the one that the token's updates and the final record carry.
Neither record changes the count of tokens read.

The feed reads every path once a frame, and between two reads of one path
at most the records of two frames are sent, about 4,100. A backpointer in a
record is therefore at most 32,767 records plus those records old, far below
65,535, so the latest record with that number sent before it is the record
meant. A token that goes without a word for many frames keeps its
path through continuation records.

3.7 Utterance end
-----------------

END gives the number ``N`` of frames in the utterance. The decoder starts
frames until it has started ``N`` of them since START, and before END it
starts every complete frame. Complete frames beyond the ``N``-th stay held and
are decoded after the next START, in order. The end scan starts once ``N``
frames have been started and the last of them has drained. With ``N`` = 0 it
starts as soon as the start token is in the bank.

A frame start is decided one cycle before it is made. END is judged against
the frames started before the cycle in which it is accepted. When END is
accepted in the cycle in which a start is decided and ``N`` equals the frames
started before it, the start is cancelled, and that frame stays held for the
next utterance. No frame starts in the cycle of END, and END never gets OKAY
with ``N`` below the frames that were actually started.

The end scan swaps the banks and reads the current bank in the same way, with
the offset from ``B``, continuation and word records and substitution, but
without a threshold and without expanding the tokens. It writes its frame
record and then the final record, which names the first token in scan order
with the lowest normalized cost.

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
vdec_frame_ctrl    1          frame sequence, bank swap, offsets, utterance
                              end, counters
vdec_token_feed    1          threshold probe, scans the current banks,
                              records, hands tokens to lanes
vdec_lane          LANES      arc expansion, beam test, set hash, probe minimum
vdec_lex_store     1          two lexicon memories, interleaved by word
vdec_bank_xbar     1          routes updates to the set controllers
vdec_set_ctrl      2          one pair of banks (the two ways of 256 sets)
                              and their four macros
vdec_lm_unit       1          word-end queue, two interleaved walks
vdec_lattice       1          record buffer and lattice stream
vdec_sram_*        per macro  SRAM wrappers
vdec_clock_gate    per gate   clock gate wrapper (sg13g2_slgcp_1)
vdec_reset_sync    2          reset synchronizers
vdec_reset_copy    LANES + 6  registered reset of one region (section 6.2)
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
4     cost plus score, beam test against the threshold, set hash to pair
      and slot, or a word-end arc into the LM queue
5     request at the set controller, arbitration, read address to both
      ways' next-frame macros
6     access of both ways, data captured at the macros
7     key compare with both ways, sorted update, forwarding, write data
      and enables to the ways that change
===== ===================================================================

Every SRAM output is captured in a register at the macro's pins with no logic
in between, because the slow-corner access time leaves as little as 0.84 ns
of the period (section 7.2). A lane reads one 64-bit lexicon word for every two arcs, so two lanes
use one lexicon read a cycle between the two interleaved memories; a lane that
loses arbitration for a memory waits one cycle. The lane reaches one arc a
cycle when every state starts on an even arc and has an even number of arcs,
which is how the model compiler lays out the lexicon. A word that holds only
one arc of a state costs one more cycle, because the read takes two.

A set controller serves one access a cycle, because its macros are
single-port. An update reads both ways in one access and writes only when the
set changes, so an update that changes its set holds the controller for two
cycles. An update that reads a set while an earlier update of the same set is
between its read and its write takes both ways from that update by forwarding,
in cycle 7.

In an expanded frame the feed first sends a probe to lane 0, a token with the
lexicon state of ``B`` and cost 0 that is marked by ``tok_probe``. The lane
runs its arcs through cycles 0 to 4 as for any token but makes no update and
no word-end request. After the last arc it pulses ``probe_done`` with
``probe_min``, the value ``m`` of section 3.5. The feed registers
``threshold = sat(probe_min + beam)``, which every lane and the LM unit use for
the frame, and then starts the scan. With an empty bank the probe is skipped
and the threshold is 0xFFFF. The probe costs about ten cycles a frame.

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
                  cack_rdata[31:0]         answers a pending core access with SLVERR itself and
                                           drops creq while core_up is 0.
reset copy, axi   core_up                  1 while the core is out of reset (the spine's core reset
                                           copy), sampled by axi through two flops
axi, frame_ctrl   cfg_beam[15:0],          AXI-side register values, sampled by frame_ctrl at START
                  cfg_start_lex[10:0],
                  cfg_start_lm[7:0],
                  cfg_seed[8:0]
loader, frame     cmd_start, cmd_end,      one-cycle pulses, legal only as section 3.2 of the
_ctrl             cmd_end_frames[15:0]     interface allows; cmd_end_frames is N, valid with cmd_end;
                                           status back: st_active, st_end_pending, st_done,
                                           st_frames[15:0], st_tokens[15:0], st_evictions[15:0],
                                           st_lm_misses[15:0], st_started[15:0] (frames started
                                           since START: FRAMES, plus one while a frame is decoded;
                                           a frame counts from the cycle in which its start is
                                           decided, and the count does not dip at the drain)
loader, lex_store ld_lex_req, ld_lex_we,   one access a cycle while not active; read data
                  ld_lex_addr[9:0],        ld_lex_rdata[63:0] valid with ld_lex_rvalid two cycles
                  ld_lex_wdata[63:0]       after the request
loader, lm_unit   ld_lm_req, ld_lm_we,     the same, for the LM arc table (sel 0, addr[8:0]) and
                  ld_lm_sel, ld_lm_addr,   the back-off table (sel 1, addr[7:0], data [31:0])
                  ld_lm_wdata[63:0]
score_in,         score_frame_ready,       a complete frame is held (oldest first); frame_half is its
frame_ctrl        score_frame_half,        buffer half; score_release (pulse) frees it
                  score_release
lane, score_in    score_raddr[8:0] per     lane reads its own score memory; address {half, pdf[8:1]}
                  lane, score_rdata[31:0]  at cycle 2, data registered at the macro, used in cycle 4
frame_ctrl, set   bank_swap, bank_clear,   swap: pulse at frame start; clear: pulse at START, clears
_ctrl             set_clear_done[2],       all four macros (256 cycles); idle: queue and pipeline
                  set_idle[2],             empty; best: {valid, lowest update accepted since the
                  set_best[2][63:0],       last swap}, valid 0 after a swap and set by the start
                  set_eviction[2]          token after a clear; eviction: one-cycle pulse for each
                                           token that leaves the set
frame_ctrl, feed  feed_start, feed_mode,   start: pulse, mode 0 expand, 1 end scan; offset, frame
                  feed_offset[15:0],       and best are stable during the scan; best_lex is the
                  feed_frame[15:0],        lexicon state of B, best_valid 0 for an empty bank;
                  feed_best_valid,         done: pulse when the frame record (or final record) is
                  feed_best_lex[10:0],     accepted by the lattice; idle: no token held; tokens:
                  feed_done, feed_idle,    valid tokens read; record number reset by
                  feed_tokens[15:0],       feed_reset_records (pulse at START)
                  feed_reset_records
feed, set_ctrl    scan_req, scan_slot[7:0] one request at most every other cycle; each set
                  scan_rdata[2][63:0] per  controller reads way 0 and way 1 of its current macros at
                  set                      the slot, then writes them to 0 the next cycle; data
                                           valid two cycles after the request; the feed takes the
                                           four tokens in bank order (2 pair + way)
feed, lane        tok_valid, tok_ready,    per lane, the feed gives each token to the lowest-numbered
                  tok_probe (lane 0),      ready lane; cost is normalized, bp is after substitution;
                  tok_lex[10:0],           tok_probe marks the probe, which only lane 0 gets
                  tok_lm[7:0],
                  tok_cost[15:0],
                  tok_bp[15:0]
lane, feed        probe_done,              lane 0; pulse after the last arc of the probe has passed
                  probe_min[15:0]          cycle 4, with m of section 3.5
feed, lanes and   threshold[15:0]          sat(probe_min + beam), 0xFFFF without a probe;
lm_unit                                    registered before the scan, stable during the frame
lane, lex_store   lex_req, lex_addr[9:0],  per lane; gnt in the request cycle; data two cycles after
                  lex_gnt, lex_rdata[63:0] a grant
lane, bank_xbar   upd_valid, upd_ready,    per requester: lanes 0 to LANES-1, the LM unit LANES,
                  upd_token[63:0],         the start-token insert of frame_ctrl LANES+1; pair and
                  upd_pair,                slot from the set hash
                  upd_slot[7:0]
lane, lm_unit     we_valid, we_ready,      per lane; word-end arc that passed the first beam test
                  we_lm[7:0],
                  we_word[11:0],
                  we_cost[15:0],
                  we_bp[15:0]
bank_xbar, set    req_valid, req_ready,    per set controller; round robin among the requesters
_ctrl             req_token[63:0],
                  req_slot[7:0]
lm_unit,          lm_idle, lm_miss         idle: queue empty and no walk; miss: one-cycle pulse
frame_ctrl
lane, frame_ctrl  lane_idle per lane       no arc in flight and no token held
feed, lattice     rec_valid, rec_ready,    one record a transfer; lattice stores two entries
                  rec_entry0[31:0],
                  rec_entry1[31:0]
================= ======================== ==========================================================

frame_ctrl also gives the units the sampled configuration (``beam`` to the
feed, ``start_lex`` and ``seed`` to the LM unit) and ``frame_half`` of the
frame being decoded.

5 Memories
==========

The block contains 13 macros and one score memory for each lane, 15 at
``LANES`` = 2, as listed in the table below.

============== ================================ ===== ==================================
Memory         Macro                            Count Use
============== ================================ ===== ==================================
token banks    RM_IHPSG13_1P_256x64_c2_bm_bist  8     four banks (two ways of two pairs),
                                                      current and next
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
odd pdf in bits [31:16]. Each set controller holds the four token macros of
its pair, the current and next macro of each way, and swaps them at every
frame start.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The pad ring divides ``axi_aclk`` from the core clock, so its rising edges meet
every other rising edge of ``clk`` at the pins. Both clocks are created on their
ports with the same origin and the paths between them are timed as
synchronous, so no synchronizer stands between the domains. The AXI tree is
padded with buffers at its port to the mean latency of the core tree within
0.1 ns, which keeps the cross-domain paths as short as the timing of either
domain allows.

The command channel between ``vdec_axi`` and ``vdec_loader`` is a 4-phase
handshake, so that it is correct whichever edge of ``clk`` meets an edge of
``axi_aclk``. The sampled configuration (BEAM, START_STATE, LM_SEED) is stable
while the loader handles START, because the AXI slave serves one access at a
time and the START write is that access.

Clock gates (``sg13g2_slgcp_1`` behind ``vdec_clock_gate``, test enable on
``scan_en``) stop each lane, each set controller, the LM unit and the lattice
writer when idle. A gate's enable is the unit's incoming activity or its own
busy state. Synthesis adds gates of its own for register banks that share an
enable (section 6.4).

Each clock has one tree, built by the tree builder from its port, the core
tree from the pin at the southwest corner. The root is an ``sg13g2_buf_16``,
the tree uses ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, and
the builder clusters eight sinks a leaf with a skew aim of 0.1 ns and a slew
aim of 0.25 ns. It buffers the long way from the pin, builds a sub-tree of
eight sinks a leaf behind each of the six RTL clock gates, whose sinks are
the inferred gates and the other registers of the unit, and balances the
branches behind the gates against the free registers and the memories. Only
the inferred gates drive their flops directly (section 6.4). The core tree
therefore needs no padding. The builder's option against waiting for a later
tree to spare hold cells is set; it does not switch off that balancing.
Release 1.0 padded the roots of the ungated core registers with five chains
of 16 ``sg13g2_buf_2`` (80 cells, about 1.6 ns) up to the latest gated root,
and its AXI root needed none. In release 1.1 the core tree has no padding
and the AXI root has 9 buffers (run signoff-9). The table below gives
the core tree of the 1.1 layout with the flow's builder settings (run
signoff-9) and two others tried on the same placement, measured by the
project's clock check after the tree over every register and memory clock
pin, at the slow corner with placement parasitics. On the routed layout of
run signoff-9 the same check reads 1.998 ns of insertion delay and 0.397 ns
of skew on extracted parasitics.
The limits are 3.0 ns of insertion delay and 0.6 ns of skew.

========= ===================== ======== ================= ========= ========
Settings  Root                  Skew aim No-tree-balance   Insertion Skew
                                         option
========= ===================== ======== ================= ========= ========
flow      ``sg13g2_buf_16``     0.1 ns   set               2.553 ns  0.466 ns
trial     ``sg13g2_buf_16``     0.1 ns   not set           2.666 ns  0.455 ns
defaults  chosen by the builder 0.3 ns   not set           3.291 ns  0.645 ns
========= ===================== ======== ================= ========= ========

6.2 Resets
----------

Each domain has its own reset, which passes through a two-stage
``vdec_reset_sync`` in its own domain for both assertion and release. The
synchronizer output feeds one registered copy (``vdec_reset_copy``) for each
region of the block, and each copy drives the asynchronous clears of its own
region alone. A copy is placed with the registers that it clears. The regions
are listed in the table below, seven in the core domain and one in the AXI
domain at two lanes.

================== ======================= ====================================
Region             Copy                    Units cleared
================== ======================= ====================================
spine and west     ``g_core_reset[0]``     loader, score input, frame control,
zone                                       token feed, lexicon store, crossbar
set controller 0   ``g_core_reset[1]``     set controller 0 (banks 0 and 1)
set controller 1   ``g_core_reset[2]``     set controller 1 (banks 2 and 3)
LM unit            ``g_core_reset[3]``     LM unit
lattice writer     ``g_core_reset[4]``     lattice writer
lane ``n``         ``g_core_reset[5 + n]`` lane ``n``
AXI                ``u_axi_reset_copy``    AXI slave
================== ======================= ====================================

The copies replace one reset net from each synchronizer. Timing repair had
built the core net as a chain of about thirty buffers across the die, and the
recovery check of a set controller flop against it was the worst path of the
block, 6.1 ns from the synchronizer's clock pin to a clear pin in the south
token channel (run signoff-5). The alternative, a placed buffer tree from a
root in the spine, would still put the whole insertion delay of a tree over all
core flops, from the spine to the far channels, into the one-cycle recovery and
clear paths. With a copy in each region the long wire from the synchronizer
becomes a flop-to-flop path with one load a region, which is timed and repaired
like any data path, and the recovery and clear paths start at a flop near
their endpoints. The spine's copy also clears the loader and the score input
in the west zone, so its clear net spans about 1.2 by 1 mm; its worst
recovery slack is +4.42 ns at the slow corner and its worst removal slack
+0.44 ns at the fast one (run signoff-7). The copies of a domain take the
same synchronizer output at the same edge, so all regions of a domain assert
and release together. The cost is one more cycle of latency at both edges and
one flop a region.

The table below gives the rising edge of its own clock, counted from the pin
change, at which each stage changes. Assertion and release take the same
edges. Metastability of the first stage may delay it, and the stages after
it, by one edge.

=========================== ============== ===================
Stage                       Nominal edge   With metastability
=========================== ============== ===================
first synchronizer stage    1st            2nd
synchronizer output         2nd            3rd
region copy                 3rd            4th
=========================== ============== ===================

The internal reset of a region is its copy's output. It asserts at the third
rising edge of the clock after the pin falls and releases at the third rising
edge after the pin rises, and a register that it clears takes its first new
value at the next edge. The synchronizer and copy flops have no asynchronous
reset. The units keep an asynchronous clear on their registers, driven by
their region's copy rather than by the pin. Every register that an internal
reset clears therefore changes only on a clock edge, and the layout flow times
the clear arcs from the copies like data paths, into the SRAM pins, the
clock-gate enables, the ports and the other domain (section 7.3). With an
asynchronous assertion an SRAM address or enable register (address hold
0.9 ns) or a loader command register could change at any time relative to the
clock. ``test_mode`` bypasses the synchronizers and every copy, so that scan
controls the resets directly. The effect of each reset alone is given in
section 2.2 of the interface document.

The five handshake outputs of the AXI slave (``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid``) are the one exception.
Their flops are cleared asynchronously from the ``axi_aresetn`` pin and
released with the AXI copy, because AXI4 requires BVALID and RVALID low while
ARESETn is low. These five flops drive the ports alone: the slave's own logic
reads copies of them with the same inputs, which the AXI copy clears like
every other AXI-domain register. A pin that falls between edges therefore
changes no register that the slave's logic reads before the AXI copy
asserts.

The AXI slave learns that the core is in reset from the spine's copy
(``core_up``), which it samples through two flops on ``axi_aclk``. The loader
is in the spine, so its answer to the slave clears at the same edge as
``core_up``. A reset is held for at least four cycles of its own clock with
the clock running, so the copy's output is low for at least three ``clk``
cycles and across at least one edge of ``axi_aclk``.

The table below works through a fall of ``rst_n`` edge by edge. ``c1`` is the
first rising edge of ``clk`` after the fall and ``a1`` the first of
``axi_aclk``. A fall in the first ``clk`` cycle of an ``axi_aclk`` cycle has
``c2`` = ``a1``, and a fall in the second has ``c1`` = ``a1``. A rise takes
the same edges. The first AXI flop takes a change of the copy at the next
``axi_aclk`` edge after it, because an edge that both clocks share still
samples the old value of a synchronous path.

====================== ================ ================ ==================
Flop                   Fall in first    Fall in second   Either, with
                       ``clk`` cycle    ``clk`` cycle    metastability
====================== ================ ================ ==================
first synchronizer     c1               c1 = a1          c2
stage
synchronizer output    c2 = a1          c2               c3
spine copy             c3               c3 = a2          c4
(``core_up``)
first AXI flop         a2               a3               a3
second AXI flop        a3               a4               a4
====================== ================ ================ ==================

The slave decides an access in the cycle after an ``axi_aclk`` edge from the
second flop, and the response appears at the next edge. It therefore treats
the core as in reset from the third or fourth ``axi_aclk`` edge after
``rst_n`` falls, never later than the fourth, and every response to a core
resource that appears from the fifth edge on is SLVERR, except the answer to
an access accepted before the third edge and still in flight. That answer
can be OKAY at the fourth or fifth edge, as a model write whose commit falls
at the second core edge after the fall shows in the ``reset_core`` run
(review finding 23). After ``rst_n`` rises
it serves the core again from the fourth edge at the latest. The AXI side
thus sees a core reset up to four ``axi_aclk`` cycles after ``rst_n`` falls,
and sees the core up to four ``axi_aclk`` cycles after ``rst_n`` rises, which
the interface document states as the SLVERR window. The copy adds a ``clk``
cycle but no ``axi_aclk`` cycle to the worst case, because the first AXI flop
waits for an ``axi_aclk`` edge in any case.

6.3 Modes
---------

The two sign-off modes are given in the table below.

====== ========================================= =================================
Mode   Clocks                                    Case analysis
====== ========================================= =================================
func   ``clk`` 8.333 ns, ``axi_aclk`` 16.666 ns  ``scan_en`` 0, ``test_mode`` 0
shift  ``clk`` and ``axi_aclk`` 50 ns each       ``test_mode`` 1; ``scan_en`` is
                                                 timed as an input
====== ========================================= =================================

Scan is full scan with eight chains. Chain 7 holds the AXI-domain flops and
chains 0 to 6 the core flops, so no chain crosses between the two clock trees.
Flops are swapped for scan flops after the floorplan and the chains are
stitched by location after global placement. No chain ends on a reset
synchronizer.

In test mode ``rst_n`` and ``axi_aresetn`` drive the clears directly. A
tester must change them only while both clocks are stopped, because a clear
reaches the enables of the inferred clock gates through its flops' outputs,
and neither mode times that path (the reset timing check starts at the
region copies, which test mode bypasses).

``scan_en`` reaches the 5,543 scan flops and the test enables of the 727
clock gates (6 of the RTL and 721 from synthesis, section 6.4), 6,270 pins,
through a tree of ``sg13g2_buf_2`` built with the chains
(``flow/scan_stitch.tcl``). Each buffer drives at most eight pins or
buffers, the fanout limit of the library. The loads of a level are cut
along the longer side of their spread so that every group but one is full,
and levels are added until the port drives at most eight buffers. At 6,270
pins this gives 784 + 98 + 13 + 2 = 897 buffers. A ``buf_2`` is enough,
because shift runs at 50 ns and eight pins with the wire of a group are a
light load. Release 1.0 halved the groups instead, which gave 1,024 leaves
of 5.4 pins on average, and used ``sg13g2_buf_4``, 1,170 buffers in all.

6.4 Inferred clock gating
-------------------------

In release 1.0 (run signoff-8) the flops drew 16.527 mW and the clock network
8.197 mW of the 33.816 mW of the sustained workload. Synthesis
(``tools/synth.tcl``) therefore gates the registers that share an enable
where at least four bits do. The library's clock gate with test enable
(``sg13g2_slgcp_1``) takes the place of the feedback multiplexers, and the
RTL is unchanged. Synthesis splits a set into banks that one gate can drive
without a tree: 718 of the 721 gates drive four or five flops and 3 drive
the last three bits of a wider set (run signoff-9). An inferred gate sits
behind the RTL clock gate of its registers, where they have one, and drives
its bank directly, so the inferred gates are the last nodes of the clock
tree.

The table below gives the figures behind the minimum width, from the
synthesis of the frozen RTL with and without gating. Areas include the
macros.

============================== ===================================== ==============
Quantity                       Derivation                            Value
============================== ===================================== ==============
without gating                 synthesis                             25,686 cells,
                                                                     2,074,717.7 um2
with gating                    synthesis, 721 gates over 3,405 bits  20,624 cells,
                                                                     2,044,928.2 um2
area of a gate                 185.069 / 6, the six RTL gates in the 30.84 um2
                               1.0 synthesis
multiplexer per gated bit      (29,789.5 + 721 x 30.84) / 3,405      15.3 um2
four-bit bank                  4 x 15.3 against one gate             61 um2 for
                                                                     31 um2
clock pin of a gate            4.98 fF against 2.94 fF of a scan     1.7 flops
                               flop, typical corner
============================== ===================================== ==============

A gate costs the multiplexers of about two bits and loads the tree like 1.7
flops, so by these figures a set of three bits would also gain. The minimum
of four keeps one bit in hand on both, because a gate also adds a
clock-gating check on its enable and a node to the tree; a minimum of three
was not tried. By the synthesis report, 297 bits in sets of fewer than four
bits and 124 bits with a late or untimed enable keep their multiplexers.
The report counts register bits before mapping, and its 3,405 gated bits
hold one register that is not built with an enable (``u_lattice.stored[0]``),
so they differ from the counts by register name below (3,404 gated and 333
not gated).

The table below gives, for each unit instance, the enable registers (the
registers that synthesis builds with an enable, 3,737 in all as in release
1.0) and those behind an inferred gate. The registers of the AXI slave and
the loader keep their multiplexers, because their enables are among the late
or small sets.

================ ================ ====== ======
Instance         Enable registers Gated  Share
================ ================ ====== ======
``g_lane[0]``    634              625    98.6%
``g_lane[1]``    618              609    98.5%
``g_set[0]``     218              216    99.1%
``g_set[1]``     218              216    99.1%
``u_axi``        143              0      0%
``u_bank_xbar``  6                0      0%
``u_frame_ctrl`` 161              152    94.4%
``u_lattice``    117              108    92.3%
``u_lex_store``  4                0      0%
``u_lm_unit``    672              655    97.5%
``u_loader``     113              0      0%
``u_score_in``   82               80     97.6%
``u_token_feed`` 751              743    98.9%
total            3,737            3,404  91.1%
================ ================ ====== ======

Synthesis ties the test enable of an inferred gate low. The layout flow joins
the test enable of every gate to ``scan_en`` when it swaps in the scan flops
(``flow/scan_swap.tcl``), so that scan shift clocks every flop. In
functional mode ``scan_en`` is held at 0 and each gate follows its enable.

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
AXI input or output               16.666 - 7.5 - 0.25                  8.92 ns
two-port score read to capture    8.333 - 0.25 - 6.9 x 1.05            0.84 ns
lexicon read to capture           8.333 - 0.25 - 6.7 x 1.05            1.05 ns
bank read to capture              8.333 - 0.25 - 5.5 x 1.05            2.31 ns
================================= ==================================== ==========

The access figures of these rows come from the first plan. Section 14.2 gives
the Liberty's access at the clock slew of the built tree and the load of the
layout, which the speed grade's budgets use. The three SRAM rows leave the
capture register's setup time, the wire from the
macro pins and the clock skew between the macro and its capture register. They
are the reason why every macro output is captured with no logic in between and
why the macro clock pins are balanced with the register leaves. The SRAM inputs
need about 1.0 ns (data) and 0.9 ns (address) of hold at the slow corner and
about 0.4 ns at the fast corner, which the hold repair after the clock tree
covers with one or two delay cells an input, budgeted at up to 6% of the cell
area against the limit of 10%.

The set controller's cycle 7 (key compares with both ways, three 63-bit
compares, the sorted update, forwarding, write data to both macros) and the LM unit's next-address cycle (compare of the registered
entry, hash of the back-off state, address to both LM macros) are the tightest
cycles of logic. The lane to bank request crosses up to 1.6 mm and is repeated
on Metal3 to Metal5.

7.3 Reset assertion
-------------------

The layout flow turns on the clear arcs of the flops and times every path from
each region's copy, through a clear, to the SRAM pins, the clock-gate enables,
the ports and the registers of the other domain. Paths from a clear to a
register of the same domain are false paths in the flow
(``constraints/vdec_reset_assert.sdc``). Such a register either has a reset,
whose own clear overrides its D input until the timed release, or has none, and
then no output depends on its start value. The four-state reset check starts
those registers unknown and finds every control output known after reset. The
path from the ``axi_aresetn`` pin through the five handshake flops to their
ports is also false, because it is asynchronous and the master reads none of
these outputs during reset. The path from a synchronizer to its copies, one
load a region, is an ordinary data path, and each release is a recovery and
removal check of the cleared flop against its region's copy. Sign-off times
both. It times no clear arc, so ``scripts/check_reset_timing.tcl`` checks the
clear paths from all eight copies on the routed design at both corners
(``make reset-check``).

7.4 Synthesis constraints
-------------------------

The clocks, the mode and the port budgets stand in
``constraints/vdec_interfaces.sdc``. The functional constraints
(``constraints/vdec_func.sdc``) source it and add the reset exceptions, and
the synthesis constraints (``constraints/vdec_synth.sdc``) source it and
time ``rst_n`` and ``test_mode`` as plain inputs of ``clk`` and
``axi_aresetn`` as an input of ``axi_aclk``, with an input delay of 0.
Synthesis keeps the multiplexer of every enable that reads a register whose
clear is reached through a timing exception or an untimed pin. Every clear
of a core register passes the test-mode bypass of a region's reset copy,
which passes ``rst_n`` directly in test mode, and every clear of an AXI
register passes that of the AXI copy with ``axi_aresetn``, but for the five
handshake flops that the pin clears directly (section 6.2). With the reset exceptions of the functional
mode and of the layout flow (section 7.3), synthesis found no enable that it
could gate (section 6.4). The layout flow and sign-off keep the functional
reset exceptions unchanged.

8 Verification
==============

The reference model in ``model/`` implements section 3 literally and writes the
test cases in ``tests/cases/``. The self-checking testbench ``tb/vdec_tb.sv``
drives every case through the ports, compares every lattice entry and status
register with the model, and checks the port protocols. Its runs are listed in
the review table (Plan review findings) and in the testbench.

Each case also gives the word sequence of every utterance's best path, as the
host finds it by following the final record's backpointer with the rule of
section 2.4 of the interface document. The model finds it by following record
objects, so it does not depend on the numbering. For the cases that must
decode exactly, the model also runs an exact store (one entry for each key,
no sets and no evictions) and requires the same word sequence from it.

The sustained workload has 600 active tokens a frame in steady state, four arcs
a token, half of the arcs passing the beam, one word-end arc in ten and
back-off depths of 0, 1 and 2 in equal shares, over eleven steady frames. The
testbench prints ``FIGURE frame_cycles``, the mean cycles a frame, and
``FIGURE lanes``, read from the ID register. Their product is held to at most
3,000: the 2,400 arcs of a frame at one arc a lane and cycle, with a quarter more
for set conflicts, back-off stalls, the probe and the frame turn-around. At two
lanes that is at most 1,500 cycles a frame. The cycle-level model
(``model/cycle_model.py``, with the probe and the two set controllers)
predicts 1,359 cycles a frame at two lanes (``make cycle-model``, report
``model/cycle_report.txt``), against 1,321 with the 1.1 hash. Three lanes
take 1,169 cycles a frame and miss the goal, because the two set controllers
then hold the lanes for about 810 cycles a frame.

The two-way sets lose tokens only where a set receives more than two keys.
The figures below come from ``make accuracy`` (``model/accuracy.py``, report
``model/accuracy_report.txt``), which decodes each case with the exact store
and with the sets of each set hash compared. The report checks every row and
fails when a target of the table below is missed. Run with the 1.1 hash in
place of the block's (``make accuracy-fault``), it fails on the four-arc and
even-lm layouts.

============================================ ================== ==============
Target of the block's hash                   Rows               Hash 1.2
============================================ ================== ==============
no set receives more than two keys           workload, compiler no eviction
at least 95% of the exact store's tokens     four-arc, even-lm  100.0%, 100.0%
set controller 1 takes 40 to 60% of updates  every layout       44.0 to 46.0%
at least 89% of the keys reached are kept    four random cases  90.5 to 96.0%
at least 89% kept on average                 24 random cases    90.9%
best path and final cost of the exact store  every row          met
============================================ ================== ==============

The workload is also laid out in the ways given in the table below. In a
layout of 2 and 4 arcs every third state keeps only its two passing arcs.
The eight-arc layout was fixed before attempt A was derived and the odd-lm
layout before attempt B, so neither entered the derivation of the function
that it tests.

========== ======= ================================================ =========
Layout     Arcs    State i starts at arc                            LM states
========== ======= ================================================ =========
workload   4       1024 (i mod 2) + 32 (q mod 32) + 16 (q div 32),  0x20 j
                   q = i div 2
compiler   2 and 4 packed from arc 0 on even arcs                   0 to 16
four-arc   4       packed from arc 0                                0 to 16
even-lm    2 and 4 packed from arc 0 on even arcs                   0x20 j
eight-arc  2 and 4 8 i                                              0 to 16
odd-lm     2 and 4 packed from arc 0 on even arcs                   11 to 27
========== ======= ================================================ =========

Three functions were derived for release 1.2, and the second (B) is the hash
of section 3.1. Attempt A makes the rank 9 on the key bits that the
workload, compiler, four-arc and even-lm layouts vary (``lex[7:1]``,
``lex[8:2]`` or ``lex[10:4]`` with ``lm[2:0]`` or ``lm[7:5]``). It keeps every
token of those layouts but only 83.6% in the eight-arc layout, whose keys it
allows four to a set, so it was fitted to the layouts it was derived on.
Attempt B makes the rank 9 for each of the 24 combinations of section 3.1.
The eight-arc layout is one of them, so it no longer tests an untuned choice
for B, and the odd-lm layout was added for that purpose. Attempt C is B with
``s[3]``, ``s[4]`` and ``s[5]`` as in release 1.1 (``lex[4] ^ lm[5]``,
``lex[5] ^ lm[4]`` and ``lex[6] ^ lm[3]``) and ``s[6] = lex[7] ^ lm[7]``,
which would leave the gates of three set bits unchanged in the layout. The
table below gives, for each function, the kept share of the exact store's
tokens in each layout with the most keys a set in parentheses, and the mean
kept share of the keys reached in the 24 random cases.

======= ===== ========= ========= ========= ========= ========= ========= ======
Hash    XOR2  workload  compiler  four-arc  even-lm   eight-arc odd-lm    random
======= ===== ========= ========= ========= ========= ========= ========= ======
1.0     10    26.8 (8)  39.6 (8)  49.7 (4)  77.5 (4)  100.0 (2) 37.2 (16) 91.2
1.1     11    100.0 (2) 100.0 (2) 83.5 (4)  38.0 (8)  55.1 (4)  100.0 (4) 90.4
A       15    100.0 (2) 100.0 (2) 100.0 (2) 100.0 (2) 83.6 (4)  100.0 (4) 91.1
B (1.2) 17    100.0 (2) 100.0 (2) 100.0 (2) 100.0 (2) 100.0 (2) 96.4 (4)  90.9
C       17    100.0 (2) 100.0 (2) 100.0 (2) 100.0 (2) 100.0 (2) 92.7 (4)  89.6
======= ===== ========= ========= ========= ========= ========= ========= ======

The 1.0 hash keeps every token of the eight-arc layout but sends all but
13.3% of its updates to set controller 0. The odd-lm contexts 11 to 18
differ in four independent combinations of LM bits rather than three, so
with B up to four of its keys share a set. B evicts 230 to 885 of its tokens
over the utterance, and the best path stays that of the exact store.

A random case is the workload with its states placed at random multiples of
four arcs. With any linear hash the eight keys of one state, one for each LM
context, take eight sets that form one of 64 groups, and the states fall
into the groups at random. The kept share of one random placement is
therefore a draw whose expected value is the same for every function of rank
9, and the 24 placements of the report scatter from 83.9 to 95.5% with the
1.1 hash and from 86.6 to 96.0% with B. Six placements fall below 89% with
B, as with 1.1, and ten with C. B was kept rather than C because the four
random cases of the report meet the 89% target with B (96.0, 91.8, 93.3 and
90.5%) and random7 does not with C (86.5%). That choice rests on the draw
and not on a property of the function.

9 Size and floorplan
====================

9.1 Lane count
--------------

``LANES`` is 2. The scope of work fixes 15 SRAM macros as placed and plans two
lanes, and its function section expects two lanes to finish a frame of 600
tokens at four arcs each in about 1,200 cycles. An earlier rule set the lane
count by the cell count alone, chose one lane as nearest to 30,000 placed
cells, and so dropped a lane and its score memory. The cell count of the
scope is an estimate, while the macro count is the block's structure, so the
block is built with two lanes and its planned size is corrected to the
measured two-lane counts below. Nothing is added or removed to approach
30,000 cells.

The table below gives the 1.0 figures, the trial synthesis at each accepted
lane count without clock gating (make trial-lanes, synthesis at the slow
corner) and the placed counts at two lanes (run signoff-6), and the
synthesis of release 1.1 at two lanes with the inferred clock gates of
section 6.4 (run signoff-9). Placed cells are standard cells without fill;
they include the tie cells, repair buffers, clock trees and hold buffers that
the layout flow adds.

======= ===== ================= =========== ====== ==================== ===============
Release Lanes Synthesized cells Registers   Macros Detailed placement   Routed
======= ===== ================= =========== ====== ==================== ===============
1.0     1     22,037            4,742       14     not placed           not placed
1.0     2     25,686            5,543       15     34,450               37,414
1.0     3     29,305            6,341       16     not placed           not placed
1.1     2     20,624            5,543       15     26,662               29,386
======= ===== ================= =========== ====== ==================== ===============

The throughput goal is frame cycles times lanes at most 3,000, which at two
lanes is at most 1,500 cycles a frame (section 8).

The table below gives the placed cells by class of release 1.0 (run
signoff-8) and release 1.1 (run signoff-9), counted by
``scripts/cell_classes.py``, and the section whose rule changed the class.

=============================== ====== ====== ===========
Class                           1.0    1.1    Section
=============================== ====== ====== ===========
clock gates                     6      727    6.4
clock tree                      1,004  606    6.1
clock padding                   80     9      6.1
scan flops                      5,543  5,543  none
hold buffers                    1,543  1,327  none
timing-repair buffers           5,153  4,359  none
scan-enable buffers             1,170  897    6.3
test-mode and tie trees         627    10     9.4
tie cells                       3,333  1,625  9.4
design repair                   1,118  1,341  none
synthesis buffers and inverters 3,473  3,788  none
logic                           14,619 9,154  6.4
total                           37,669 29,386
=============================== ====== ====== ===========

In the 1.1 layout (run signoff-9) the 4,392 buffers that timing repair
inserted (4,359 buffers and inverters, and 33 delay cells that count as hold
buffers) are spread over 2,361 driving nets, the select and data nets of wide multiplexers (32 on a set
controller's ``current_sel``, for example). Their number is set by fanout and
wire length over the 2.9 mm die, not by a repair margin. A placement in which
the timing-driven placer kept none of its repairs had the slew repair add
3,628 buffers in their place, at the same cell count (two trial placements
with the scan-enable tree of release 1.0: 26,811 against 26,831
placed cells before the clock tree).

9.2 Outline
-----------

The outline is sized from the scan-inserted netlist at 52% utilization,
counted as standard-cell and macro area over core area, with the long side
east-west at 2:1 (``flow/floorplan.tcl``). The table below derives it for
release 1.1 at two lanes (run signoff-9). The clock gates take the feedback
multiplexers out of the netlist, so the outline shrinks with it, and the die
stays inside the 4,240,000 um2 of the 1.0 outline.

============================== ===================================== ==============
Quantity                       Derivation                            Value
============================== ===================================== ==============
standard-cell area             scan-inserted netlist                 0.499 mm2
macro area                     as in release 1.0                     1.626 mm2
core area                      (0.499 + 1.626) / 0.52                4.088 mm2
core, 2:1                      sqrt(4.088 / 2) by twice that, on     2,860.80 x
                               the rows and tracks                   1,428.84 um
die                            core and a 10 um margin, on the site  2,880.96 x
                               and row grid                          1,451.52 um
                                                                     (4.182 mm2)
============================== ===================================== ==============

The table below gives the 1.0 derivation (run signoff-8) for comparison.

============================== ===================================== ==============
Quantity                       Derivation                            Value
============================== ===================================== ==============
standard-cell area             scan-inserted netlist                 0.529 mm2
macro area                     8 x 784.48 x 118.78 + 3 x 784.48 x    1.626 mm2
                               191.34 + 416.64 x 118.78 + 416.64 x
                               191.34 + 2 x 685.49 x 219.77 um2
core area                      (0.529 + 1.626) / 0.52                4.145 mm2
core, 2:1                      sqrt(4.145 / 2) by twice that, on     2,878.1 x
                               the rows and tracks                   1,440.2 um
die                            core and a 10 um margin, on the site  2,898.24 x
                               and row grid                          1,462.86 um
                                                                     (4.240 mm2)
============================== ===================================== ==============

9.3 Floorplan
-------------

The macros are placed by a script that finds them by master and instance
path (``flow/macros.tcl``), every one R0 (pins south) or MX (pins north)
facing a channel. The table below gives the regions from west to east. East
of the spine, two columns of memories hold the token block in the south and
the model block north of it.

============== ========================================================================
Region         Contents
============== ========================================================================
west zone      both score memories facing the score channel, where the score pins
               enter on the west edge, the first from the south (MX) and the second
               from the north (R0); lattice buffer (MX) facing the north channel,
               which holds the lattice writer, the AXI slave and the loader under the
               north pins
spine          both lanes, crossbar, token feed and frame control, 300 um wide at
               least
token block    south part of the columns, four token memories in each, MX, R0, MX, R0
               from the south, the east column flush with the core edge and a 130 um
               gap between the columns; way 0 in the west column and way 1 in the
               east one; set controller 0 (banks 0 and 1) in the south channel and
               set controller 1 in the north one, each way's current and next
               memories facing each other across it
model block    north part of the same columns, back to back with the token block;
               lexicon memories (MX) facing the LM arc and back-off memories (R0)
               under the north edge across the model channel, which holds the LM
               unit
============== ========================================================================

Both lanes reach both set controllers through the crossbar, and the token
feed reads all four ways, so the channels and the gap carry the traffic
between the spine and the set controllers. The memories block Metal1 to
Metal4, so a net that joins two channels runs north-south through the gap
or along the spine, and a net from the spine enters a channel at its west
end. The table below gives the signal nets that end in each channel, counted
by ``scripts/channel_wires.py`` on the placement of run signoff-6, whose
three channels were of equal height (187.5 um).

======================== ======= ======= =======
Nets                     South   North   Model
======================== ======= ======= =======
from the spine           70      311     403
from the south channel   .       247     2
from the north channel   247     .       306
total                    319     864     711
======================== ======= ======= =======

The channels share the height that the memories leave in proportion to these
totals, with none below 120 um. On the 1.1 core this height is
1,428.84 - 4 x 118.78 - 2 x 191.34 - 2 x 10 = 551.04 um. The south channel
takes the minimum, and the north and model channels share the remaining
431.04 um as 236.46 and 194.58 um (run signoff-9; release 1.0 had 562.38 um,
shared as 120, 242.68 and 199.70 um).
With equal channels the north channel was the busiest, and global routing
left 3 tracks over capacity at the west ends of the channels (run signoff-6).

The gap between the columns is sized by the north-south nets, at most 308
across one pair of back-to-back rows (306 from the north channel to the
model channel and 2 from the south channel). Metal2 and Metal4 run north-south on a 0.48 um pitch,
of which the router keeps 60% and 85% for routing, so a 130 um gap gives
130 / 0.48 x 1.45 = 393 tracks, 78.4% used. A 100 um gap gives 302 tracks,
fewer than the nets, and left 154 tracks over capacity (run signoff-4).

Every memory keeps a 20 um keep-out on its pin edge, and the back-to-back rows
have a blockage between them, which no cell could be reached in. The capture
flops of the memory outputs are fixed in rows just outside the keep-outs, in
pin order (``flow/capture.tcl``), because the access time leaves as little as
0.84 ns of the cycle and an output may load only 64 fF. No pin lies on an edge span that
a memory touches. Cells fill a quarter of the area that the memories leave,
and placement targets a density of 50% so that the clusters at the channels'
west ends, where the wires from the spine turn in, stay open.

9.4 Constant nets
-----------------

Every constant input pin takes its value from a tie cell (``sg13g2_tiehi``
or ``sg13g2_tielo``) near it. When the placed netlist is repaired
(``flow/place.tcl`` with ``flow/tie_trees.tcl``), the pins of each value are
cut into groups by halving along the longer side of their spread, until a
group holds at most eight pins, the fanout limit of the library that
sign-off's electrical check holds, and spans at most 50 um both ways. One
tie cell is placed at the middle of each group. The shared nets are kept
from later repairs, because these would otherwise give each pin a tie cell
of its own again, as the placement repair did when it split them to about two
pins a tie.

The block has 7,912 constant pins: the clear pins of the 4,900 flops without
reset, 3,002 tied memory pins (section 5) and 10 others. At eight pins a tie
they need at least 989 tie cells, and the halving and the span limit give
1,625 (run signoff-9). Synthesis drives them all from two tie cells through
1,843 buffers and inverters, which the sharing removes. The middle of a group
of memory pins can fall inside the memory's keep-out, and detailed placement
then moves the tie cell to the nearest free site outside it. Release 1.0 (run
signoff-8) had 3,333 tie cells, one for each tied memory pin among them, and
627 cells of tie and test-mode trees.

10 Set hash ECO
===============

10.1 Method
-----------

Release 1.2 changes the set hash (section 3.1) of a layout that was signed
off as release 1.1, so the change goes into the routed 1.1 database as a
functional ECO and not as a new layout. The RTL of ``rtl/`` stays frozen,
and ``make func-rtl`` applies the patch ``eco/set_hash.patch`` to a copy of
it in ``build/func/rtl``. The 1.1 flow rebuilds its database from the frozen
RTL, and ``make eco-func`` then runs the steps given in the table below on
that database.

====================== ======================= =================================================
Step                   Script                  Action
====================== ======================= =================================================
synthesis              ``tools/synth.tcl``     the patched RTL with the released script and
                                               constraints
patch                  ``eco/func_diff.py``    the cells that differ between the 1.1 layout
                                               netlist and the new netlist
placement and route    ``eco/func_eco.tcl``    new cells placed and legalized alone, the touched
                                               nets routed with all other routes held
repair                 ``eco/func_repair.tcl`` setup, hold and slew on the extracted wires of
                                               the patch, only by sizing and buffering
====================== ======================= =================================================

The patch compares the two netlists by simulation signatures: every flop
output, memory output and input port is a shared variable, ``scan_en`` is
held at 0, and 1,024 random patterns give each net a signature. An endpoint
(the data pin of a flop, clock gate or memory, or an output) whose signature
differs between the netlists has changed. The hash feeds the pair select
and so the routing of every update, and 1,020 of the 16,666 endpoints change.
The changed logic is found where it starts: a net that is an XOR of flops
and whose function only one netlist has, and that feeds no further such
XOR, is a hash output. Each such net of the layout is paired with the one of
the new netlist that reaches the same endpoints within four gates, and its
loads move to a copy of the new net's cone, built from the new netlist down
to nets whose function the layout already has. Where the hash reads logic
rather than flops (the LM state that the LM unit selects), the endpoint's
whole new cone is copied down to such nets. The patched layout netlist is
then simulated again, and every endpoint must match the new netlist, else
the patch is refused. Cells of the layout that lose all their loads are
removed. The new cells and nets are named ``eco_func_N`` and
``eco_func_net_N``. Clock gates keep their places and enables. Synthesis
writes 182 of the enables of the new netlist in another form, and the
equivalence proof of the patched netlist with the patched RTL shows that the
1.1 gates serve.

The router of the flow moves sound wires of other nets to make room for an
ECO's nets. For the route of the patch every net that keeps its wires is
therefore held as a special net with the same shapes, and its wire is put
back afterwards. Nets with wire within 2 um of a new or changed cell are
left free, because the pins of that cell cannot be reached otherwise. Where
violations remain, the nets that they name and the nets around them are
also left free and the route runs again, up to four times. Clock nets and
the power grid keep their wires in every case, also where a violation names
them. Only a clock leaf net whose pins an ECO changes, as when a spare flop
joins the tree, is routed again, and the run names it. The names of the
nets left free are written to ``build/func/released.txt``.

A new cell legalized under a held Metal1 wire would short it, and one under
a clock net's Metal2 wire may find no way up from its pins. Release 1.2 met
both, and its route then freed a clock leaf net and rerouted it (review
finding 39). Before the new cells are legalized, every free site under a
held Metal1 wire or a clock net's Metal2 wire within 40 um of them is
therefore filled with a fixed dummy cell, which is taken out again after
legalization. The wires of the nets that the ECO connects anew are left
out, since these nets are routed again anyway.

10.2 Frozen objects and budget
------------------------------

The table below gives what the ECO keeps and the check that holds it. Each
check was seen to fail on a broken copy of its input.

============================================ =================================== ==================================
Kept                                         Check                               Failing case
============================================ =================================== ==================================
clock tree, clock gates, memories, flops     ``make func-frozen``                a flop moved by one site
(master, place, orientation), none added
pins                                         ``make func-frozen``, sign-off's    a pin moved by one track
                                             frozen check
power grid wiring                            ``make func-frozen``                a segment of VDD dropped
every route of a net with unchanged pins on  ``make func-frozen``                one coordinate of a held net
unchanged cells, but the nets left free                                          shifted
cells added, removed, resized or moved, at   ``make func-check``                 the 1.1 detailed placement as
most 1% of the 1.1 layout's 29,386                                               the start
============================================ =================================== ==================================

10.3 Equivalence
----------------

The patched netlist is proved equal to the patched RTL, with the clock gates
taken as enables (``make func-equiv``), and the same proof fails with the 1.1
netlist (``make func-equiv-fault``). The 1.1 and 1.2 netlists are compared
register by register in two ways. Whole, the proof must find differences,
and every point that it lists must lie in the fan-out of the patch cells
(``make func-points``). The checker lists the points of its first sweep
only, so the complete statement comes from the second way: both netlists
are cut at every pin that the patch moved, each such pin is driven by an
input port of its own, and the two cut netlists must then be proved equal
(``make func-cut-equiv``). All that differs therefore lies ahead of the cut,
in the cones of the set hash.

11 Spare cells
==============

11.1 Plan
---------

Release 1.3 puts spare cells into the routed A-step database, so that a late
fix and the B step need new metal and via masks only. There are two kinds.
Logic spare groups serve a functional change anywhere in the logic, and hold
and slew spares serve a timing change where the A step has the least margin.
Spares are 877 of the 30,335 placed cells (2.89%, against at most 3% and at
least 1.5%), and the other placed cells stay at 29,458 (run signoff-11).

Each logic group holds the cells given in the table below, one of each
kind that a small change of the decoder's logic needs. The flop is the scan
flop with reset that the rest of the design uses, so that a register that a
fix adds or replaces keeps the reset and the drive of its neighbours. The
group is placed on three rows, the flop alone on one, so that it spans about
17 um.

================ ==================== ===== ======================================
Kind             Cell                 Count Use
================ ==================== ===== ======================================
NAND2            ``sg13g2_nand2_1``   1     general logic
NOR2             ``sg13g2_nor2_1``    1     general logic
INV              ``sg13g2_inv_1``     1     polarity, constant 1 from a tie
AOI21            ``sg13g2_a21oi_1``   1     and-or terms
OAI21            ``sg13g2_o21ai_1``   1     or-and terms
MUX2             ``sg13g2_mux2_1``    1     selects, enables of a register
XNOR2            ``sg13g2_xnor2_1``   1     hash and compare terms (XOR with INV)
strong buffer    ``sg13g2_buf_4``     1     a long or heavily loaded net
flop with reset  ``sg13g2_sdfrbpq_1`` 1     a register
tie low          ``sg13g2_tielo``     3     the inputs, eight at most a tie
================ ==================== ===== ======================================

Every input of a spare is tied low through a tie cell of its own group, and
no output is connected. A spare flop therefore holds its clear asserted and
its clock low. It is in no scan chain and on no clock tree: its clock pin
joins a leaf net of the tree by metal when a change puts it to use, and that
leaf net is then the one clock net that the change routes again. The
library's fanout limit of eight holds on the tie nets as on every other net.

Coverage is measured from each logic cell (every placed standard cell but
the spares and fill) to the farthest member of a group, centre to centre, and
every logic cell must have a whole group within 150 um. A cover of disks of
136 um about the group targets, 150 um less 10 um for the spread of a
group's members and 3.5 um for the 5 um grid of the computation, is found
greedily from the cells that
the fewest places can reach, and then groups are dropped wherever a
neighbour can move to take over what they alone covered. The targets
therefore follow the logic: the dense lane and set controller regions get a
group every 500 to 800 logic cells, and the thinly populated edges one every
100 to 150 (``build/spares/coverage.csv``). This gives 61 groups. Members land a few um from their
targets, and 8 groups are added where a cell then lay beyond 150 um, which
gives 69. ``make spares-check`` measures the result on the final layout.

Hold spares stand beside the endpoints with the least fast-corner hold
margin under the B step's 0.06 ns of uncertainty, the SRAM inputs first,
and slew spares beside the pins of the highest transition at the slow
corner. Endpoints within 25 um share a cluster of one buffer (``sg13g2_buf_1``)
each and one delay cell (``sg13g2_dlygate4sd3_1``), the cells that the B step
of release 1.2 used. They take what the logic groups leave of the 3%: 11
buffers and 15 delay cells at 11 memory inputs, and 8 strong buffers. The A
step meets hold at 0.08 ns of uncertainty without them (section 12), so they
are a reserve for worse lot data.

Their area and leakage are given in section 11.3.

11.2 Placement into the routed database
---------------------------------------

The spares go into free sites of the routed A step, and only their tie nets
are routed. ``eco/spare_plan.py`` reads the routed DEF and marks a site
taken where a cell or a placement blockage lies or where a Metal1 wire of a
signal net passes, and a pin column closed where a Metal2 wire crosses the
row. Each spare takes the free site nearest to its target on which it holds
no taken site and has every signal pin in an open column, so that its pins
can later be reached by metal without moving a wire. Fill is taken out,
the spares are placed as planned, the tie nets are routed with every other
route held as a special net, and fill goes back in the gaps
(``eco/spares.tcl``). The route frees no other net: its first round ends
without a violation. ``make spares-frozen`` shows that every other cell
keeps its master and place, that every route, the clock tree and the power
grid are unchanged, and that no clock net is routed again.

11.3 Cost
---------

The table below gives the area and the leakage of the spares by kind, from
sign-off's power analysis of run signoff-11 (typical corner).

==================================== ===== =========== ==============
Spare                                Count Area (um2)  Leakage (nW)
==================================== ===== =========== ==============
scan flop ``sg13g2_sdfrbpq_1``          69     4,381.8           49.7
strong buffer ``sg13g2_buf_4``          77     1,117.6           29.5
MUX2                                    69     1,251.9           15.4
XNOR2                                   69     1,001.5            8.3
AOI21, OAI21                           138     1,252.0           12.0
NAND2, NOR2, INV                       207     1,377.2           12.4
hold buffer ``sg13g2_buf_1``            11        79.8            1.3
delay cell ``sg13g2_dlygate4sd3_1``     15       244.9            6.1
tie cells                              222     1,611.2           12.8
total                                  877    12,318.0          147.6
==================================== ===== =========== ==============

The spares add 2.1% to the standard cells' area and 1.3% to the block's
leakage of 11.0 uW. They never switch, so the workload power is unchanged
at 23.6 mW.

12 B step on the spares
=======================

The B step (``eco/b_step.tcl``) changes metal and via layers only. It reads
the A-step database with the B step's constraints (0.06 ns of hold
uncertainty at both corners, 0.8 ns of maximum transition) and lists every
hold endpoint that misses at the fast corner and every pin over the
transition limit. A hold miss is mended by the nearest free hold spare
within 60 um of the endpoint, a buffer for a miss of up to 0.03 ns and a
delay cell for a larger one: the spare's input leaves its tie net and joins
the endpoint's net, and the endpoint moves to a new net that the spare
drives. The endpoint's net, the new net and the tie net are routed again,
with every other route held as a special net, and no cell is added,
removed, resized or moved, so fill stays too. A miss with no free spare
within reach, and every transition miss, is listed open. Sign-off's frozen
check of the B step compares the layout with the A step's and keeps
``base_layers`` beside the ports, logic, clock tree, pins, pin order and
outline, so that sign-off itself shows every mask below the first metal
unchanged.

The A step of release 1.3 meets the B step's limits as it is: its worst
hold slack at the fast corner with 0.06 ns of uncertainty is +0.052 ns, at
a score memory's read enable, and its worst transition 0.671 ns. The memory
inputs have the largest hold checks of the block, and the hold spares stand
beside those with the least margin. The B step therefore also puts a hold
spare ahead of each memory input whose fast-corner slack under 0.06 ns is
below 0.07 ns, the A step's worst hold slack under its own 0.04 ns, where a
free spare is within reach, so that the industrial grade keeps the
commercial grade's margin at those inputs. Release 1.2's B step (run eco-4)
had padded 99 endpoints in the same spirit with new buffers, although none
of its A step's endpoints missed. Two trials of the same script that are not
shipped give the reach of the hold spares: at 0.08 ns and at 0.12 ns of
uncertainty. The table below gives the figures (run eco-5).

============================================ ============== ============== ==============
Figure                                       B step         trial          trial
============================================ ============== ============== ==============
hold uncertainty (ns)                        0.06           0.08           0.12
hold misses before the change                0              0              1
memory inputs below 0.07 ns before           12             93             434
hold spares used                             10             16             19
misses left open                             0              0              0
memory inputs below 0.07 ns, no spare near   2              77             416
worst hold slack after, fast (ns)            +0.066         +0.05          +0.01
cells added, removed, resized, moved         0              0              0
============================================ ============== ============== ==============

The B step's hold slack is sign-off's. The trials' figures are the flow's
report at their own uncertainty, at two decimals. With the A step's worst
hold slack of +0.072 ns at 0.04 ns, the A step by itself meets hold up to
about 0.11 ns of uncertainty; the hold spares then mend the few misses of
the memory inputs beside them, and 0.12 ns left nothing open.

13 Metal-only functional change
===============================

13.1 Method
-----------

A late functional fix on the A step is made on the logic spares, so that it
needs new metal and via masks only. ``make eco-metal`` takes an RTL patch
(``METAL_PATCH``), applies it to a copy of the 1.2 RTL and runs the steps in
the table below.

====================== =========================== ================================================
Step                   Script                      Action
====================== =========================== ================================================
synthesis              ``tools/synth.tcl``         the patched RTL with the released script and
                                                   constraints
register names         ``eco/metal_map.py``        a register that synthesis names anew for another
                                                   cell kind takes the layout's name
patch                  ``eco/func_diff.py``        the changed logic against the A-step netlist, as
                                                   for the set hash ECO (section 10.1), with names
                                                   of its own
mapping                ``eco/metal_map.py``,       the patch's cells written as one module and
                       ``tools/map_spares.sh``     mapped by synthesis onto the spare kinds alone,
                                                   in six ways that each allow other kinds, every
                                                   mapping checked against the patch on 1,024
                                                   random vectors
assignment             ``eco/metal_map.py``        each output takes the mapping whose cells lie
                                                   nearest, and each cell the nearest free spare of
                                                   its kind
wiring and route       ``eco/metal_eco.tcl``       spare inputs leave their tie nets, the patch's
                                                   nets are connected, the replaced outputs let go,
                                                   and the touched nets are routed with every other
                                                   route held; antenna faults are mended by metal
                                                   bridges
repair                 ``eco/metal_repair.tcl``    a setup miss through the patch gets a spare
                                                   strong buffer on its net, a hold miss a hold or
                                                   strong buffer spare ahead of its endpoint
====================== =========================== ================================================

The new cells and nets of the patch are named after the patch file, with
``eco_`` and the file's name without its extension (``eco_trial_N`` and
``eco_trial_net_N`` for the trial), because the A-step netlist holds the
``eco_func`` names of the set hash ECO. The comparison refuses a new name
that the layout netlist holds already, so that a change never takes over a
cell or net of an earlier one. ``make metal-names-fault`` must see the trial
refused under the ``eco_func`` prefix.

A cell that the patch removes cannot be taken out in metal: its output lets
go of its net and the cell stays, with its inputs as they were. Constants
come from a tie net, and a constant 1 through a spare inverter. A register
that changes kind, as when it loses its reset, keeps its cell and is
rewired. With ``METAL_FLOPS=spare`` a spare flop takes its place instead,
its clock pin joined to the leaf net of the register it replaces, which is
then the only clock net routed again. The mapping writes the pairing of
each replaced register with its spare, because the proof would otherwise
pair the register of the RTL with the old cell by name, and the proof under
that pairing is decided. Sign-off's frozen check counts the joined flop as a
change of the clock tree, so that form has its own configuration with an
``except`` entry for the spare flops (run metal-3, ``make metal-flop``). The
entry names exactly the flops in use: the mapping writes it to
``frozen_flops.toml`` in the build folder, which the configuration
includes. The rewire form stays the default, because it opens no clock net. Where the repair cannot mend a miss, the miss is listed and ``make
metal-paths`` fails.

13.2 Trial
----------

The trial patch ``tests/eco_metal/trial.patch``, which the release does not
ship, joins two of the own mutants: the 1.1 set hash in both lanes and the
loader's lexicon request register without its reset (verification, section
2.3). The table below gives its figures (run metal-2).

====================================== ===========================================
Figure                                 Trial (metal-2)
====================================== ===========================================
patch against the A-step netlist       21 XOR2 added, 47 cells removed, 127 of
                                       16,666 endpoints changed
spares used                            37 in 10 groups: 8 XNOR2, 7 AOI21, 7 NOR2,
                                       6 MUX2, 6 NAND2, 3 INV (one a constant 1)
cells let go                           18 outputs, 18 of their nets taken over
register                               ``u_loader.ld_lex_req`` rewired, its clear
                                       tied high through a spare inverter
nets routed                            91; 9 more freed by the first round's
                                       violations, none after the second
clock nets routed again                none
antenna                                1 net over the ratio after the route, mended
                                       by a metal bridge
cells, fill                            154,111 kept in master, place, orientation
sign-off's frozen check                passed with ``base_layers``
equivalence with the patched RTL       proved; fails with one spare XNOR2 made XOR2
testbench                              sets, workload and reset_core fail with the
                                       same errors on the patched RTL and the trial
                                       netlist, and pass on the 1.2 RTL and the A
                                       step
worst paths through the spares         setup +4.112 ns slow, hold +0.363 ns fast
repair                                 none needed; at 4.5 ns setup and 0.45 ns
                                       hold uncertainty it mended 5 setup and 1
                                       hold miss with 3 spare buffers
====================================== ===========================================

The spares lie up to 583 um from the drivers and 508 um from the loads of
their nets, because the lanes' hash terms spread over the whole lane region
and the mapping takes the nearest groups with free cells of each kind. The
paths through them keep more than 4 ns of setup slack.

14 130 MHz speed grade
======================

14.1 Targets
------------

The speed grade ``vdec_130`` is a faster commercial grade of the same block,
which drops into the place of the A step on the chip. It runs ``clk`` at
7.692 ns (130 MHz) and ``axi_aclk`` at 15.384 ns, divided by two from the
core clock outside the block and timed as synchronous to it. Scan shift runs
at 20 MHz as before. The grade has the function and the RTL of release 1.3
(the RTL with the set hash patch of section 10), and its netlist must be
proved equal to that RTL and pass the testbench. The 120 MHz A and B steps
stay as released.

The table below gives the grade's targets where they differ from the A
step's. Uncertainty, variation, port delays in ns, maximum transition, IR
drop, routing layers and the outline goal are those of the A step.

=================================== ==============================================
Target                              Grade ``vdec_130``
=================================== ==============================================
core and AXI clocks                 7.692 ns and 15.384 ns, functional mode
outline, pins, memories             the A step's die, every signal pin and the 15
                                    macro places; a macro moves only with a reason
                                    from the paths
clock insertion and skew            3.0 ns and 0.6 ns over every clock pin of a
                                    clock, scheduled memory pins included
hold                                met at both corners with 0.04 ns; hold buffers
                                    at most 10% of the cell area
placed cells besides spares         about 30,000, at most 31,500, counted by class
                                    beside the A step's
spare cells                         as section 11, 1.5 to 3% of placed cells
workload power                      at most 27 mW (the A step's 25 mW at the same
                                    energy per frame), at least 75% of enable flops
                                    gated
throughput                          ``lane_cycles`` at most 3,000, as the A step
=================================== ==============================================

The grade is a configuration of the layout flow, not a copy of it.
``make grade-130`` runs the same stages with ``GRADE=130`` into
``build/g130``: synthesis with ``constraints/vdec_130_synth.sdc``, which
sets the two periods and reads the A step's constraints, and the settings of
``flow/grade_130.tcl`` on top of the flow's. These take the die, the macro
places and the signal pins from the A step's floorplan, and give the clock
schedule of section 14.4. The spares go into the grade's routed database as
into the A step's (section 11).

14.2 Memory reads
-----------------

The worst setup path of run signoff-11 (+0.384 ns at 8.333 ns) is a logic
path of the lane, from ``held_valid`` to ``access_cost[10]``, both under the
lane's clock gate (launch at 2.015 ns, capture at 1.713 ns plus the period).
The 1.3 layout therefore meets about 7.95 ns. Timed at 7.692 ns with the
grade's constraints, it misses by 0.257 ns on that path, by 0.205 ns on the
address of a set controller memory, and by 0.052 ns on the read of the first
lexicon memory. The read paths are the ones that a clock schedule serves.

The table below gives each memory kind's read at the slow corner. The access
is the Liberty's clock to output at a clock slew of 0.25 ns, which the tree
builder aims at, and 10 fF of load, without variation. The budget is the
period less the setup uncertainty, the access with 5% of variation, and the
capture register's setup time, for a memory clock that arrives with its
capture register's clock.

=================== ============================ ========= ========== =========
Macro               Memories                     Access    Capture    Budget at
                                                           setup      7.692 ns
=================== ============================ ========= ========== =========
2P_512x32           score, two                   6.65 ns   0.32 ns    0.14 ns
1P_512x64           lexicon, two; LM arcs        6.51 ns   0.31 ns    0.29 ns
1P_512x32           lattice                      6.47 ns   0.32 ns    0.33 ns
1P_256x64           set controller, eight        5.26 ns   0.34 ns    1.60 ns
1P_256x32           LM back-off                  5.23 ns   0.32 ns    1.63 ns
=================== ============================ ========= ========== =========

The budget must also carry the wire from the macro's pins, the clock
variation on the part of the tree that the macro and its capture register
do not share (5% early and late, less the common-path credit) and any
lateness of the macro's clock. In the 1.3 layout the first lexicon memory's
clock arrives 0.044 ns after the registers' mean, and its read misses. The
four kinds with budgets under 0.4 ns are therefore the candidates for an
early clock.

14.3 Memory inputs and offsets
------------------------------

An early memory clock takes the same time from every path into the macro:
address, data, enables and write mask. The table below gives, for each
memory of the 1.3 layout timed at 7.692 ns, the clock arrival against the
mean of the registers' (1.977 ns, slow corner, with variation), the worst
read and input setup slacks and the worst input hold slack at the fast
corner (``scripts/macro_paths.tcl``). All figures are in ns.

=========================== =========== =========== =========== ===========
Memory                      Clock       Read        Input       Hold, fast
=========================== =========== =========== =========== ===========
``u_score_in`` 0 and 1      -0.131,     +0.146,     +3.348,     +0.072,
                            -0.156      +0.168      +3.073      +0.084
``u_lattice``               -0.149      +0.247      +2.641      +0.097
``u_lex_store`` 0 and 1     +0.044,     -0.052,     +1.627,     +0.097,
                            -0.038      +0.169      +0.912      +0.121
``u_lm_unit`` arcs          +0.010      +0.135      +0.965      +0.105
``u_lm_unit`` back-off      -0.001      +1.618      +0.905      +0.135
``g_set[0]``, four          +0.034 to   +1.292 to   +0.082 to   +0.080 to
memories                    +0.054      +1.402      +0.611      +0.096
``g_set[1]``, four          -0.054 to   +1.317 to   -0.205 to   +0.081 to
memories                    +0.007      +1.404      +0.304      +0.103
=========================== =========== =========== =========== ===========

The offsets come from the grade's own first layout, synthesized, placed,
repaired and routed at 7.692 ns with no schedule (run grade-1), because the
repair at the grade's period changes the input paths and the tree. Each
memory's offset gives its read 0.35 ns of slack: it is the memory's clock
offset in that layout less what its read lacks of 0.35 ns, with the 5% of
variation divided out, since the schedule measures nominal arrivals. The
table below gives the derivation (slow corner, with variation, in ns, but
the offset).

=========================== =========== =========== ===========
Memory                      Clock,      Read,       Planned
                            grade-1     grade-1     offset
=========================== =========== =========== ===========
``u_score_in`` 0            -0.152      +0.157      -0.33
``u_score_in`` 1            -0.110      +0.107      -0.34
``u_lattice``               -0.126      +0.334      -0.14
``u_lex_store`` 0           +0.076      +0.041      -0.22
``u_lex_store`` 1           -0.033      +0.271      -0.11
``u_lm_unit`` arcs          +0.073      +0.181      -0.09
=========================== =========== =========== ===========

The inputs of these memories kept at least 2.09 ns of setup slack in run
grade-1, so an offset and a landing up to 0.2 ns early leave them over
1.4 ns. At the fast corner the tree's buffers are about 0.54 times as slow,
so an offset gives the memory's input hold about half its value, less what
the slower clock edge of a higher net adds to the macro's hold time. No hold
result is taken from the schedule until the hold repair after it shows it.
Both clock pins of a two-port score memory (port A written from the score
input, port B read by the lanes) move together.

The set controller memories keep their clocks: their reads have over 1.2 ns
to spare, while their addresses and enables carry cycle 7 of the set
controller (section 7.2) and missed at 7.692 ns in the 1.3 layout. A later
clock for them would need a delay cell in the tree and would take the same
time from the hold of those inputs, which already have delay cells for hold.
The repair at the grade's period closed them in run grade-1 (worst input
+0.816 ns). The LM back-off memory has margin both ways.

The two logic paths that missed at 7.692 ns in the 1.3 layout, the lane's
access cost (-0.257 ns, a capture clock 0.12 ns ahead of the launch under
one gate) and the set controller's address (-0.205 ns), and the LM unit's
next address (the arcs memory's input, +0.965 ns) are left to synthesis and
repair at the grade's period, with the first layout as the gate: run
grade-1 met them all (worst setup +0.026 ns at sign-off, on a token feed
path). Had one missed there, the next step would have been to balance the
capture leaf under its gate, and then an RTL patch (the issue's route).

14.4 Clock schedule
-------------------

The tree builder balances every sink of a clock. Right after the tree and
the AXI root matching, before the setup and hold repair,
``flow/clock_schedule.tcl`` moves each clock pin of each scheduled memory up
its own tree: it tries the pin's leaf net and each net toward the root,
measures the pin's nominal slow-corner arrival with the placement's wire
estimate, and keeps the latest net whose arrival is not later than the
registers' mean plus the offset (0.03 ns of tolerance), so that the read gets
at least its slack. A net qualifies with a clock slew of at most 0.3 ns and
an arrival no earlier than the latest register leaf less the memory window;
where no qualifying net is early enough, the earliest of them is kept. It
finds the macros by their master and never takes a net driven by a clock
gate or the clock port, only nets of the tree's buffers below them, so the
gating stays as synthesized and no gate drives a memory wire. It adds no
cell, and a leaf buffer that drove only the moved pin is removed. The tree
levels are about 0.2 ns apart, so a pin lands up to 0.2 ns before its
target. The script reports each pin's target and arrival and the registers'
mean and latest arrival after the moves, which load the higher nets. No
later stage repairs clock nets.

The skew limit of 0.6 ns counts every clock pin, the memories' included. It
is split into a share of 0.30 ns for the register leaves and a window of
0.55 ns below the latest register leaf for the memory pins, which keeps
0.05 ns for routing. Both are measured on nominal arrivals at the slow
corner, as the clock check measures them. ``scripts/check_clock.tcl``
reports the register leaves, the memory pins and each memory's offset apart,
and fails on a skew over 0.6 ns, on register leaves over their share and on
a memory pin outside its window; it fails on a copy of the layout with a
lexicon memory's clock pin on the root net (``make clock-shares-fault``).

No hand trunk is built toward the token block. The binding logic paths of
the 1.3 layout (the lane's access cost, the set controller's cycle 7) start
and end under one clock gate, so launch and capture share the tree down to
the gate's first buffer, and the timer's common-path credit on them was
0.12 to 0.13 ns. A trunk of the core tree would lengthen the shared part of
paths between blocks, which have slack, and not that of these paths. The
README keeps the hand trunk open.

14.5 Ports
----------

The port delays stay in ns, because the neighbours' clock to output and the
wires do not shrink with this block's clock. The table below gives the
budgets at 7.692 ns, derived as in section 7.2.

================================= ==================================== ==========
Path                              Derivation                           Budget
================================= ==================================== ==========
score input to its register       7.692 - 3.3 - 0.25                   4.14 ns
register to ``score_ready``       7.692 - 3.3 - 0.25                   4.14 ns
``lat_ready`` to output register  7.692 - 4.2 - 0.25                   3.24 ns
register to ``lat_*`` output      7.692 - 4.5 - 0.25                   2.94 ns
AXI input or output               15.384 - 7.5 - 0.25                  7.63 ns
scan ports in functional mode     7.692 - 3.3 - 0.25                   4.14 ns
================================= ==================================== ==========

Every port has a register beside its pin (section 9), so the port paths
keep more than 2 ns. The AXI domain keeps its tree matched to the core
tree's mean latency within 0.1 ns. A path between the two domains is timed
at one core period with no exception, from a core edge to the next AXI edge
or from an AXI edge to the next core edge, because the core side of the
handshake changes on any core edge. The two trees share no buffer, so the
variation of both counts in full.

15 Square derivative
====================

15.1 Targets
------------

The derivative ``vdec_square`` places the decoder into a near-square slot of
a second chip. The acoustic-model engine lies along the block's south edge,
the host interconnect along its east edge and the pad ring's clock divider at
its southwest corner. The block is the same decoder: the release RTL (the set
hash patch of section 10), the same function, testbench and cases, 15
memories and two lanes, at the A step's 120 MHz constraints. The outline,
the pin edges and all that follows from them are its own. The A step, the
B step and the 130 MHz grade stay as released.

The table below gives the targets where they differ from the A step's.
Clocks, uncertainty, variation, port budgets, maximum transition, IR drop,
routing layers, hold, power, cell count, spares and throughput are those of
the A step.

=================================== ==============================================
Target                              Derivative ``vdec_square``
=================================== ==============================================
outline                             at most 4,240,000 um2, width over height from
                                    0.95 to 1.05, 52% starting utilization over
                                    the core
score stream                        south edge
lattice stream and AXI4-Lite        east edge
clocks, resets, test and scan       south edge at its west end
clock insertion and skew            3.0 ns and 0.6 ns over every clock pin of a
                                    clock, memory pins included; the AXI tree
                                    aligned with the core tree as in the A step
placed cells besides spares         about 30,000, at most 31,500, counted by class
                                    beside the A step's
=================================== ==============================================

The derivative is a configuration of the layout flow. ``make square`` runs
the same stages with ``GRADE=square`` into ``build/gsquare``: synthesis of
the release RTL with the A step's constraints, then the settings of
``flow/grade_square.tcl`` on top of the flow's. These square the outline,
name the pin edges and hand the macro placement to
``flow/macros_square.tcl``, which finds the memories by master and instance
path with the A step's procedures (``flow/macro_place.tcl``) and computes
every place from the core and the channel heights.

15.2 Outline
------------

The outline is sized as in section 9.2, at an aspect ratio of 1. The table
below derives it from the netlist of the release RTL.

============================== ===================================== ==============
Quantity                       Derivation                            Value
============================== ===================================== ==============
standard-cell area             scan-inserted netlist                 0.498 mm2
macro area                     as section 9.2                        1.626 mm2
core area                      (0.498 + 1.626) / 0.52                4.085 mm2
core, 1:1                      sqrt(4.085) both ways, on the rows    2,019.84 x
                               and tracks                            2,022.30 um
die                            core and a 10 um margin, on the site  2,040.00 x
                               and row grid                          2,044.98 um
                                                                     (4.172 mm2,
                                                                     aspect 0.998)
============================== ===================================== ==============

15.3 Macro arrangement
----------------------

The A step's arrangement needs 2,880 um from west to east: the west zone,
the spine and two memory columns with a gap. A square of the same area is
2,020 um wide, so the memories are arranged again. The memories are 784 um
wide at most, so two columns, one at each side of the core, leave a spine
of 450 um in the middle. Every memory keeps the rules of section 9.3: R0
(pins south) or MX (pins north), a 20 um keep-out on the pin edge, a 10 um
gap and a blockage where two rows meet back to back.

The data flow sets the rows. Scores enter from the south and are read by
both lanes, tokens move between the lanes and the set controllers, and the
lexicon, LM and lattice memories serve the lanes, the loader and the host.
The table below gives the regions from south to north.

================= ==================================================================
Region            Contents
================= ==================================================================
score channel     along the south edge; the score input, its pins under the spine,
                  the clock and reset pins and the test pins at the west end
score memories    lane 0 in the west column and lane 1 in the east one, R0 facing
                  the score channel, each at the spine side of its column
set 0 channel     set controller 0 between the lower (MX) and upper (R0) memories of
                  its bank 0 and bank 1, way 0 in the west column and way 1 in the
                  east one
set 1 channel     set controller 1 between its memories in the same order
model channel     LM unit, lexicon store, loader, AXI slave and lattice writer
                  between the lexicon memories (MX) and the memories under the north
                  edge (R0): LM arc and back-off memory side by side in the
                  northwest, lattice buffer in the northeast corner
spine             both lanes, crossbar, token feed and frame control, from the score
                  channel to the model channel
================= ==================================================================

The score memories sit under the token rows, back to back with them, so
that the score channel is the only one open to the south edge. The lattice
buffer takes the northeast corner so that its writer and the host pins
meet at the east end of the model channel, which the loader shares with
the lexicon and LM memories that it fills. The back-off memory is shorter
than the LM arc memory and stands flush with the north edge, so the model
channel widens under it.

15.4 Channels
-------------

The memories block Metal1 to Metal4, so every net between two channels
runs through the spine, and a net from the spine enters a channel at its
middle rather than at its west end, as in the A step. The channels share
the height that the memories leave in proportion to the signal nets that
end in them, none below 120 um, as in section 9.3. On the square core this
height is 2,022.30 - 219.77 - 4 x 118.78 - 2 x 191.34 - 3 x 10 = 914.73 um.
The first floorplan took the A step's counts for the set and model
channels and an estimate of 250 nets for the score channel. Its placement
(run square-1) was counted twice with ``scripts/channel_wires.py``: by the
place of each cell, as section 9.3 counts the A step, and by the unit of
each cell (``--by-unit``), with the regions of section 15.3 and each cell
that synthesis left without a unit name in the region of most of its
neighbours. A count by place follows the floorplan that it is taken on,
because the placer fills whatever channel it is given, so the channels are
sized by the count by unit. The table below gives the counts and the
heights that they give.

============== ========== ========== ========== ============ ============
Channel        A step     By place   By unit    First        Adopted
============== ========== ========== ========== ============ ============
score          250        287        101        120.0 um     120.0 um
set 0          319        769        621        133.9 um     178.2 um
set 1          864        1,174      905        362.5 um     259.7 um
model          711        874        1,244      298.3 um     356.9 um
============== ========== ========== ========== ============ ============

The model channel gains the AXI slave, the loader and the lattice writer,
which the A step keeps in its west zone. The two set controllers are the
same unit, and their counts by unit differ by the cells without a unit
name that the count assigns to one or the other; the heights keep the
measured counts. The score memories are placed on the next row above the
score channel's height, so that it keeps its 120 um, and every other row
snaps down by less than a row (3.78 um). The A step's set 0 channel is
119.36 um as placed, so the floorplan check holds every pin edge to the
minimum less one row.

The spine is 2,019.84 - 2 x 784.48 = 450.88 um wide. Metal2 and Metal4 give
it 450.88 / 0.48 x 1.45 = 1,362 north-south tracks. By unit, 1,244 nets end
in the model channel, of which 949 come from the spine and 295 from the
channels south of it, so up to about 1,240 nets cross the lexicon row
inside the spine, besides the spine's own wires. The global route of the
adopted floorplan (run square-3) left 3 tracks over capacity on 3 gcell
edges, at the spine's east edge beside the token and lexicon rows, and
used 17.8% of the routing resources.

15.5 Pins
---------

The table below gives the pin plan by edge. No macro lies within 40 um of
the south edge, and the east edge is closed only beside the token, lexicon
and lattice memories, which stand flush with it.

=========================== ====== ====== ===================================================
Ports                       Pins   Edge   Span
=========================== ====== ====== ===================================================
``clk``, ``axi_aclk``,      4      south  from 30 um east of the core's west edge, 9.6 um apart
``rst_n``, ``axi_aresetn``
``scan_*``, ``test_mode``   18     south  east of the clock pins to the middle of the west
                                          column
``score_*``                 67     south  under the spine, 40 um clear of both score memories
``lat_*``                   35     east   level with the model channel, 20 um clear of the
                                          lexicon and lattice memories
``axi_*``                   114    east   as the lattice stream
=========================== ====== ====== ===================================================

The spans start from the macros as placed on the rows. The host span is
the model channel less 20 um at each end, 316.9 um in the adopted
floorplan, 2.1 um a pin on Metal3.

15.6 Clock
----------

Both clocks enter at the southwest corner. The tree builder grows each tree
from its pin (section 6.1 and the A step's settings), and the AXI root is
padded to the core tree's mean latency as in the A step. The farthest
sinks are the lattice buffer and the registers at the east end of the
model channel, 2,010 + 2,045 = 4,055 um from the clock pins by Manhattan
distance, against 4,300 um from the A step's pins to its northeast corner.
The A step reached 2.00 ns of insertion and 0.39 ns of skew over every pin
of ``clk`` (release 1.4), so the derivative is expected at about 2.0 ns and
0.4 ns, inside 3.0 and 0.6 ns. At the A step's skew aim of 0.1 ns the tree
builder balanced the square's tree to 95 ps with two more levels and 897
leaf buffers, at 2.38 to 2.47 ns, and the latest register reached 3.1 ns
after global route (run square-2). The derivative's aim is 0.22 ns, the
one that the builder reports as leaving room, which gave 1.83 to 2.13 ns
and 298 ps with 488 leaf buffers (run square-3). That looser tree left
five register clock pins at 154 ps of slew at the typical corner, over
sign-off's 150 ps, so the derivative's tree also aims at 0.22 ns of slew,
which gave 1.73 to 1.94 ns, 209 ps and 206 ps at the registers (run
square-4). The AXI root is moved beside its pin before the pads are
matched, because the tree builder left it 800 um from the pin and the
routed port wire made the AXI tree 0.2 ns late (run square-3). Sign-off's 5% variation acts on the clock
paths after their last common buffer, at most about 1.8 ns each for a path
that joins the two ends of the tree, so it costs such a path up to
2 x 0.05 x 1.8 = 0.18 ns.

15.7 Power grid
---------------

The grid is the A step's (``flow/pdn.tcl``): Metal1 rails, TopMetal1 and
TopMetal2 straps 3 um wide at a 75.6 um pitch, and Metal5 straps at a 15 um
pitch over the memories' Metal4 supply columns. The TopMetal2 straps run
east-west and are fed at both die edges (``scripts/power_sources.py``,
written to ``signoff/vdec_square.power.toml``). On the square the grid
carries 27 straps a net of 2,040 um against 19 of 2,881 um, so each strap
carries 19/27 of the A step's current over 0.71 of its length. The spine,
which holds about 44% of the cell area, lies at the middle of every strap,
1,020 um from both feed points, so the drop there is expected up to the A
step's 0.16%, far below 3%.

15.8 Ports and expected figures
-------------------------------

The port budgets are those of section 7.2, counted from the mean clock
arrival at the registers. The score pins lie under the spine and their
registers beside them. The lattice outputs start at the northeast corner,
the tree's farthest point, where a register's clock may arrive about
0.2 ns after the mean, so ``lat_*`` outputs keep about 8.333 - 4.5 - 0.25 -
0.2 - 0.4 - 0.3 = 2.7 ns (clock, clock to output, wire). Every port path
keeps more than 2 ns.

The reset copies stay where the placer puts them (section 6.2). The first
copy clears the score input in the score channel and the loader and
lexicon store in the model channel, so its clear net spans about 2.0 by
1.8 mm, against about 1.2 by 1 mm in the A step. Its recovery and removal
are timed by the project's reset check on the routed layout.

The spine feeds each channel at its middle and no memory pin lies farther
than a memory's width from it, so the signal wires are expected shorter than the A step's
2.944 m, and the workload power within 0.5 mW of the A step's 23.6 mW,
with the same clock gates, flops and memories. The scan chains are stitched
over the new placement as in the A step, eight chains, the last of them on
``axi_aclk``.

15.9 Results
------------

The derivative signed off with SIGNOFF PASS (run signoff-13). The table
below sets the plan's expectations beside the results.

================================= ======================== ========================
Figure                            Plan                     Result
================================= ======================== ========================
clock insertion, skew             about 2.0 ns, 0.4 ns     1.827 ns, 0.261 ns
static IR drop                    up to 0.16%              0.109%
``lat_*`` output setup            about 2.7 ns             +2.832 ns
routed wire length                below the A step's       3.18 m, 7% above the A
                                  2.97 m                   step's
workload power                    within 0.5 mW of         23.95 mW, 0.36 mW above
                                  23.6 mW
================================= ======================== ========================

The wires are longer because the lanes in the spine reach memory rows from
the south edge to the north edge, 800 um down to the score memories and
1,000 um up to the lexicon and LM memories, where the A step's spine met
its score and lattice memories sideways. The channels of the A step were
longer, but each was entered from one end by fewer nets (run square-1).
