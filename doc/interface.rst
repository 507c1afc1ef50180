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

Each reset is asserted asynchronously and released synchronously inside the
block, two cycles of its own clock after the pin rises. A reset must be held
low for at least four cycles of its own clock. The effect of each reset alone
is given in the table below.

============ ==================================================================
Reset        Effect
============ ==================================================================
rst_n        The decoder is idle, the lanes and queues are flushed and the
             token store is unusable until the next utterance start.
             ``score_ready`` and ``lat_valid`` are low while the reset is
             active. After the release the score input discards beats up to
             and including the next beat with ``score_last`` set, and the
             lattice stream starts on a whole record (entries of a record that
             was cut are not sent). The lexicon and language-model memories
             keep their contents. Score frames and lattice entries held in the
             block are lost. AXI accesses to core resources (section 3) get
             SLVERR and have no effect from the fall of ``rst_n`` until at
             most four ``axi_aclk`` cycles after its rise. An access that
             starts in the fifth cycle after the rise or later is served.
axi_aresetn  The AXI slave is idle and ``axi_awready``, ``axi_wready``,
             ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low while
             the reset is active. BEAM, START_STATE and LM_SEED return to their
             defaults. The core runs on with the configuration that it sampled
             at utterance start. An access that had not been answered when the
             reset fell may or may not have taken effect.
============ ==================================================================

The block accepts a transfer on a port only while the logic behind it is out
of reset. ``scan_en`` and ``test_mode`` must be 0 in functional use.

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
decoded. The input takes at most one beat every two cycles. After every
release of ``rst_n``, power-on included, the input discards beats up to and
including the next beat with ``score_last`` set, because it cannot know
whether the engine was in the middle of a frame; the engine therefore sends
one beat with ``score_last`` set, or a whole frame that is discarded, after a
core reset. Frames are decoded
in the order in which they were completed, whether or not an utterance was
active when they arrived.

2.4 Lattice stream
------------------

Every record is two 32-bit entries, sent in order, the second with
``lat_last`` set. ``lat_data`` and ``lat_last`` hold while ``lat_valid`` is set
and ``lat_ready`` is low. Records are numbered from 0 at each utterance start
in the order in which they are sent; the number wraps at 65,536. The formats
are given in section 5.

3 Registers
===========

3.1 Map
-------

The register map is listed in the table below. Addresses are byte addresses;
``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are ignored. Bits not listed read
as 0 and are ignored on writes. The column Side gives the clock domain that
holds the register: core registers are core resources.

======= ============ ===== ===== ============ ================================
Address Name         Type  Side  Reset        Fields
======= ============ ===== ===== ============ ================================
0x0000  ID           RO    AXI   0x564401LL   [31:16] 0x5644, [15:8] version 1,
                                              [3:0] LANES (LL in the reset)
0x0004  CONTROL      WO    core  .            [0] START, [1] END
0x0008  STATUS       RO    core  0x0          [0] ACTIVE, [1] END_PENDING,
                                              [2] DONE
0x000C  FRAMES       RO    core  0x0          [15:0] frames decoded
0x0010  BEAM         RW    AXI   0x00000400   [15:0] beam
0x0014  START_STATE  RW    AXI   0x0          [10:0] lexicon state,
                                              [23:16] LM state
0x0018  LM_SEED      RW    AXI   0x0          [8:0] LM hash seed
0x001C  LM_MISSES    RO    core  0x0          [15:0] word ends dropped
0x0020  COLLISIONS   RO    core  0x0          [15:0] slot collisions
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
word, with the staged low half. Reading either half reads the memory and
returns that half. The staging register is cleared by a core reset.

3.2 Responses
-------------

Responses are OKAY (``2'b00``) or SLVERR (``2'b10``). An access that gets
SLVERR has no effect, and a read that gets SLVERR returns 0. SLVERR is given
to:

* an access to an address that is in neither table,
* a write with ``axi_wstrb`` other than ``4'hF``,
* a write to a read-only register,
* an access to a core resource while the core is in reset (section 2.2),
* an access to a model window while STATUS.ACTIVE is 1,
* a CONTROL write that sets both bits, START while ACTIVE is 1, or END while
  ACTIVE is 0 or END_PENDING is 1.

A CONTROL write of 0 gets OKAY and has no effect. CONTROL reads as 0.

3.3 Commands and status
-----------------------

START clears the token store (256 cycles), clears FRAMES, LM_MISSES,
COLLISIONS, TOKENS, DONE and the record number, samples BEAM, START_STATE and
LM_SEED, inserts the start token and sets ACTIVE. END sets END_PENDING. The
end scan runs once the decoder is between frames, no complete score frame is
held, and the score input is at a frame boundary (no beat of an unfinished
frame taken). When the final record has been written to the lattice buffer,
ACTIVE and END_PENDING fall and DONE is set.

The counters LM_MISSES and COLLISIONS saturate at 0xFFFF. FRAMES counts the
frames decoded since START and wraps at 65,536. TOKENS is the number of valid
tokens read in the last frame or end scan.

4 Ordering and concurrent requests
==================================

The outcome of every case in which requests meet on one address or resource is
given in the table below.

=========================== ===================================================
Case                        Outcome
=========================== ===================================================
updates to one token slot   The slot ends the frame holding the lowest of all
                            updates that reached it in the total order (cost,
                            lexicon state, LM state, word, backpointer),
                            whatever their order, lane or delay. The lattice
                            does not depend on arrival order.
bank conflicts              Free order. Lanes and the LM unit may wait for a
                            bank; only the cycle count changes.
LM walks                    Free order. Two walks run interleaved and finish in
                            any order; the tokens that they produce are slot
                            updates like any other.
COLLISIONS                  Counts each update that found a valid token of
                            another key in its slot. With several updates of
                            different keys in one slot the count depends on
                            their order; it is at least 1 for every slot that
                            received two keys and at most the number of
                            updates.
model write while decoding  SLVERR, no effect (section 3.2).
write and read pending      The slave serves one access at a time. When a
together on AXI             write (address and data both received) and a read
                            are pending in the same cycle, the write is served
                            first.
AW before W, or W before AW Either order; the write starts when both are held.
utterance start while       START gets SLVERR. Frames held in the score buffer
ACTIVE, frames buffered     are not discarded by START.
core reset during access    SLVERR, no effect (section 3.2).
AXI reset during access     The access may or may not take effect.
=========================== ===================================================

5 Record formats
================

Records are written when the token feed reads tokens, in frame order and, in
each frame, in slot order, followed by the frame record. The end scan writes
its word records, its frame record and then the final record. The formats are
listed in the table below. ``frame`` is the frame number (0 for the first frame
after START, the number of decoded frames for the end scan). Costs are
normalized costs (specification, section 3.5).

========== ============================================= =======================================
Record     First entry                                   Second entry (``lat_last`` = 1)
========== ============================================= =======================================
word       [31:30] 0, [29:28] 0, [27:16] word,           [31:16] frame, [15:0] backpointer
           [15:0] cost                                   that the token carried
frame      [31:30] 1, [29:16] 0, [15:0] offset           [31:16] frame, [15:0] tokens read
final      [31:30] 2, [29:24] 0, [23:16] LM state,       [31:16] frame, [15:0] backpointer
           [15:0] cost                                   of the best token
========== ============================================= =======================================

A backpointer of 0xFFFF means none. The best token of the end scan is the first
token in slot order with the lowest normalized cost, and the final record gives
its backpointer after the substitution of section 3.5 of the specification.
With no token in the end scan the final record has LM state 0, cost 0xFFFF and
backpointer 0xFFFF.
