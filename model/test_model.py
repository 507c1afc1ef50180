#!/usr/bin/env python3
# ============================================================================
# test_model.py    Hand-worked checks of the reference model
# ============================================================================

import itertools
import os
import random
import sys
import unittest
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vdec_model as vm
import cycle_model
import gen_cases


def empty_tables():
    return [None] * vm.LEX_ARCS, [0] * vm.LM_ENTRIES, [0] * vm.LM_STATES


def put_lm(lm_arcs, seed, state, word, next_state, weight, second=False):
    slot = vm.probe_start(state, word, seed)
    if second:
        slot = (slot + 1) % vm.LM_ENTRIES
    lm_arcs[slot] = vm.lm_entry(state, word, next_state, weight)


class Hashes(unittest.TestCase):

    def test_set_hash(self):
        # lex 0x5A5 = 101 1010 0101, lm 0x0B = 0000 1011
        # s[0] x1^x2^x3^x10 = 0^1^0^1 = 0    s[5] x6^m1 = 0^1 = 1
        # s[1] x2^x9^m0 = 1^0^1 = 0          s[6] x7^m4 = 1^0 = 1
        # s[2] x3^m2^m5 = 0                  s[7] x8^m0^m3^m6 = 1^1^1^0 = 1
        # s[3] x4^m3 = 0^1 = 1               s[8] x0^m1^m4^m7 = 1^1^0^0 = 0
        # s[4] x5^m5 = 1^0 = 1
        s = vm.set_hash(0x5A5, 0x0B)
        self.assertEqual(s, 0x0F8)
        self.assertEqual(vm.pair_of(s), 0)
        self.assertEqual(vm.slot_of(s), 0x7C)
        self.assertEqual(vm.scan_index(s, 1), 0x1F1)
        # lex 0x00A, lm 0x80: s[0] x1^x3 = 0, s[2] x3 = 1, s[7] 0, s[8] m7 = 1
        self.assertEqual(vm.set_hash(0x00A, 0x80), 0x104)
        self.assertEqual(vm.set_hash(0x002, 0x00), 0x001)

    def test_set_hash_bits(self):
        def bit(value, index):
            return (value >> index) & 1
        rng = random.Random(9)
        keys = [(rng.randrange(vm.LEX_ARCS), rng.randrange(vm.LM_STATES)) for _ in range(3000)]
        keys += [(1 << n, 0) for n in range(11)] + [(0, 1 << n) for n in range(8)]
        for lex, lm in keys:
            x = [bit(lex, n) for n in range(11)]
            m = [bit(lm, n) for n in range(8)]
            expected = [x[1] ^ x[2] ^ x[3] ^ x[10],
                        x[2] ^ x[9] ^ m[0],
                        x[3] ^ m[2] ^ m[5],
                        x[4] ^ m[3],
                        x[5] ^ m[5],
                        x[6] ^ m[1],
                        x[7] ^ m[4],
                        x[8] ^ m[0] ^ m[3] ^ m[6],
                        x[0] ^ m[1] ^ m[4] ^ m[7]]
            s = vm.set_hash(lex, lm)
            self.assertEqual([bit(s, k) for k in range(9)], expected, (hex(lex), hex(lm)))
        # lex[11] is not a key bit
        self.assertEqual(vm.set_hash(0x800 | 0x123, 0x45), vm.set_hash(0x123, 0x45))

    def test_one_to_one(self):
        # for a fixed LM state on the lexicon states below 512, and for a
        # fixed lexicon state on the 256 LM states, which share one pair
        for lm in (0x00, 0x01, 0x5A, 0xFF):
            self.assertEqual(len({vm.set_hash(lex, lm) for lex in range(512)}), vm.SETS)
        for lex in (0x000, 0x002, 0x1F0, 0x7FF):
            sets = {vm.set_hash(lex, lm) for lm in range(vm.LM_STATES)}
            self.assertEqual(len(sets), vm.LM_STATES)
            self.assertEqual({vm.pair_of(s) for s in sets}, {vm.pair_of(vm.set_hash(lex, 0))})

    def test_aligned_layouts_use_every_set(self):
        # States on multiples of 2, 4, 8 or 16 arcs (lex[a+6:a] varying) and
        # LM states numbered on a step of 1 to 32 (lm[b+2:b] varying): every
        # set receives exactly two keys of the 1,024, and the pair bit varies
        for low in range(1, 5):
            for step in range(6):
                counts = Counter(vm.set_hash(state << low, context << step)
                                 for state in range(128) for context in range(8))
                with self.subTest(lex_bits=low, lm_bits=step):
                    self.assertEqual(len(counts), vm.SETS)
                    self.assertEqual(set(counts.values()), {2})
                    self.assertEqual({vm.pair_of(s) for s in counts}, {0, 1})

    def test_previous_faults_gone(self):
        # 1.1 put lm[0] into s[0] and s[8] and lm[7:5] onto lex[4:2]: states on
        # multiples of four arcs reached 256 sets, LM states 0x20 j 128
        four = {vm.set_hash(4 * state, lm) for state in range(75) for lm in range(8)}
        even = {vm.set_hash(2 * state, 0x20 * j) for state in range(125) for j in range(8)}
        self.assertGreaterEqual(len(four), 300)
        self.assertGreaterEqual(len(even), 500)

    def test_scan_order(self):
        # slot-major, then pair, then way
        self.assertLess(vm.scan_index(0x001, 1), vm.scan_index(0x002, 0))
        self.assertLess(vm.scan_index(0x000, 1), vm.scan_index(0x001, 0))

    def test_probe_start(self):
        # 0x24 ^ 0x037 ^ 0x140 ^ 0x0F0
        self.assertEqual(vm.probe_start(0x12, 0xA37, 0x0F0), 0x1A3)


