.. ============================================================================
.. interface.rst    Ports, registers and record formats of vdec
.. ============================================================================

==========================
Bonny-VDEC block interface
==========================

1 Overview
==========

The ``vdec`` block decodes speech frames. The acoustic-model engine streams
frames of 512 acoustic scores into it, the host loads the lexicon and language
model and starts and ends utterances over AXI4-Lite, and the block returns a
lattice of records on a second stream. Everything that is visible at the ports
is specified here, so that the block can be verified from this document alone.
The decoding rules themselves are given in the specification (section 3) and
referred to here by name.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the table below. Every output comes straight from a
register. Every input lands in a register near its pin, and a ready input also
enables the output register of its own channel.

============== ===== ===== ========== ==========================================
Port           Dir   Width Clock      Function
============== ===== ===== ========== ==========================================
clk            in    1     .          core clock, 120 MHz
axi_aclk       in    1     .          AXI clock, 60 MHz, divided from clk
rst_n          in    1     async      core reset, active low
axi_aresetn    in    1     async      AXI reset, active low
score_valid    in    1     clk        score beat valid
score_ready    out   1     clk        score beat accepted
score_data     in    64    clk        four 16-bit scores
score_last     in    1     clk        last beat of a frame
lat_valid      out   1     clk        lattice entry valid
lat_ready      in    1     clk        lattice entry accepted
lat_data       out   32    clk        lattice entry
lat_last       out   1     clk        second entry of a record
axi_awvalid    in    1     axi_aclk   write address valid
axi_awready    out   1     axi_aclk   write address ready
axi_awaddr     in    16    axi_aclk   write byte address
axi_wvalid     in    1     axi_aclk   write data valid
axi_wready     out   1     axi_aclk   write data ready
axi_wdata      in    32    axi_aclk   write data
axi_wstrb      in    4     axi_aclk   write byte strobes
axi_bvalid     out   1     axi_aclk   write response valid
axi_bready     in    1     axi_aclk   write response ready
axi_bresp      out   2     axi_aclk   write response
axi_arvalid    in    1     axi_aclk   read address valid
axi_arready    out   1     axi_aclk   read address ready
axi_araddr     in    16    axi_aclk   read byte address
axi_rvalid     out   1     axi_aclk   read data valid
axi_rready     in    1     axi_aclk   read data ready
axi_rdata      out   32    axi_aclk   read data
axi_rresp      out   2     axi_aclk   read response
scan_en        in    1     both       scan shift enable, 0 in functional use
test_mode      in    1     static     test mode, 0 in functional use
scan_in        in    8     both       scan chain inputs (chain 7 on axi_aclk)
scan_out       out   8     both       scan chain outputs, 0 in functional use
============== ===== ===== ========== ==========================================

2.2 Clocks and resets
---------------------

The rising edges of ``axi_aclk`` coincide with every other rising edge of
``clk``. Paths between the two domains are synchronous.

Each reset pin is synchronized to its own clock for both edges and registered
once more for each region of the block. The internal reset asserts at the
third rising edge of the clock after the pin falls and releases at the third
rising edge after the pin rises, in all regions of the domain at once. The
third edge is nominal, and metastability of the first synchronizer stage may
add one edge. A reset must be held low for at least four cycles of its own
clock with that clock running, at power-on too. With ``test_mode`` at 1 the
pin drives the internal reset directly. The effect of each reset alone is
given in the table below.

