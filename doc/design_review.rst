.. ============================================================================
.. design_review.rst    Review of the plan: findings and their fixes
.. ============================================================================

=====================
Plan review findings
=====================

1 Result
========

The plan was reviewed twice by reviewers who took no part in it and had only
the requirements and the plan. They worked concrete cases through it and
reported each fault with its failing case. The first review, before design
work, gave findings 1 to 11. The second, of the design as built, gave findings
12 to 17, each of which held for the signed-off RTL. The plan changed by those
fixes was reviewed again in the same way and gave findings 18 to 22: a set
hash that sent every key of a small model to one set controller, an END
written in the cycle of a frame start, an access cut by a core reset, AXI
handshake outputs that were not low during the reset pin, and a wrong bound on
backpointer age. The plan changed again for two lanes, the region reset copies
and the floorplan sized by its nets, and a third review of the changed
specification and interface gave findings 23 to 29: an SLVERR rule that the
extra reset stage broke, two gaps in the AXI reset text, two imprecise
two-lane outcomes, a reset region wider than stated and figures of the
floorplan derivation. Release 1.1 changed the plan for power and area
without an RTL change, and a fourth review of the changed sections (6.1,
6.3, 6.4, 7.4, 9.1, 9.2 and 9.4) gave findings 30 to 37: channel heights
left at the 1.0 core, the RTL gates said to drive their registers directly,
a minimum bank width that its own table did not derive, counts on two bases,
the padding of each release, a clear statement that left out the AXI side,
reset pins in test mode, and cell counts that disagreed. Release 1.2 adds
finding 38, a function fault of the set hash that the accuracy report
showed, and fixes it with a new hash that goes into the signed-off layout as
an ECO. A review of release 1.2's layout and records gave findings 39 to 44:
a clock leaf net that the ECO's route freed, a setup loss on an untouched
path whose cause was not examined, a table figure that no run gave, a count
of moved cells that disagreed with sign-off's, a B-step route that could
move other nets, and a layout with no spare cell. The plan was fixed for
every finding. Release 1.4 adds the 130 MHz speed grade, whose plan
(specification, section 14) changes the clock architecture. A fresh review
of that section, with the requirements and the grade's limits, worked the
reads and writes of each memory kind, hold at the memory inputs with the
offsets, the skew sum, variation on the trees' non-common parts, scan shift
and the AXI domain at 65 MHz through it from the Liberty, without a timer,
and gave findings 45 to 54: a skew sum that its own split could exceed,
offsets not derived for each memory, logic misses at the grade's period
with no plan, an order of the schedule and repair left open, cross-domain
paths said to be timed on shared edges, a reach under the clock gates not
shown, a hold gain stated at the slow corner's value, the two clock pins of
the score memories, access figures taken at a sharper clock than the tree
gives, and an input slack claim that left out the landing tolerance. The
plan was fixed for every finding before the grade's last layout. Release
1.5 adds the square derivative, whose plan (specification, section 15)
arranges the memories, channels, pins, clock entry and power grid again. A
fresh review of that section, with the requirements and a dry floorplan,
worked the area and pin counts, channel capacity against net counts, the
clock path to the farthest memory, the port paths at the new edges, the AXI
alignment, IR drop, and scan order through it, and gave findings 55 to 61:
channel counts taken from the A step's geometry, a spine crossing that left
out the spine's own wires, two port figures, an IR estimate for an even
load, spans computed before the rows snap, a reset region that the square
stretches, and a cell limit that the plan did not state. The table
below gives every finding, its severity, the fix now
in the specification, and the testbench run (``+test=NAME``), model check or
flow run that covers it. Runs are described in the testbench
(``tb/vdec_tb.sv``) and in ``runs/``, and the model checks in ``model/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Word-end walks stall the lanes: 2,400 arcs a frame, one in ten a word end, depths 0 to 2 at two cycles a probe give at least 1,680 cycles a frame against 1,500.
     - high
     - Word-end arcs go to an LM queue and the lane goes on; two interleaved walks; the LM unit is a crossbar requester; each bank arbitrates locally behind a short queue; the workload states its beam pass rate.
     - bench ``workload`` (FIGURE frame_cycles, goal lane_cycles); cycle model report ``model/cycle_report.txt``
   * - 2
     - Equal-cost updates to one key depend on arrival order, so a one-cycle stall changes the lattice.
     - high
     - An update replaces the stored token only when it is lower in the total order cost, lexicon state, LM state, word, backpointer; forwarding uses the same order.
     - bench ``tie``
   * - 3
     - Utterance start and end undefined: frame 1 finds no token, the last word tokens never write records, and the offsets never leave the block.
     - high
     - START inserts a start token (backpointer 0xFFFF); END scans the last bank and writes a final record; each frame writes a frame record with its offset.
     - bench ``utterance``, and every run that compares frame and final records
   * - 4
     - A core reset in mid-frame shifts every later frame; a reset between the two entries of a record misaligns the host.
     - high
     - ``score_last`` and ``lat_last``; after a core reset the score input discards up to the next ``score_last`` and the lattice starts on a whole record.
     - bench ``reset_core``
   * - 5
     - ``scan_en`` held by case analysis in both modes leaves its paths untimed, and ``scan_out`` has no budget in ``func``.
     - high
     - In ``shift`` only ``test_mode`` is held and ``scan_en`` is timed as an input; the test ports have 3.3 ns in ``func``.
     - sign-off timing in both modes; ``signoff run --early`` in CI
   * - 6
     - The back-off walk is unbounded: a word that misses at the root follows the root's own back-off entry for ever.
     - medium
     - Seeded slot hash with two slots a level, at most three levels (six probes); a root miss drops the token and counts in LM_MISSES.
     - bench ``backoff``
   * - 7
     - SRAM hold is 1.0 and 0.9 ns at the slow corner; a 0.5 ns clock lead still misses and breaks the skew limit.
     - medium
     - Corrected hold figures; bit masks tied high; SRAM clocks balanced with the register leaves; hold cells budgeted at up to 6% of cell area.
     - run route-1 and ``make signoff`` (``scripts/check_clock.tcl``): 1,251 hold buffers, 2.5% of the cell area; clk insertion 2.36 ns and skew 0.27 ns over register and memory clock pins
   * - 8
     - The B-step budget rests on unenforced slews: about 600 long X1 nets pass 1.2 ns and fail 0.8 ns.
     - medium
     - The A-step flow repairs maximum transition to 0.8 ns at every repair step, the last on the routed wires.
     - ``scripts/check_slew.tcl`` in ``make signoff``: the A-step layout holds the flow's 0.8 ns target after the repair on the routed wires, worst 0.676 ns (run signoff-8), and 0.643 ns after the B-step ECO, whose sign-off passes the 0.8 ns limit (run eco-1). The pending row of 0.834 ns on three pins from run signoff-5 was dropped in run signoff-8. Nets held constant by tie cells are left out of the project's check
   * - 9
     - Lattice pins over the lattice buffer cannot be reached.
     - medium
     - The lattice buffer sits off the north edge and no pin lies on an edge span that a macro touches.
     - CI floorplan check (``make place-check``), seen failing once on a moved pin
   * - 10
     - Registered ready inputs repeat transfers.
     - medium
     - Each ready input also enables its own channel's output register.
     - bench ``backpressure``
   * - 11
     - Lane count chosen against throughput: one lane needs 2,400 cycles against 1,500.
     - medium
     - The throughput goal is per lane (frame cycles times lanes at most 3,000).
     - locked goal lane_cycles; trial synthesis record in ``runs/``
   * - 12
     - A noisy frame, in which every arc of every active token adds more than BEAM to a cost normalized to the previous best, fails the beam test everywhere and loses the utterance.
     - high
     - Each frame's threshold is the cost of the best ordinary arc of the previous frame's best token plus BEAM, found by a probe through lane 0 before the scan. Both beam tests use it.
     - bench ``lanes,then=noisy``, its second part (arcs of the noisy frame 1,200 or more above BEAM 1,000), with the traceback compared with the model's exact store
   * - 13
     - Resets asserted asynchronously change SRAM address and enable registers (address hold 0.9 ns) and loader command registers between clock edges, which corrupts a macro or a command. Timing analysis checks only the release.
     - high
     - Both edges of each reset pass through a two-stage synchronizer in its own domain. Reset must be held four cycles with the clock running, and the SLVERR window is restated. The layout flow times the flops' clear arcs from the synchronizers into memories, clock-gate enables, ports and the other domain, and the loader takes a whole command in one cycle.
     - reset timing bench (``make reset-timing``, seen failing with ``make reset-timing-fault``), the reset runs of the bench, and the clear-arc timing check on the routed design (``make reset-check``, seen failing with ``make reset-check-fault``)
   * - 14
     - 16-bit record numbers reach 0xFFFF (none) after about 546 frames and then wrap, so the host ends the traceback early or follows the wrong record.
     - high
     - Records are numbered modulo 65,535, and a token whose backpointer is 32,768 records old writes a continuation record first. The host follows the latest record with the number.
     - bench ``records`` (over 65,535 records, traceback through a continuation); model check of numbering and continuation ages 32,767 and 32,768
   * - 15
     - END does not say which score frames belong to the utterance, so a frame that is complete, partly received or in the engine when END is written is lost or decoded in the wrong utterance.
     - high
     - CONTROL [31:16] gives the utterance's frame count. The decoder starts exactly that many frames and holds later ones for the next START. A count below the frames started gets SLVERR.
     - bench ``utterance`` (END before the frames arrive, and after the next utterance's first frame is complete) and ``axi_errors`` (END count below the frames started)
   * - 16
     - A token whose slot holds another key is dropped when it costs more, so about a quarter of the tokens inside the beam are lost at the specified load, and no count shows it.
     - medium
     - Two-way sets of sorted tokens with a set hash, two set controllers, and EVICTIONS in place of COLLISIONS. The model checks recognition against an exact store.
     - bench ``sets`` (EVICTIONS within the model's range, a path that a one-way store loses), and the model's accuracy report
   * - 17
     - After every core reset the score input discards up to the next ``score_last``, so a complete frame sent after a reset between frames is lost.
     - medium
     - The input counts beats from zero after a release. The cut remainder of a frame is discarded as a short frame.
     - bench ``reset_core`` (a frame sent right after a reset between frames is decoded)
   * - 18
     - A lexicon under 512 arcs with every state on an even arc gives pair bit ``lex[0] ^ lex[9]`` = 0 for every key, so every token goes to set controller 0, half of the token macros stay unused and a frame of 600 tokens evicts at least 88.
     - high
     - The set hash takes ``lex[9:1]`` with the LM bits reversed, so that ``lex[1]`` and ``lm[0]`` set the pair bit. For each LM state it is one to one on the lexicon states below 512.
     - model checks of the hash bit by bit and of every set reached by a small lexicon; regenerated cases ``workload`` (512 sets, no eviction), ``sets`` and ``lattice_full``; accuracy report, compiler layout under 512 arcs (previous hash 238 of 600 tokens on one set controller, current hash 600 on both)
   * - 19
     - END written in the cycle in which a frame starts has no stated outcome: the plan does not say whether that frame belongs to the ending utterance or whether END is accepted.
     - high
     - A start is decided one cycle before it is made. END is judged against the frames started before it, and one whose count equals them cancels the start, which stays held for the next utterance.
     - bench ``utterance``: END of 0 raced against a frame start, one ``clk`` cycle earlier each step, in both phases of the score input; the cancelled start is reached twice and covered, and the run fails on the mutants ``end_cancel_never`` and ``end_start_same_cycle`` (verification, sections 1.5 and 2.3). ``axi_errors`` covers END before, during and after the frames
   * - 20
     - A model write in flight when the core reset asserts can commit in the loader while the AXI side already samples the reset, so its response does not say whether it took effect.
     - medium
     - The interface states that such an access may or may not take effect, whatever its response. Accesses answered once the reset pin has been low four AXI cycles get SLVERR and have no effect.
     - interface, section 2.2 and section 4
   * - 21
     - AXI4 requires BVALID and RVALID low while ARESETn is low, but the handshake outputs fell only with the synchronized reset, two edges after the pin.
     - medium
     - The five handshake flops are cleared asynchronously from the pin and released through the synchronizer. Every other AXI register keeps the synchronized reset.
     - bench ``reset_axi``
   * - 22
     - The stated bound on backpointer age, 32,768 records plus one frame's records, is exceeded when a path is read at the start of one frame and at the end of the next.
     - low
     - The bound is 32,767 records plus the records of two frames, about 4,100, still far below 65,535.
     - specification, section 3.6
   * - 23
     - A model write in flight when ``rst_n`` falls in the second ``clk`` cycle of an ``axi_aclk`` cycle commits in the loader at the second core edge, while the slave answers SLVERR at the fifth AXI edge, over four AXI cycles after the fall; the interface said such a late answer has no effect. With the region copy this holds without metastability.
     - medium
     - The interface ties the outcome to the edge of acceptance: an access accepted at the third AXI edge after the fall or later gets SLVERR and has no effect; one accepted earlier and still in flight may take effect whatever its response, and its SLVERR can appear up to the fifth edge.
     - interface, sections 2.2 and 4; bench ``reset_core``: fourteen model writes cut by a core reset at successive ``clk`` phases, one of them committed at the second core edge (OKAY at the fifth AXI edge, word written, which the outcome rule allows); the edge table of the interface and specification section 6.2 now except the answer to an access accepted before the third edge. The mutant ``loader_request_kept`` fails the run one phase later, since at the second-edge commit any outcome is allowed (verification, section 1.6)
   * - 24
     - If the slave's own logic read the five handshake flops that the ``axi_aresetn`` pin clears, a pin falling just before an edge could change its state one edge before its own registers clear, and a write could commit to a mixed address.
     - medium
     - Already so in the RTL and now stated in the specification (section 6.2): the five pin-cleared flops drive only the ports, and the slave's logic reads copies with the same inputs, which the AXI copy clears.
     - specification, section 6.2; sign-off's crossing check (the pin reaches only these five flops, which drive only ports); bench ``reset_axi``
   * - 25
     - A lane update and an LM walk of word 0 for the same key at equal cost: the total order keeps the lower backpointer, not the lane's update as the interface said.
     - low
     - The row says that the update lower in the total order stays: the lane's unless the walk's word is also 0.
     - interface, section 4; the model decides by the total order (model tests over arrival orders)
   * - 26
     - Two updates from both lanes that each insert a new key: the second reads one cycle after the first and the third two cycles later, so a set controller serves one such update every two cycles, not one a cycle.
     - low
     - The interface says at most one update a cycle, and an update that changes its set holds the controller a second cycle.
     - interface, section 4; cycle model (set busy cycles)
   * - 27
     - The spine's reset copy also clears the loader and the score input, which sit in the west zone, so its clear net is not local to its registers as the specification said.
     - low
     - The specification names the region spine and west zone and gives its measured recovery and removal slack; no RTL change, since the paths have +4.4 ns and +0.44 ns.
     - run signoff-7 (sign-off timing); specification, section 6.2
   * - 28
     - An AXI reset or a BEAM write right after START could change BEAM before a sampling that the interface listed after the 256-cycle clear.
     - low
     - The RTL samples BEAM, START_STATE and LM_SEED in the cycle in which the core takes START; the interface now says so.
     - interface, section 3.3; bench ``reset_axi``: the case decoded again with BEAM, START_STATE and LM_SEED written right after START's response, and once more with ``axi_aresetn`` falling a quarter cycle after the slave takes START; the mutant ``config_sampled_after_clear`` fails it. A sampling up to two ``clk`` cycles after the core takes START cannot be told apart at the ports (verification, section 1.7)
   * - 29
     - Figures of the floorplan derivation: channel height 562.5 um on a core of 1,440.2 um instead of 562.38 um on the row grid, 306 instead of 308 nets across the north rows, and an access-time margin of under 1 ns stated for every memory where only the score memory has 0.84 ns.
     - low
     - Figures corrected in sections 4.2 and 9.3.
     - specification, sections 4.2 and 9.3; the flow derives the heights itself (``flow/macros.tcl``)
   * - 30
     - The channel heights of section 9.3 split the 1.0 core height of 1,440.18 um; on the 1.1 core of 1,428.84 um they overrun the free height by 11.34 um.
     - medium
     - Section 9.3 gives the split on the 1.1 core (551.04 um: 120, 236.46 and 194.58 um) beside the 1.0 one. The flow derives the heights itself, so the layout was right.
     - run signoff-9 (floorplan log: 120.0, 236.5 and 194.6 um); specification, section 9.3
   * - 31
     - Section 6.1 said the clock gates drive their registers directly, but one RTL gate of a lane feeds about 130 inferred gates, far past any slew limit without a tree.
     - medium
     - The text says that the builder puts a sub-tree of eight sinks a leaf behind each RTL gate and that only the inferred gates drive their flops directly.
     - run signoff-9 (sign-off's electrical and clocks checks, clock-pin slew within limits); specification, section 6.1
   * - 32
     - By the table of section 6.4 a set of three bits already gains area and clock load, so the table did not derive the four-bit minimum, and "a bank of at least four" clashed with gates of four or five flops.
     - low
     - The text says that three bits would also gain, that four keeps a bit in hand for the gate's own check and tree node, that three was not tried, and how synthesis splits a set (718 gates of four or five flops, 3 of three).
     - specification, section 6.4; synthesis register record of run signoff-9
   * - 33
     - Section 6.4 gave 3,405 gated bits and 297 + 124 ungated bits, against 3,404 gated and 333 ungated enable registers in its table.
     - low
     - The text says that the synthesis report counts bits before mapping, including one register not built with an enable, and the table counts registers by name.
     - specification, section 6.4
   * - 34
     - The padding of each release was unclear: 1.0's 80 padding cells were all on core roots, and the flow sets an option against tree balancing while the text credits balancing for the missing padding.
     - low
     - Section 6.1 gives the padding of each release (1.0: 80 core, none at the AXI root; 1.1: none in the core, 9 at the AXI root) and says that the option only stops a tree from waiting to spare hold cells.
     - specification, section 6.1; runs signoff-8 and signoff-9 (cell classes)
   * - 35
     - Section 7.4 said every clear passes ``rst_n`` in test mode, but AXI clears pass ``axi_aresetn`` and five handshake flops take the pin directly.
     - low
     - The text names each domain's pin and the five flops.
     - specification, sections 6.2 and 7.4
   * - 36
     - In test mode a reset pin that changes while the clocks run reaches the inferred gates' enables through the clear arcs, which neither mode times, so a gate could clip a clock pulse.
     - low
     - Section 6.3 requires the tester to change the reset pins in test mode only while both clocks are stopped.
     - specification, section 6.3; not checked by a run (listed as open)
   * - 37
     - Cell counts disagreed: section 1 still gave about 37,400 cells, section 9.1 credited the tie sharing for a rise in synthesis buffers, a trial count stood beside the placed count without saying so, and the 1.0 scan-enable leaves held 5.4 pins, not about six.
     - low
     - Section 1 gives 29,386 cells (run signoff-9), the class table credits no section for the synthesis buffers, the trial counts are named as trials with the 1.0 scan-enable tree, and 6.3 gives 5.4 pins.
     - specification, sections 1, 6.3 and 9.1
   * - 38
     - With four arcs in every state (states on multiples of four arcs below arc 512, LM states 0 to 16), the 1.1 hash gives ``s[0]`` and ``s[8]`` the same term ``lm[0]``, so the pair bit and the top slot bit move together, and ``lex[4:2]`` and ``lm[7:5]`` share ``s[3:1]``. A steady frame reaches 255.8 of 512 sets and keeps 500.9 of 599.6 tokens (83.5%); with LM states 0x20 j the sets keep 227.7 (38.0%). Accuracy report of release 1.1, four-arc and even-lm rows, which were shown and not checked.
     - high
     - Release 1.2 changes the set hash to a fixed XOR function of rank 9 on every aligned layout, one to one on the lexicon states below 512 for a fixed LM state, 17 XOR2 a copy (specification, sections 3.1 and 8). The four-arc and even-lm layouts keep 100.0%, and the eight-arc and odd-lm layouts, fixed before the choice, 100.0% and 96.4%. The change is a patch of the frozen RTL (``eco/set_hash.patch``) and goes into the signed-off 1.1 layout as a functional ECO (specification, section 10).
     - accuracy report, every row checked (``make accuracy``; ``make accuracy-fault`` fails with the 1.1 hash); model tests of the hash; own mutants ``hash_wrong_bit``, ``hash_dropped_term``, ``hash_old_lanes`` and ``hash_old_everywhere``, all killed (verification, section 2.3); run signoff-10
   * - 39
     - The set hash ECO's route released a leaf net of the core clock tree and routed it again (``clknet_leaf_56_clk``, run signoff-10), so the frozen clock tree did not keep its wires. A new cell (an A22OI of the patch) had been legalized with a pin under the clock net's Metal2, and a route violation then named the clock net, which the route freed; two gated clock nets were freed the same way and kept their wires by chance.
     - medium
     - Every ECO route holds every clock net and the power grid, also where a violation names them; only a leaf net whose pins a change joins is opened, and the run names it. Before the new cells are legalized, every free site under a held Metal1 wire or a clock net's Metal2 wire gets a fixed dummy cell, so no new cell lands under a held wire (specification, section 10.1). The set hash ECO was run again with this rule: no clock net was routed again.
     - ``make func-frozen``, which now fails on any clock net routed again with unchanged pins and fails on the layout of run signoff-10; run signoff-11
   * - 40
     - The lane access-cost path lost 0.089 ns of setup slack in the set hash ECO (+0.437 to +0.348 ns, run signoff-10), although the ECO touched none of its cells or its last net, and the cause was not examined.
     - low
     - A run compares the path in both layouts with sign-off's constraints (``make func-path-compare``). In release 1.2, three data nets of the path gained 6 to 10 fF of coupling from nets that the ECO reconnected (the D nets of ``u_lm_unit.out_lm[1,4,6]``, routed anew beside them), which cost 0.085 ns; the launch and capture clocks came 0.022 and 0.019 ns later through coupling onto the clock nets that both share, which nearly cancels. The clock leaf of finding 39 is on neither clock path, so it was not the cause. With every clock net held, release 1.3 reads +0.384 ns: the reconnected nets still couple onto the data nets (0.044 ns) and onto the shared clock nets, whose wires are held but gain 56 fF of coupling from new neighbours (launch 0.030 ns and capture 0.022 ns later). Holding the clock gave back 0.036 ns and not the rest. The slack is met, and the layout is not changed for it.
     - run signoff-11 (``build/func/lane_compare.txt``, figures in its record)
   * - 41
     - The README's 1.2 column gave "1 edge by 1 track, free tracks (repair)" for global route overflow, which no run record gives, while the 1.1 database is rebuilt unchanged.
     - low
     - The row now gives what the 1.1 global route stage (stage 7, which releases 1.2 and 1.3 rebuild unchanged) reports: 8 gcell edges over the adjusted capacity by 9 tracks in all, each with free tracks, and none short of tracks; the ECO stages route incrementally and report no overflow.
     - run signoff-11 (stage 7 log); README, section 1
   * - 42
     - The README gave "0 moved" for the set hash ECO while sign-off reported ``cells_moved=8``: eight resized cells that the legalizer shifted.
     - low
     - The ECO count puts each cell once under the largest of its changes (added, removed, moved, resized in place), so a shifted resized cell counts as moved, and it counts spares put to use. The README gives sign-off's figures beside the project's count.
     - ``make func-check`` and ``make eco-check``; runs signoff-11 and eco-5
   * - 43
     - The B step's route may move wires of other nets (run eco-4), since its repair and route were not held as the set hash ECO's was.
     - medium
     - The B step changes metal and via layers only: it rewires free hold spares and routes the changed nets alone with every other route held (specification, section 12); sign-off's frozen check of the B step keeps ``base_layers``.
     - run eco-5 (sign-off's frozen check with ``base_layers``)
   * - 44
     - The 1.2 layout has no spare cell, so a late fix or a stepping needs new base layers: the B step of run eco-4 added 109 cells and resized 16, which changes every mask.
     - high
     - Release 1.3 puts 877 spare cells into the routed A step: 69 logic groups, each logic cell within 150 um of a whole group, and 34 hold and slew spares beside the memory inputs of least hold margin (specification, section 11). The B step is a metal-only stepping on them (section 12), and a metal-only functional change is scripted (section 13).
     - ``make spares-check`` (fails with the west groups taken out), ``make spares-frozen``; runs signoff-11 and eco-5
   * - 45
     - With the 1.3 tree's register spread (0.39 ns) and a memory pin landing 0.1 ns before a target of the registers' mean less 0.30 ns, the skew over every pin reaches 0.64 ns, over the 0.6 ns limit; the split took the offset from the mean and the memory share from the earliest register, and the mean was a figure with variation.
     - high
     - The register leaves get a share of 0.30 ns, and each memory pin a window of 0.55 ns below the latest register leaf, both on nominal slow-corner arrivals as the clock check measures them; the schedule takes no net outside the window, and the clock check fails on either share (specification, section 14.4).
     - ``scripts/check_clock.tcl`` (fails with a lexicon memory's pin on the root net, ``make clock-shares-fault``); runs grade-4 and signoff-12
   * - 46
     - One offset of -0.30 ns for six memories was not derived for each: in the 1.3 layout at 7.692 ns only the first lexicon memory's read missed (-0.052 ns), and a move is worth its own size, not 0.30 ns.
     - medium
     - Each memory's offset gives its read 0.35 ns of slack, from its clock offset and read slack in the grade's first layout (run grade-1), the variation divided out, and the pin takes the latest net that is not later than its target (section 14.3).
     - runs grade-1, grade-3 and grade-4 (``scripts/macro_paths.tcl``)
   * - 47
     - The three misses of the 1.3 layout at 7.692 ns were the lane's access cost (-0.257 ns, capture clock 0.12 ns ahead of launch under one gate), a set controller address (-0.205 ns) and the first lexicon read (-0.052 ns); the schedule serves only the last, and the plan gave the others no figure or next step.
     - high
     - The grade's first layout, synthesized and repaired at 7.692 ns with no schedule, is the gate: it met all three (worst setup +0.026 ns at sign-off, on a token feed path); the next steps, had one missed, are stated (section 14.3).
     - run grade-1 (sign-off's timing on it)
   * - 48
     - The plan did not say whether the schedule runs before or after the setup and hold repair, which would have sized delay cells for balanced arrivals or left the inputs' loss unrepaired; a moved pin also loads its new net and delays its other sinks, and a later clock-net repair could buffer the new branch.
     - medium
     - The schedule runs right after the tree and the AXI root matching, before the setup and hold repair; it reports the registers' mean and latest arrival after the moves, and no later stage repairs clock nets; the arrivals are reported after the tree and as routed (section 14.4).
     - runs grade-4 and signoff-12 (schedule table of the tree stage, clock check on the routed layout)
   * - 49
     - Paths between the core and AXI domains were said to be timed on the shared edges of the two clocks; they are timed at one core period, from a core edge to the next AXI edge and back, and the core side changes on any core edge, so a two-cycle exception would be false.
     - medium
     - Section 14.5 states one core period with no exception and no shared buffer between the trees; the worst slacks between the domains are reported by ``scripts/macro_paths.tcl``.
     - runs grade-4 and signoff-12
   * - 50
     - The lattice and LM arcs memories sit behind clock gates; the plan let a pin move up to a gate's output net, where a macro branch of 18 to 47 fF takes the gate's slew past 0.3 ns and delays every register behind the gate.
     - medium
     - The schedule takes only nets of the tree's buffers below a gate or the port, never the gate's or the port's own net (section 14.4); the lattice memory moved one level under its gate's first buffer and the LM arcs memory one level.
     - run grade-4 (schedule table)
   * - 51
     - An offset of 0.30 ns at the slow corner is about 0.16 ns at the fast corner, where the tree's buffers are about 0.54 times as slow, and a slower edge on a higher net raises the macro's hold time; the plan claimed 0.30 ns of hold gain.
     - low
     - Section 14.3 states about half the offset at the fast corner and takes no hold result from the schedule before the hold repair after it.
     - run signoff-12 (hold at both corners)
   * - 52
     - The two-port score memory has two clock pins (A written from the score input, B read by the lanes) with no arc between them; the plan moved 'the clock pin' of each memory.
     - low
     - Both pins move together, to the same net, and the clock check reports each (sections 14.3 and 14.4).
     - run grade-4 (schedule table), ``scripts/check_clock.tcl``
   * - 53
     - The access figures of the plan were taken at a clock slew of about 0.1 ns; at the tree's 0.25 ns the two-port memory's access is 6.65 ns and its read budget 0.14 ns, not 0.20 ns; section 7.2 gave older figures for the same quantity.
     - low
     - Section 14.2 gives the access at a clock slew of 0.25 ns and 10 fF, and section 7.2 points to it.
     - specification, sections 7.2 and 14.2
   * - 54
     - The plan's claim of at least 0.6 ns of input slack after the move fell to 0.55 ns for the lexicon 1 and LM arcs memories once a landing 0.1 ns early was counted.
     - low
     - The offsets now come from the grade's first layout, whose memory inputs kept at least 2.09 ns; section 14.3 states over 1.4 ns with a landing up to 0.2 ns early.
     - runs grade-1 and grade-4
   * - 55
     - The channel split rested on the A step's counts by place on run signoff-6, whose spine took in the west zone with the host logic and whose north channel held nets of the A step's own geometry; the estimate of 250 nets for the score channel had no derivation. The first floorplan gave set 0 133.9 um for several hundred nets and set 1 362.5 um.
     - medium
     - The first placement of the derivative is counted by unit (``scripts/channel_wires.py --by-unit``), which does not follow the floorplan, and the channels take those counts: 120.0, 178.2, 259.7 and 356.9 um (section 15.4).
     - runs square-1 (counts by place and by unit) and square-3 (global route)
   * - 56
     - The spine's 1,362 north-south tracks were set against 553 nets; every net between the model channel and the rows south of it crosses the lexicon and set 1 rows inside the spine, about 570 to 745 of them, and the spine's own logic adds 300 to 430 more, 64 to 86% of the tracks.
     - medium
     - Section 15.4 gives the crossing from the counts by unit (up to about 1,240 nets across the lexicon row) and the global route's outcome instead of a margin; the spine keeps its width.
     - run square-3 (3 tracks over on 3 gcell edges at the spine's east edge, 17.8% usage)
   * - 57
     - The ``lat_*`` figure of 0.9 ns subtracted the full 2.0 ns clock arrival, while port delays count from the mean arrival, so the path keeps about 2.7 ns; the 300 um from the score pins to the score memories was really 608 to 1,090 um.
     - low
     - Section 15.8 counts from the mean arrival and drops the distance.
     - sign-off of ``vdec_square`` (port paths)
   * - 58
     - The IR estimate halved the A step's 0.16% for a load spread along each strap, while the spine, 44% of the cell area, lies at the straps' middle, 1,020 um from both feed points.
     - low
     - Section 15.7 expects up to the A step's 0.16%.
     - sign-off of ``vdec_square`` (IR drop)
   * - 59
     - The channel heights and pin spans were computed before the macros snap onto the rows: the score channel came out at 117.18 um against its 120 um minimum, and the host span ended 18.56 um from the lattice buffer against 20 um.
     - low
     - The score memories go to the next row above the channel's height and the spans start from the placed macros; the floorplan check holds every pin edge to the minimum channel less one row (the A step's set 0 channel is 119.36 um as placed) and fails on a copy with a memory moved to half the minimum channel from the one it faces and a cell between back-to-back memories.
     - runs square-3 (floorplan check), ``make square-place`` (place-check-fault)
   * - 60
     - The first reset copy clears the score input in the score channel and the loader and lexicon store in the model channel, so its clear net spans about 2.0 by 1.8 mm, and section 6.2's rule that a copy is placed with the registers that it clears does not hold for it.
     - low
     - Section 15.8 states the span and leaves the copies where the placer puts them, as the A step does; recovery and removal are timed by the reset check.
     - sign-off of ``vdec_square`` (``scripts/check_reset_timing.tcl``)
   * - 61
     - Section 15.1 did not state the cell limit: the A step's target is about 30,000 placed cells besides spares, the derivative's at most 31,500, and whether spares count was left open.
     - low
     - Section 15.1 gives at most 31,500 placed cells besides spares, counted by class beside the A step's.
     - cell classes of ``vdec_square`` (``make square-checks``)