class LmWalk(unittest.TestCase):

    seed = 0x155

    def setUp(self):
        lexicon, self.lm_arcs, self.backoff = empty_tables()
        self.backoff[0x10] = vm.backoff_entry(0x20, 7)
        self.backoff[0x20] = vm.backoff_entry(0x30, 11)
        self.backoff[0x30] = vm.backoff_entry(0x30, 5)
        self.backoff[0x40] = 0
        put_lm(self.lm_arcs, self.seed, 0x10, 0x101, 0x41, 3)
        put_lm(self.lm_arcs, self.seed, 0x20, 0x202, 0x42, 4)
        put_lm(self.lm_arcs, self.seed, 0x30, 0x303, 0x43, 6)
        put_lm(self.lm_arcs, self.seed, 0x10, 0x505, 0x45, 9, second=True)
        self.decoder = vm.Decoder(lexicon, self.lm_arcs, self.backoff, 0x400, 0, 0x10, self.seed)

    def test_depth0(self):
        self.assertEqual(self.decoder.walk(0x10, 0x101, 100)[:4], (103, 0x41, 0, 1))

    def test_depth1(self):
        # 100 + 7 back-off, + 4 arc
        self.assertEqual(self.decoder.walk(0x10, 0x202, 100)[:4], (111, 0x42, 1, 3))

    def test_depth2(self):
        # 100 + 7 + 11 back-off, + 6 arc
        self.assertEqual(self.decoder.walk(0x10, 0x303, 100)[:4], (124, 0x43, 2, 5))

    def test_second_slot(self):
        self.assertEqual(self.decoder.walk(0x10, 0x505, 100), (109, 0x45, 0, 2, True))

    def test_root_loop_ends_after_three_levels(self):
        self.assertEqual(self.decoder.walk(0x10, 0x606, 100)[:4], (None, None, 2, 6))

    def test_invalid_backoff(self):
        self.assertEqual(self.decoder.walk(0x40, 0x101, 100)[:4], (None, None, 0, 2))

    def test_saturation(self):
        self.assertEqual(self.decoder.walk(0x10, 0x303, 0xFFF0)[0], 0xFFFF)