============ ==================================================================
Reset        Effect
============ ==================================================================
rst_n        The decoder is idle, the lanes and queues are flushed and the
             token store is unusable until the next utterance start.
             ``score_ready`` and ``lat_valid`` are low while the internal
             reset is asserted. After the release the score input counts beats
             from zero, as at any frame start (section 2.3), and the lattice
             stream starts on a whole record (entries of a record that was cut
             are not sent). The lexicon and language-model memories keep their
             contents. Score frames and lattice entries held in the block are
             lost. An AXI access to a core resource (section 3) that is
             accepted at the third rising edge of ``axi_aclk`` after
             ``rst_n`` falls or later, until the window ends, gets SLVERR and
             has no effect. One accepted earlier may be served normally. An
             access accepted earlier and not answered when the core reset
             asserts (a model write, for example) may or may not take effect,
             whatever its response, because the commit in the core and the
             AXI side's sampling of the answer are not tied together. Its
             answer, SLVERR or OKAY, can appear as late as the fifth edge
             after the fall. The
             window ends at most four ``axi_aclk`` cycles after the rise, and
             an access accepted at the fourth rising edge of ``axi_aclk``
             after the rise or later is served.
axi_aresetn  The AXI slave is idle. ``axi_awready``, ``axi_wready``,
             ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low while
             ``axi_aresetn`` is low at the pin and stay low until the internal
             reset releases. The ready outputs first rise at the next edge of
             ``axi_aclk``. BEAM, START_STATE and LM_SEED return to their
             defaults. The core runs on with the configuration that it sampled
             at utterance start. An access that had not been answered when the
             reset fell may or may not have taken effect.
============ ==================================================================

The table below gives the rising edge of the port's clock, counted from the
pin change, at which the ports see each reset. An access is accepted at the
edge at which the slave takes its read address, or the later of its write
address and write data. Where the edge depends on the phase, the first value
holds for a pin change in the first ``clk`` cycle of an ``axi_aclk`` cycle and
the second for one in the second ``clk`` cycle.

=================================================== ============ ========== ==============
Event at the ports                                  Clock        Nominal    With
                                                                            metastability
=================================================== ============ ========== ==============
last score or lattice transfer after ``rst_n``      ``clk``      3rd        4th
falls
first score or lattice transfer after ``rst_n``     ``clk``      5th        6th
rises
first edge from which every response to a core      ``axi_aclk`` 4th or 5th 5th
resource is SLVERR, after ``rst_n`` falls, but the
answer to an access accepted before the 3rd edge
first edge from which every access to a core        ``axi_aclk`` 3rd or 4th 4th
resource accepted there is served, after ``rst_n``
rises
first AXI handshake after ``axi_aresetn`` rises     ``axi_aclk`` 5th        6th
=================================================== ============ ========== ==============

The block accepts a transfer on a port only while the logic behind it is out
of its internal reset. ``scan_en`` and ``test_mode`` must be 0 in functional
use.

2.3 Score stream
----------------

A frame is 128 beats. Beat ``b`` carries the scores of the pdfs ``4b`` to
``4b+3``, with pdf ``4b`` in ``score_data[15:0]`` and pdf ``4b+3`` in
``score_data[63:48]``. Scores are unsigned costs. ``score_last`` must be set
on beat 127 and only there.

A frame is complete when 128 beats have been taken and the last of them has
``score_last`` set. A beat with ``score_last`` set before beat 127 ends a short
frame, which is discarded. If beat 127 lacks ``score_last``, the input discards
beats up to and including the next beat with ``score_last`` set. The block holds
two complete frames; ``score_ready`` stays low while both are held and not yet
decoded. The input takes at most one beat every two cycles. Frames are decoded
in the order in which they were completed, whether or not an utterance was
active when they arrived.

After every release of ``rst_n``, power-on included, the input counts beats
from zero. A complete frame sent after the release is kept, so the engine
needs no extra beat. The remainder of a frame that the reset cut is shorter
than 128 beats and is discarded as a short frame, and a run of more than 128
beats without ``score_last`` is discarded up to its next ``score_last``, as
above.

2.4 Lattice stream
------------------

Every record is two 32-bit entries, sent in order, the second with
``lat_last`` set. ``lat_data`` and ``lat_last`` hold while ``lat_valid`` is set
and ``lat_ready`` is low. ``lat_valid`` stays set until the entry is taken,
except at a core reset (section 2.2), and does not wait for ``lat_ready``. The
formats are given in section 5.

