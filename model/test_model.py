#!/usr/bin/env python3
# ============================================================================
# test_model.py    Hand-worked checks of the reference model
# ============================================================================

import itertools
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vdec_model as vm
import gen_cases


def empty_tables():
    return [None] * vm.LEX_ARCS, [0] * vm.LM_ENTRIES, [0] * vm.LM_STATES


def put_lm(lm_arcs, seed, state, word, next_state, weight, second=False):
    slot = vm.probe_start(state, word, seed)
    if second:
        slot = (slot + 1) % vm.LM_ENTRIES
    lm_arcs[slot] = vm.lm_entry(state, word, next_state, weight)


class Hashes(unittest.TestCase):

    def test_token_hash(self):
        # lex 0x5A5: low bits 0x1A5, bit 10 set; lm 0x3C shifted is 0xF0
        h = vm.token_hash(0x5A5, 0x3C)
        self.assertEqual(h, 0x154)
        self.assertEqual(vm.bank_of(h), 0)
        self.assertEqual(vm.slot_of(h), 0x55)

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

    Frame 0: arc 4 gives (8, 2) at 0 + 3 + 5 = 8, equal to the beam, arc 5
    gives 11 and fails, arc 6 walks word 0x21 at 2 into LM state 3 at 6.
    Frame 1 (offset 6): (8, 2) at h 0 goes first with c 2 and gives (4, 2)
    at 5; (4, 3) at h 8 writes word record 1 and gives (8, 3) at 5 with
    bp 1. The end scan (offset 5) reads (8, 3) at h 4 before (4, 2) at h 12,
    so the final record names bp 1.
    """

    def decode(self, beam=8):
        lexicon, lm_arcs, backoff = empty_tables()
        lexicon[4] = vm.lex_arc(0, 0, 1, 3, 8)
        lexicon[5] = vm.lex_arc(0, 0, 2, 10, 8)
        lexicon[6] = vm.lex_arc(1, 1, 3, 0, 0x21)
        lexicon[8] = vm.lex_arc(1, 0, 1, 1, 4)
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
        self.assertEqual(result["status"], {"lm_misses": 0, "collisions_min": 0,
                                            "collisions_max": 0, "frames": 2, "tokens": 2})

    def test_beam_is_inclusive(self):
        passed = [frame["stats"]["passed"] for frame in self.decode()["frames"]]
        self.assertEqual(passed, [2, 2])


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


class CollisionBounds(unittest.TestCase):

    @staticmethod
    def count(order):
        stored = None
        collisions = 0
        for update in order:
            if stored is not None and (stored[1], stored[2]) != (update[1], update[2]):
                collisions += 1
            if stored is None or update < stored:
                stored = update
        return collisions

    def test_against_every_order(self):
        rng = random.Random(5)
        for _ in range(300):
            updates = [(rng.randint(0, 3), rng.choice((1, 2, 3)), 0, 0, rng.randint(0, 2))
                       for _ in range(rng.randint(1, 6))]
            counts = [self.count(order) for order in itertools.permutations(updates)]
            least, most = vm.collision_bounds(updates)
            self.assertEqual(least, min(counts))
            self.assertGreaterEqual(most, max(counts))
            self.assertLessEqual(most, len(updates))


if __name__ == "__main__":
    unittest.main(verbosity=1)