class TwoFrames(unittest.TestCase):
    """Start (4, 2) with beam 8 through two frames and the end scan.

    Frame 0: B is the start token; its ordinary arcs cost 3 + 5 and 13 + 1,
    so m is 8 and T is 16 (the word-end arc at 2 is not counted). Arcs 4
    and 5 give (8, 2) at 8 and 14, arc 6 walks word 0x21 at 2 into LM
    state 3 at 6. Frame 1: B is (4, 3) at 6, the offset; its arcs cost 3 + 2
    and 13 + 0, so T is 13. Scan index 4 of (4, 3) comes before 24 of
    (8, 2): word record 1, then (8, 3) at 5 and 13 (equal to T, so it
    passes) with bp 1; arc 6 at 30 fails. (8, 2) at c 2 gives (4, 2) at 6.
    The end scan has offset 5 and reads (4, 2) at c 1 before (8, 3) at c 0,
    so the final record names bp 1.
    """

    def decode(self, beam=8, weight=13):
        lexicon, lm_arcs, backoff = empty_tables()
        lexicon[4] = vm.lex_arc(0, 0, 1, 3, 8)
        lexicon[5] = vm.lex_arc(0, 0, 2, weight, 8)
        lexicon[6] = vm.lex_arc(1, 1, 3, 0, 0x21)
        lexicon[8] = vm.lex_arc(1, 0, 1, 2, 4)
        put_lm(lm_arcs, 0, 2, 0x21, 3, 4)
        backoff[2] = 0
        scores0 = [0x100] * vm.PDFS
        scores0[1:4] = [5, 1, 2]
        scores1 = [0x100] * vm.PDFS
        scores1[1:4] = [2, 0, 30]
        decoder = vm.Decoder(lexicon, lm_arcs, backoff, beam, 4, 2, 0)
        return decoder.run_utterance([scores0, scores1])

    def test_lattice(self):
        result = self.decode()
        expected = [
            (0, 0x40000000), (1, 0x00000001),
            (0, 0x00210000), (1, 0x0001FFFF),
            (0, 0x40000006), (1, 0x00010002),
            (0, 0x40000005), (1, 0x00020002),
            (0, 0x80030000), (1, 0x00020001),
        ]
        self.assertEqual(result["entries"], expected)
        self.assertEqual(result["status"], {"lm_misses": 0, "evictions_min": 0,
                                            "evictions_max": 0, "frames": 2, "tokens": 2})
        self.assertEqual(result["words"], [0x21])

    def test_threshold(self):
        frames = self.decode()["frames"]
        self.assertEqual([frame["stats"]["threshold"] for frame in frames], [16, 13])
        self.assertEqual([frame["stats"]["passed"] for frame in frames], [3, 3])

    def test_threshold_is_inclusive(self):
        frames = self.decode(weight=14)["frames"]
        self.assertEqual([frame["stats"]["passed"] for frame in frames], [3, 2])


