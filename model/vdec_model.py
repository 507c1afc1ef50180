#!/usr/bin/env python3
# ============================================================================
# vdec_model.py    Bit-exact reference model of the decoder
# ============================================================================

from collections import Counter

SATURATED = 0xFFFF
NONE = 0xFFFF

LEX_ARCS = 2048
LM_ENTRIES = 512
LM_STATES = 256
PDFS = 512
BANKS = 4
LEVELS = 3


def sat(value):
    return value if value < SATURATED else SATURATED


# ----------------------------------------------------------------------------
# Hashes
# ----------------------------------------------------------------------------

def token_hash(lex, lm):
    return ((lex & 0x3FF) ^ ((lm & 0xFF) << 2) ^ ((lex >> 10) & 1)) & 0x3FF


def bank_of(hash_value):
    return hash_value & 3


def slot_of(hash_value):
    return hash_value >> 2


def probe_start(state, word, seed):
    value = ((state & 0xFF) << 1) ^ (word & 0x1FF) ^ (((word >> 9) & 7) << 6)
    return (value ^ (seed & 0x1FF)) & 0x1FF


# ----------------------------------------------------------------------------
# Table fields
# ----------------------------------------------------------------------------

def lex_arc(last, wordend, pdf, weight, target):
    return (last << 31) | (wordend << 30) | (pdf << 21) | (weight << 13) | target


def decode_arc(arc):
    return {
        "last":    (arc >> 31) & 1,
        "wordend": (arc >> 30) & 1,
        "pdf":     (arc >> 21) & 0x1FF,
        "weight":  (arc >> 13) & 0xFF,
        "target":  arc & 0x1FFF,
    }


def lm_entry(state, word, next_state, weight):
    return (1 << 63) | (state << 55) | (word << 43) | (next_state << 35) | weight


def decode_lm_entry(entry):
    return {
        "valid":  (entry >> 63) & 1,
        "state":  (entry >> 55) & 0xFF,
        "word":   (entry >> 43) & 0xFFF,
        "next":   (entry >> 35) & 0xFF,
        "weight": entry & 0xFFFF,
    }


def backoff_entry(state, weight):
    return (1 << 31) | (state << 16) | weight


def decode_backoff(entry):
    return {
        "valid":  (entry >> 31) & 1,
        "state":  (entry >> 16) & 0xFF,
        "weight": entry & 0xFFFF,
    }


# ----------------------------------------------------------------------------
# Record entries
# ----------------------------------------------------------------------------

def word_record(word, cost, frame, bp):
    return [(0, (word << 16) | cost), (1, (frame << 16) | bp)]


def frame_record(offset, frame, tokens):
    return [(0, (1 << 30) | offset), (1, (frame << 16) | (tokens & 0xFFFF))]


def final_record(lm, cost, frame, bp):
    return [(0, (2 << 30) | (lm << 16) | cost), (1, (frame << 16) | bp)]


# ----------------------------------------------------------------------------
# Collision bounds
# ----------------------------------------------------------------------------