Records are numbered from 0 at each utterance start in the order in which they
are sent, frame, continuation and final records included, modulo 65,535. The
record after number 0xFFFE is number 0, and 0xFFFF never numbers a record.
A backpointer ``n`` in a record names the latest record numbered ``n`` that
was sent before it, and 0xFFFF names none. The block keeps every backpointer
at most 32,767 records plus the records of two frames (about 4,100) old,
using continuation records (specification, section 3.6). That is far below
65,535, so this rule is never ambiguous. The
host finds the words of the best path by following the final record's
backpointer through word and continuation records until it reaches 0xFFFF.

3 Registers
===========

3.1 Map
-------

The register map is listed in the table below. Addresses are byte addresses;
``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are ignored. Register bits not
listed read as 0 and are ignored on writes. The column Side gives the clock
domain that holds the register: core registers are core resources.

======= ============ ===== ===== ============ ================================
Address Name         Type  Side  Reset        Fields
======= ============ ===== ===== ============ ================================
0x0000  ID           RO    AXI   0x564401LL   [31:16] 0x5644, [15:8] version 1,
                                              [3:0] LANES (LL in the reset)
0x0004  CONTROL      WO    core  .            [0] START, [1] END,
                                              [31:16] FRAMES_END
0x0008  STATUS       RO    core  0x0          [0] ACTIVE, [1] END_PENDING,
                                              [2] DONE
0x000C  FRAMES       RO    core  0x0          [15:0] frames decoded
0x0010  BEAM         RW    AXI   0x00000400   [15:0] beam
0x0014  START_STATE  RW    AXI   0x0          [10:0] lexicon state,
                                              [23:16] LM state
0x0018  LM_SEED      RW    AXI   0x0          [8:0] LM hash seed
0x001C  LM_MISSES    RO    core  0x0          [15:0] word ends dropped
0x0020  EVICTIONS    RO    core  0x0          [15:0] tokens evicted from
                                              sets
0x0024  TOKENS       RO    core  0x0          [15:0] tokens of the last frame
======= ============ ===== ===== ============ ================================

The model windows are listed in the table below. They are core resources.

=============== ========== =====================================================
Addresses       Memory     Layout
=============== ========== =====================================================
0x2000-0x3FFF   LEXICON    64-bit word ``w`` (0 to 1023) at 0x2000 + 8w: arc
                           ``2w`` at +0, arc ``2w+1`` at +4
0x4000-0x4FFF   LM_ARCS    64-bit entry ``e`` (0 to 511) at 0x4000 + 8e:
                           bits [31:0] at +0, bits [63:32] at +4
0x5000-0x53FF   BACKOFF    32-bit entry ``s`` (0 to 255) at 0x5000 + 4s
=============== ========== =====================================================

A write to the low half (+0) of a 64-bit word is held in a staging register,
which both 64-bit windows share. A write to the high half (+4) writes the whole
word, with the staged low half. The staging register keeps its value until the
next low-half write or a core reset, which clears it, so several high-half
writes can use one staged low half. Reading either half reads the memory and
returns that half. A window read returns every bit as written, listed or not;
the decoder ignores the bits that section 2.3 of the specification does not
list.

3.2 Responses
-------------

Responses are OKAY (``2'b00``) or SLVERR (``2'b10``). An access that gets
SLVERR has no effect, and a read that gets SLVERR returns 0. SLVERR is given
to:

* an access to an address that is in neither table,
* a write with ``axi_wstrb`` other than ``4'hF``,
* a write to a read-only register,
* an access to a core resource while the core is in reset (section 2.2),
  except that one in flight when the reset asserts may still take effect,
* an access to a model window while STATUS.ACTIVE is 1,
* a CONTROL write that sets both bits, START while ACTIVE is 1, or END while
  ACTIVE is 0 or END_PENDING is 1,