class Threshold(unittest.TestCase):

    def setUp(self):
        self.lexicon, lm_arcs, backoff = empty_tables()
        self.lexicon[10] = vm.lex_arc(0, 1, 1, 0, 0x30)
        self.lexicon[11] = vm.lex_arc(0, 0, 2, 10, 20)
        self.lexicon[12] = vm.lex_arc(1, 0, 3, 20, 20)
        self.lexicon[20] = vm.lex_arc(0, 1, 1, 0, 0x30)
        self.lexicon[21] = vm.lex_arc(1, 1, 2, 0, 0x31)
        self.scores = [0] * vm.PDFS
        self.scores[2] = 50
        self.scores[3] = 0xFFF8
        self.tables = (lm_arcs, backoff)

    def threshold(self, lex, beam):
        decoder = vm.Decoder(self.lexicon, *self.tables, beam, lex, 0, 0)
        return decoder.threshold((0, lex, 0, 0, vm.NONE, -1), self.scores)

    def test_ordinary_arcs(self):
        # word-end arc at 0 not counted; 10 + 50 = 60; 20 + 0xFFF8 saturates
        self.assertEqual(self.threshold(10, 1000), (1060, 60, 3))

    def test_no_ordinary_arc(self):
        self.assertEqual(self.threshold(20, 1000), (0xFFFF, 0xFFFF, 2))

    def test_saturation(self):
        self.assertEqual(self.threshold(10, 0xFFC3)[0], 0xFFFF)
        self.assertEqual(self.threshold(10, 0xFFC2)[0], 0xFFFE)

    def test_empty_bank(self):
        decoder = vm.Decoder(self.lexicon, *self.tables, 1000, 10, 0, 0)
        self.assertEqual(decoder.threshold(None, self.scores)[0], 0xFFFF)

    def test_noisy_frame_keeps_best_arc(self):
        # Every arc adds more than beam + 200, yet the best arc passes.
        lexicon, lm_arcs, backoff = empty_tables()
        lexicon[4] = vm.lex_arc(0, 0, 1, 0, 8)
        lexicon[5] = vm.lex_arc(1, 0, 2, 0, 4)
        lexicon[8] = vm.lex_arc(1, 0, 1, 0, 8)
        quiet = [0] * vm.PDFS
        noisy = [1300] * vm.PDFS
        noisy[2] = 1250
        decoder = vm.Decoder(lexicon, lm_arcs, backoff, 1000, 4, 0, 0)
        result = decoder.run_utterance([quiet, noisy, quiet])
        self.assertEqual(result["frames"][1]["stats"]["threshold"], 2250)
        self.assertEqual(result["frames"][1]["stats"]["passed"], 3)
        self.assertEqual(result["end_tokens"], 2)


def token(cost, lex, lm=0, word=0, bp=vm.NONE):
    return (cost, lex, lm, word, bp, -1)


class SetUpdate(unittest.TestCase):

    def test_into_empty_and_sorted(self):
        ways, evicted = vm.set_update([], token(9, 1))
        self.assertEqual((ways, evicted), ([token(9, 1)], 0))
        ways, evicted = vm.set_update(ways, token(5, 2))
        self.assertEqual((ways, evicted), ([token(5, 2), token(9, 1)], 0))

    def test_merge_resorts(self):
        # key 1 drops from 9 to 3 and moves to way 0
        ways, evicted = vm.set_update([token(5, 2), token(9, 1)], token(3, 1))
        self.assertEqual((ways, evicted), ([token(3, 1), token(5, 2)], 0))

    def test_merge_higher_keeps(self):
        ways, evicted = vm.set_update([token(5, 2), token(9, 1)], token(11, 1))
        self.assertEqual((ways, evicted), ([token(5, 2), token(9, 1)], 0))

    def test_third_key_displaces(self):
        ways, evicted = vm.set_update([token(5, 2), token(9, 1)], token(7, 3))
        self.assertEqual((ways, evicted), ([token(5, 2), token(7, 3)], 1))

    def test_third_key_rejected(self):
        ways, evicted = vm.set_update([token(5, 2), token(9, 1)], token(12, 3))
        self.assertEqual((ways, evicted), ([token(5, 2), token(9, 1)], 1))

    def test_total_order_breaks_cost_ties(self):
        # equal cost: lex, then lm, word and bp decide
        ways, evicted = vm.set_update([token(5, 2), token(5, 4)], token(5, 3))
        self.assertEqual((ways, evicted), ([token(5, 2), token(5, 3)], 1))
        ways, evicted = vm.set_update([token(5, 2, bp=7)], token(5, 2, bp=6))
        self.assertEqual(ways, [token(5, 2, bp=6)])

    @staticmethod
    def apply(order):
        ways = []
        evictions = 0
        for update in order:
            ways, evicted = vm.set_update(ways, update)
            evictions += evicted
        return ways, evictions

    def test_every_order(self):
        rng = random.Random(5)
        for _ in range(300):
            updates = [token(rng.randint(0, 3), rng.choice((1, 2, 3, 4)), bp=rng.randint(0, 2))
                       for _ in range(rng.randint(1, 6))]
            outcomes = [self.apply(order) for order in itertools.permutations(updates)]
            counts = [count for ways, count in outcomes]
            least, most = vm.eviction_bounds(updates)
            for ways, count in outcomes:
                self.assertEqual(ways, vm.set_result(updates))
            self.assertEqual(least, min(counts))
            self.assertGreaterEqual(most, max(counts))
            self.assertLessEqual(most, len(updates))