def collision_bounds(updates):
    """Least and greatest COLLISIONS count of one slot over arrival orders.

    updates holds order tuples (cost, lex, lm, word, bp). The least count is
    exact: every key but the first to arrive finds another key once, and
    arriving by falling key minimum reaches that. The greatest is a bound:
    the first arrival never counts, and of the updates of the winning key
    that lie below every update of another key only one can count.
    """
    keys = {(update[1], update[2]) for update in updates}
    if len(keys) < 2:
        return 0, 0
    winner = min(updates)
    winner_key = (winner[1], winner[2])
    other_min = min(u for u in updates if (u[1], u[2]) != winner_key)
    below = sum(1 for u in updates if (u[1], u[2]) == winner_key and u < other_min)
    return len(keys) - 1, len(updates) - below


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class Decoder:

    def __init__(self, lexicon, lm_arcs, backoff, beam, start_lex, start_lm, seed):
        self.lexicon = lexicon
        self.lm_arcs = lm_arcs
        self.backoff = backoff
        self.beam = beam
        self.start_lex = start_lex
        self.start_lm = start_lm
        self.seed = seed

    # LM walk
    def walk(self, state, word, cost):
        probes = 0
        for level in range(LEVELS):
            first = probe_start(state, word, self.seed)
            for slot in (first, (first + 1) % LM_ENTRIES):
                probes += 1
                entry = decode_lm_entry(self.lm_arcs[slot])
                if entry["valid"] and entry["state"] == state and entry["word"] == word:
                    return sat(cost + entry["weight"]), entry["next"], level, probes, slot != first
            backoff = decode_backoff(self.backoff[state])
            if not backoff["valid"] or level == LEVELS - 1:
                return None, None, level, probes, False
            cost = sat(cost + backoff["weight"])
            state = backoff["state"]
        raise AssertionError("walk left its levels")

    # Arcs of a lexicon state
    def arcs_of(self, lex):
        index = lex
        while True:
            if index >= LEX_ARCS:
                raise ValueError("lexicon state %d has no last arc" % lex)
            arc = self.lexicon[index]
            if arc is None:
                raise ValueError("lexicon arc %d read but never loaded" % index)
            fields = decode_arc(arc)
            yield index, fields
            if fields["last"]:
                return
            index += 1

    def run(self, utterances):
        """Decode a list of utterances, each a list of score frames."""
        entries = []
        results = []
        for frames in utterances:
            result = self.run_utterance(frames)
            entries.extend(result["entries"])
            results.append(result)
        return entries, results

    def run_utterance(self, frames):
        entries = []
        frame_stats = []
        status = {"lm_misses": 0, "collisions_min": 0, "collisions_max": 0,
                  "frames": 0, "tokens": 0}
        record_count = 0

        def emit(record):
            nonlocal record_count
            entries.extend(record)
            number = record_count
            record_count = (record_count + 1) & 0xFFFF
            return number

        # Start token
        start = (0, self.start_lex, self.start_lm, 0, NONE)
        next_slots = {token_hash(self.start_lex, self.start_lm): [start]}
        best = 0

        for frame_number, scores in enumerate(frames):
            assert len(scores) == PDFS
            current = {h: min(updates) for h, updates in next_slots.items()}
            offset = best
            next_slots = {}
            stats = Counter()
            trace = []

            for h in sorted(current):
                cost, lex, lm, word, bp = current[h]
                normalized = cost - offset
                assert normalized >= 0
                stats["tokens"] += 1
                if word:
                    bp = emit(word_record(word, normalized, frame_number, bp))
                    stats["word_records"] += 1
                events = []

                for index, arc in self.arcs_of(lex):
                    stats["arcs"] += 1
                    new = sat(sat(normalized + arc["weight"]) + scores[arc["pdf"]])
                    if arc["wordend"]:
                        stats["wordend_arcs"] += 1
                    if new > self.beam:
                        events.append(("drop", index, None, 0, None))
                        continue
                    stats["passed"] += 1

                    if not arc["wordend"]:
                        update = (new, arc["target"] & 0x7FF, lm, 0, bp)
                        key_hash = token_hash(update[1], update[2])
                        next_slots.setdefault(key_hash, []).append(update)
                        events.append(("update", index, key_hash, 0, update))
                        continue

                    stats["wordend_passed"] += 1
                    word_out = arc["target"] & 0xFFF
                    walk_cost, walk_lm, level, probes, second = self.walk(lm, word_out, new)
                    stats["probes"] += probes
                    if walk_cost is None:
                        stats["lm_misses"] += 1
                        stats["miss_probes%d" % probes] += 1
                        events.append(("walk_drop", index, None, probes, None))
                        continue
                    stats["depth%d" % level] += 1
                    if second:
                        stats["second_slot_hits"] += 1
                    if walk_cost > self.beam:
                        stats["walk_beam_drops"] += 1
                        events.append(("walk_drop", index, None, probes, None))
                        continue
                    update = (walk_cost, self.start_lex, walk_lm, word_out, bp)
                    key_hash = token_hash(update[1], update[2])
                    next_slots.setdefault(key_hash, []).append(update)
                    events.append(("walk_update", index, key_hash, probes, update))

                trace.append((h, lex, events))

            emit(frame_record(offset, frame_number, stats["tokens"]))
            stats["records"] = stats["word_records"] + 1

            # Slot results and collisions
            all_updates = [u for updates in next_slots.values() for u in updates]
            best = min(u[0] for u in all_updates) if all_updates else SATURATED
            for updates in next_slots.values():
                least, most = collision_bounds(updates)
                stats["collisions_min"] += least
                stats["collisions_max"] += most
            stats["updates"] = len(all_updates)
            stats["saturated_updates"] = sum(1 for u in all_updates if u[0] == SATURATED)
            stats["next_tokens"] = len(next_slots)

            status["lm_misses"] = min(SATURATED, status["lm_misses"] + stats["lm_misses"])
            status["collisions_min"] = min(SATURATED, status["collisions_min"] + stats["collisions_min"])
            status["collisions_max"] = min(SATURATED, status["collisions_max"] + stats["collisions_max"])
            status["frames"] = (status["frames"] + 1) & 0xFFFF
            status["tokens"] = stats["tokens"]
            stats["offset"] = offset
            frame_stats.append({"stats": stats, "trace": trace})

        # End scan
        current = {h: min(updates) for h, updates in next_slots.items()}
        offset = best
        frame_number = status["frames"]
        best_token = None
        word_records = 0
        for h in sorted(current):
            cost, lex, lm, word, bp = current[h]
            normalized = cost - offset
            assert normalized >= 0
            if word:
                bp = emit(word_record(word, normalized, frame_number, bp))
                word_records += 1
            if best_token is None or normalized < best_token[0]:
                best_token = (normalized, lm, bp)
        emit(frame_record(offset, frame_number, len(current)))
        if best_token is None:
            emit(final_record(0, SATURATED, frame_number, NONE))
        else:
            emit(final_record(best_token[1], best_token[0], frame_number, best_token[2]))
        status["tokens"] = len(current)

        return {
            "entries": entries,
            "status": status,
            "frames": frame_stats,
            "end_tokens": len(current),
            "end_word_records": word_records,
            "final": best_token,
        }