* END with FRAMES_END lower than the number of frames already started in the
  utterance, which is FRAMES, plus one while a frame is being decoded.

A CONTROL write of 0 gets OKAY and has no effect, whatever FRAMES_END holds.
FRAMES_END is ignored with START. CONTROL reads as 0.

3.3 Commands and status
-----------------------

START sets ACTIVE and clears DONE, FRAMES, LM_MISSES, EVICTIONS, TOKENS and
the record number when the core takes it, before START is answered. It then
clears the token store (256 cycles) and inserts the start token. BEAM,
START_STATE and LM_SEED are sampled in the cycle in which the core takes START,
ahead of the clear, so an AXI reset or a register write after START has no
effect on the utterance.

END gives the number ``N`` of frames in the utterance in FRAMES_END and sets
END_PENDING. It may be written at any time while ACTIVE is 1, before, during or
after the arrival of the ``N`` frames. The decoder starts frames of the
utterance until it has started ``N`` of them, and before END it starts every
complete frame. Once ``N`` frames have been started and the last of them has
drained, the end scan runs. With ``N`` = 0 the end scan runs as soon as the
start token has been inserted. Complete frames beyond the ``N``-th stay in the
score buffer and are decoded after the next START, in order. When the final
record has been written to the lattice buffer, ACTIVE and END_PENDING fall and
DONE is set. Up to 515 entries of the utterance, the buffer's 512 and three in
its read stages and output register, can still wait to be sent; the final
record is the last of the utterance.

When the frames of the next utterance follow in the score stream, END must be
accepted before the decoder starts the next frame, or it gets SLVERR because
that frame has been started in this utterance. A host that receives the
response to END before the last beat of frame ``N + 1`` is accepted always
meets this. An utterance has at most 65,535 frames.

The counters LM_MISSES and EVICTIONS saturate at 0xFFFF. FRAMES counts the
frames decoded since START. TOKENS is the number of valid tokens read in the
last frame or end scan whose last record (its frame record, or the final
record) has entered the lattice buffer; it holds during a scan. EVICTIONS
counts every token that leaves a set of the token store during updates
(specification, section 3.4). The clears of the scan and of START do not
count.

4 Ordering and concurrent requests
==================================

The outcome of every case in which requests meet on one address or resource is
given in the table below.

=========================== ===================================================
Case                        Outcome
=========================== ===================================================
updates to one token set    The set ends the frame holding the two keys whose
                            lowest updates are lowest in the total order (cost,
                            lexicon state, LM state, word, backpointer), each
                            with its lowest update, sorted, whatever their
                            order, lane or delay. The lattice does not depend
                            on arrival order.
updates of two lanes to     A set controller takes at most one update a cycle,
one set controller in one   and an update that changes its set holds it for a
cycle                       second cycle. Which lane goes first is free. The
                            sets end as in the row above, so the lattice,
                            FRAMES, TOKENS and
                            LM_MISSES do not depend on it, and EVICTIONS stays
                            within the range of its row. Only the cycle count
                            changes. The same holds for the LM unit and the
                            start token.
the same key from two       Both updates are made, one after the other in
lanes in one cycle          either order. The key keeps the lower of the two
                            in the total order. Both carry word 0, so at equal
                            cost the lower backpointer stays. The update that
                            meets its own key in the set is merged and not
                            counted. One that meets two other keys counts once
                            in EVICTIONS, so the count for the pair is 0, 1 or
                            2, as the order and the other keys of the set give.
the same key from a lane    Either is made first, and EVICTIONS counts as for
and the LM unit in one      two lanes. The LM unit's update carries the word of
cycle                       its walk and the lane's update word 0. At equal
                            cost the update lower in the total order stays:
                            the lane's, so that the token carries no word and
                            no word record is written for it, unless the
                            walk's word is also 0, when the lower backpointer
                            stays. A walk of lower cost keeps its word.