class RecordNumbers(unittest.TestCase):

    def test_modulo_step(self):
        writer = vm.RecordWriter()
        writer.next_number = 0xFFFE
        self.assertEqual(writer.emit("frame", vm.frame_record(0, 0, 0))[0], 0xFFFE)
        self.assertEqual(writer.emit("frame", vm.frame_record(0, 0, 0))[0], 0)
        self.assertEqual(writer.next_number, 1)

    def test_age(self):
        # after 0xFFFE, 0, 1, 2, 3 and 4 the next record is 5
        self.assertEqual(vm.record_age(5, 0xFFFE), 6)
        self.assertEqual(vm.record_age(32867, 100), 32767)

    def read(self, bp, word=0):
        writer = vm.RecordWriter()
        writer.next_number = 32867
        stats = Counter()
        result = writer.read_token((0, 1, 0, word, bp, 7), 3, 9, stats)
        return result, writer, stats

    def test_age_32767_keeps(self):
        result, writer, stats = self.read(100)
        self.assertEqual(result, (100, 7))
        self.assertEqual(writer.entries, [])

    def test_age_32768_continues(self):
        result, writer, stats = self.read(99)
        self.assertEqual(result, (32867, 0))
        self.assertEqual(writer.entries, [(0, 0xC0000000), (1, 0x00090063)])
        self.assertEqual(writer.records[0]["previous"], 7)

    def test_continuation_then_word(self):
        result, writer, stats = self.read(99, word=0x123)
        self.assertEqual(result, (32868, 1))
        self.assertEqual(writer.entries[2:], [(0, 0x01230003), (1, 0x00098063)])

    def test_none_never_continues(self):
        result, writer, stats = self.read(vm.NONE)
        self.assertEqual(writer.entries, [])

    def test_host_rule_across_wrap(self):
        # Word record 0 at number 0; 65,535 frame records later the number 0
        # names the newest record, and the word behind it is still found.
        writer = vm.RecordWriter()
        writer.emit("word", vm.word_record(0x55, 0, 0, vm.NONE), -1, 0x55)
        for _ in range(vm.RECORD_MODULUS - 1):
            writer.emit("frame", vm.frame_record(0, 0, 0))
        number, index = writer.emit("word", vm.word_record(0x66, 0, 0, 0), 0, 0x66)
        self.assertEqual(number, 0)
        writer.emit("final", vm.final_record(0, 0, 0, number), index)
        words, resolved = vm.host_traceback(writer.entries)
        self.assertEqual(words, [0x55, 0x66])
        self.assertEqual(vm.traceback(writer.records), [0x55, 0x66])


class EndCount(unittest.TestCase):
    """END with N frames: frames beyond N belong to the next utterance."""

    def setUp(self):
        lexicon, lm_arcs, backoff = empty_tables()
        lexicon[4] = vm.lex_arc(1, 0, 1, 2, 4)
        self.decoder = vm.Decoder(lexicon, lm_arcs, backoff, 8, 4, 2, 0)
        self.frames = [[3] * vm.PDFS for _ in range(3)]

    def test_zero_frames(self):
        result = self.decoder.run_utterance([])
        self.assertEqual(result["entries"], [(0, 0x40000000), (1, 0x00000001),
                                             (0, 0x80020000), (1, 0x0000FFFF)])

    def test_split(self):
        entries, results = self.decoder.run([self.frames[:2], self.frames[2:]])
        self.assertEqual([result["status"]["frames"] for result in results], [2, 1])
        # the third frame is frame 0 of the next utterance, from the start token
        self.assertEqual(results[1]["entries"][:2], [(0, 0x40000000), (1, 0x00000001)])
        self.assertEqual(results[0]["entries"][-2:], [(0, 0x80020000), (1, 0x0002FFFF)])