both lanes on one lexicon   One lane reads the memory and the other reads it
memory in one cycle         in a later cycle, in either order. Only the cycle
                            count changes. A model access cannot meet a lane,
                            because it gets SLVERR while ACTIVE is 1.
one lane stalled while the  A lane that waits for a set controller, the LM
other runs                  queue or a lexicon memory keeps its own arcs in
                            order and holds no other lane, whose updates go
                            ahead. The updates of different lanes therefore
                            reach the token store in any order, with the
                            outcome of the rows above.
LM walks                    Free order. Word ends of both lanes enter the LM
                            queue one at a time in either order. Two walks run
                            interleaved and finish in any order, and the
                            tokens that they produce are slot updates like any
                            other.
EVICTIONS                   Counts each token that leaves a set. The count
                            depends on the order of arrival. For each frame it
                            is at least the sum of ``keys - 2`` and at most the
                            sum of ``updates - 2`` over the sets that received
                            more than two keys. Sets with one or two keys never
                            count.
END and score frames        The first ``N`` frames started after START belong
                            to the utterance, whenever END arrives. A frame
                            that is complete, partly received or in the
                            engine when END is written goes to this utterance
                            if it is among them and to the next one otherwise.
END during a frame          END with ``N`` equal to the frames started,
                            counting the frame being decoded, is accepted and
                            the end scan follows the drain of that frame. END
                            with a lower ``N`` gets SLVERR and has no effect.
END in the cycle of a       END is judged against the frames started before
frame start                 it. If ``N`` equals them, the frame that was about
                            to start does not start and stays held for the
                            next utterance. END never gets OKAY with ``N``
                            below the frames actually started.
model write while decoding  SLVERR, no effect (section 3.2).
write and read pending      The slave serves one access at a time. When a
together on AXI             write (address and data both received) and a read
                            are pending in the same cycle, the write is served
                            first.
AW before W, or W before AW Either order; the write starts when both are held.
utterance start while       START gets SLVERR. Frames held in the score buffer
ACTIVE, frames buffered     are not discarded by START.
core reset during access    An access accepted at the third ``axi_aclk`` edge
                            after ``rst_n`` falls or later gets SLVERR and has
                            no effect. An access accepted earlier and still in
                            flight when the reset asserts may or may not take
                            effect, whatever its response (section 2.2).
AXI reset during access     The access may or may not take effect.
=========================== ===================================================

5 Record formats
================

Records are written when the token feed reads tokens, in frame order and, in
each frame, in scan order, followed by the frame record. A token may write a
continuation record and then a word record. The end scan writes its
continuation and word records, its frame record and then the final record.
The formats are listed in the table below. ``frame`` is the frame number (0 for the first frame
after START, the number of decoded frames for the end scan). Costs are
normalized costs (specification, section 3.5).

============ ============================================= =======================================
Record       First entry                                   Second entry (``lat_last`` = 1)
============ ============================================= =======================================
word         [31:30] 0, [29:28] 0, [27:16] word,           [31:16] frame, [15:0] backpointer
             [15:0] cost                                   that the token carried
frame        [31:30] 1, [29:16] 0, [15:0] offset           [31:16] frame, [15:0] tokens read
final        [31:30] 2, [29:24] 0, [23:16] LM state,       [31:16] frame, [15:0] backpointer
             [15:0] cost                                   of the best token
continuation [31:30] 3, [29:0] 0                           [31:16] frame, [15:0] backpointer
                                                           that the token carried
============ ============================================= =======================================

A backpointer of 0xFFFF means none. A continuation record carries a path
whose last record has grown old (specification, section 3.6) and holds no
word. The best token of the end scan is the first token in scan order with the
lowest normalized cost, and the final record gives its backpointer after the
substitutions of section 3.6 of the specification. With no token in the end
scan the final record has LM state 0, cost 0xFFFF and backpointer 0xFFFF.