class TieCase(unittest.TestCase):
    """Both utterances of the tie case keep the lower backpointer and word."""

    def test_winners(self):
        case = gen_cases.case_tie()
        entries, results = case.decoder().run(case.utterances)
        for group, result in zip((1, 2), results):
            final = result["entries"][-2:]
            self.assertEqual(final[1][1] & 0xFFFF, 1)
            words = [data >> 16 & 0xFFF for last, data in result["entries"][0::2]
                     if data >> 30 == 0]
            self.assertIn(0x100 * group + 0x11, words)
            self.assertNotIn(0x100 * group + 0x12, words)


class ArrivalDecoder(vm.Decoder):
    """The decoder with each frame's updates applied one by one, in an order
    of arrival that two or three lanes and the LM unit could give.

    Tokens go to lanes in scan order by the assignment, and each lane sends
    one arc a cycle in arc order. An LM walk result arrives some cycles
    after its word-end arc. Requests of one cycle meet in the order given by
    the conflict rule. Evictions are counted as the set controllers would.
    """

    def __init__(self, case, lanes, assign, conflict, seed):
        super().__init__(*case_tables(case))
        self.lanes = lanes
        self.assign = assign
        self.conflict = conflict
        self.rng = random.Random(seed)
        self.evictions = 0

    def set_content(self, updates):
        ways = []
        for update in updates:
            ways, evicted = vm.set_update(ways, update, self.ways)
            self.evictions += evicted
        return ways

    def arrange(self, frame_number, trace, next_sets):
        streams = [[] for _ in range(self.lanes)]
        for number, (position, lex, events) in enumerate(trace):
            if self.assign == "first":
                lane = number % self.lanes
            elif self.assign == "last":
                lane = (self.lanes - 1 - number) % self.lanes
            else:
                lane = self.rng.randrange(self.lanes)
            streams[lane].extend(events)

        # (cycle, requester, update): lanes 0 to lanes - 1, the LM unit lanes
        requests = []
        for lane, events in enumerate(streams):
            for cycle, (kind, index, set_index, probes, update) in enumerate(events):
                if kind == "update":
                    requests.append((cycle, lane, set_index, update))
                elif kind == "walk_update":
                    delay = 4 + 2 * probes + self.rng.randrange(6)
                    requests.append((cycle + delay, self.lanes, set_index, update))

        def rank(request):
            cycle, requester, set_index, update = request
            if self.conflict == "low":
                return cycle, requester
            if self.conflict == "high":
                return cycle, -requester
            if self.conflict == "lm":
                return cycle, requester != self.lanes, requester
            return cycle, self.rng.random()

        arranged = {}
        for cycle, requester, set_index, update in sorted(requests, key=rank):
            arranged.setdefault(set_index, []).append(update)
        assert sorted(map(sorted, arranged.values())) == sorted(map(sorted, next_sets.values()))
        return arranged


def case_tables(case):
    decoder = case.decoder()
    return (decoder.lexicon, decoder.lm_arcs, decoder.backoff, decoder.beam, decoder.start_lex,
            decoder.start_lm, decoder.seed)


class Concurrent(unittest.TestCase):
    """Requests that meet on one set controller, key or lexicon memory.

    The interface gives the outcome of these as the order-free set rule, so
    the lattice and every status register but EVICTIONS must not depend on
    the lane that a token goes to or on the order in which requests of one
    cycle are served. EVICTIONS must stay within the model's range.
    """

    orders = [(lanes, assign, conflict) for lanes in (2, 3)
              for assign in ("first", "last", "random")
              for conflict in ("low", "high", "lm", "random")]

    def check_case(self, case, orders):
        entries, results = case.decoder().run(case.utterances)
        for number, (lanes, assign, conflict) in enumerate(orders):
            decoder = ArrivalDecoder(case, lanes, assign, conflict, number)
            found, found_results = decoder.run(case.utterances)
            with self.subTest(case=case.name, lanes=lanes, assign=assign, conflict=conflict):
                self.assertEqual(found, entries)
                for result, reference in zip(found_results, results):
                    self.assertEqual(result["status"]["lm_misses"], reference["status"]["lm_misses"])
                    self.assertEqual(result["status"]["tokens"], reference["status"]["tokens"])
                least = sum(result["status"]["evictions_min"] for result in results)
                most = sum(result["status"]["evictions_max"] for result in results)
                self.assertGreaterEqual(decoder.evictions, least)
                self.assertLessEqual(decoder.evictions, most)

    def test_lanes_case(self):
        self.check_case(gen_cases.case_lanes(), self.orders)

    def test_tie_case(self):
        self.check_case(gen_cases.case_tie(), self.orders)

    def test_sets_case_with_evictions(self):
        # The sets case evicts, so its counts differ between orders
        case = gen_cases.case_sets()
        self.assertGreater(case.decoder().run(case.utterances)[1][1]["status"]["evictions_min"], 0)
        self.check_case(case, [(2, "first", "low"), (2, "last", "high"), (3, "random", "random")])

    def test_same_key_from_two_lanes(self):
        # Equal cost, backpointers 5 and 9: the lower backpointer stays,
        # whichever lane is served first
        lane0 = token(4, 0x100, 0x10, bp=9)
        lane1 = token(4, 0x100, 0x10, bp=5)
        for ways in ([], [token(2, 0x102, 0x10)], [token(2, 0x102), token(3, 0x104)]):
            outcomes = [SetUpdate.apply(ways + order) for order in ([lane0, lane1], [lane1, lane0])]
            self.assertEqual(outcomes[0], outcomes[1])
            self.assertEqual(outcomes[0][0], vm.set_result(ways + [lane0, lane1]))
            self.assertNotIn(lane0, outcomes[0][0])
        self.assertEqual(SetUpdate.apply([lane0, lane1]), ([lane1], 0))
        # a full set of two lower keys rejects both, and each counts
        self.assertEqual(SetUpdate.apply([token(2, 0x102), token(3, 0x104), lane0, lane1])[1], 2)

    def test_same_key_from_a_lane_and_the_lm_unit(self):
        # Equal cost, the same key: the lane's update (word 0) stays and the
        # word is lost. A lower LM cost wins.
        lane = token(7, 0x000, 0x10, word=0, bp=3)
        walk = token(7, 0x000, 0x10, word=0x31C, bp=1)
        for order in ([lane, walk], [walk, lane]):
            self.assertEqual(SetUpdate.apply(order), ([lane], 0))
        cheaper = token(6, 0x000, 0x10, word=0x31C, bp=1)
        for order in ([lane, cheaper], [cheaper, lane]):
            self.assertEqual(SetUpdate.apply(order), ([cheaper], 0))

    def test_cycle_model_sets_at_each_lane_count(self):
        # The cycle model serves both set controllers one access a cycle with
        # its own queues and stalls, and checks its sets against the model
        case = gen_cases.case_lanes()
        frames = case.decoder().run(case.utterances)[1][0]["frames"]
        for lanes in (1, 2, 3):
            cycles, totals = cycle_model.simulate_case(frames, lanes, cycle_model.SET_QUEUE)
            self.assertEqual(len(cycles), len(frames))


if __name__ == "__main__":
    unittest.main(verbosity=1)
