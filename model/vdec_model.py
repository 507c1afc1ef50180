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
SETS = 512
WAYS = 2
LEVELS = 3

RECORD_MODULUS = 65535
CONTINUATION_AGE = 32768


def sat(value):
    return value if value < SATURATED else SATURATED


# ----------------------------------------------------------------------------
# Hashes
# ----------------------------------------------------------------------------

# Lexicon and LM bits of each set hash bit, s[0] first
SET_HASH_TERMS = [
    ((1, 2, 3, 10), ()),
    ((2, 9),        (0,)),
    ((3,),          (2, 5)),
    ((4,),          (3,)),
    ((5,),          (5,)),
    ((6,),          (1,)),
    ((7,),          (4,)),
    ((8,),          (0, 3, 6)),
    ((0,),          (1, 4, 7)),
]


def bit_mask(positions):
    return sum(1 << position for position in positions)


def parity(value):
    return bin(value).count("1") & 1


def linear_hash(terms):
    """Set hash whose bit k is the parity of the key bits named in terms[k]."""
    masks = [(bit_mask(lex_bits), bit_mask(lm_bits)) for lex_bits, lm_bits in terms]

    def hash_of(lex, lm):
        value = 0
        for index, (lex_mask, lm_mask) in enumerate(masks):
            value |= (parity(lex & lex_mask) ^ parity(lm & lm_mask)) << index
        return value
    return hash_of


set_hash = linear_hash(SET_HASH_TERMS)


def pair_of(set_index):
    return set_index & 1


def slot_of(set_index):
    return set_index >> 1


def scan_index(set_index, way):
    """Position in the scan of a bank: slot-major, then pair, then way."""
    return 4 * slot_of(set_index) + 2 * pair_of(set_index) + way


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


def continuation_record(frame, bp):
    return [(0, 3 << 30), (1, (frame << 16) | bp)]


def record_age(next_number, bp):
    return (next_number - bp) % RECORD_MODULUS


# ----------------------------------------------------------------------------
# Token sets
# ----------------------------------------------------------------------------

# A token is (cost, lex, lm, word, bp, record). The first five fields are the
# order of the hardware; record is the index of the record that bp names in
# the utterance's list of records, -1 for none, and only follows bp.

def key_of(token):
    return token[1], token[2]


def set_update(ways, update, capacity=WAYS):
    """One update to a sorted set, as the set controller makes it.

    Returns the new ways and the number of tokens that left the set.
    """
    for position, stored in enumerate(ways):
        if key_of(stored) == key_of(update):
            merged = list(ways)
            merged[position] = min(stored, update)
            return sorted(merged), 0
    tokens = sorted(list(ways) + [update])
    if capacity is not None and len(tokens) > capacity:
        return tokens[:capacity], len(tokens) - capacity
    return tokens, 0


def set_result(updates, capacity=WAYS):
    """Content of a set after all its updates, in any order of arrival."""
    best = {}
    for update in updates:
        key = key_of(update)
        if key not in best or update < best[key]:
            best[key] = update
    tokens = sorted(best.values())
    return tokens if capacity is None else tokens[:capacity]


def eviction_bounds(updates, capacity=WAYS):
    """Least and greatest EVICTIONS count of one set over arrival orders.

    The least is exact: with the keys sent from the highest best update to
    the lowest, each key's updates together and its best first, every key
    beyond the capacity leaves once. The greatest is a bound: only an update
    that meets a full set of other keys can evict, and the first two
    arrivals never do.
    """
    if capacity is None:
        return 0, 0
    keys = len({key_of(update) for update in updates})
    if keys <= capacity:
        return 0, 0
    return keys - capacity, len(updates) - capacity


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class Decoder:
    """The decoder with a token store of the given ways a set.

    ways = 2 is the block. ways = None keeps every key (the exact store,
    which never evicts), and ways = 1 is a one-way store for comparison.
    """

    def __init__(self, lexicon, lm_arcs, backoff, beam, start_lex, start_lm, seed, ways=WAYS):
        self.ways = ways
        self.lexicon = lexicon
        self.lm_arcs = lm_arcs
        self.backoff = backoff
        self.beam = beam
        self.start_lex = start_lex
        self.start_lm = start_lm
        self.seed = seed
        self.set_hash = set_hash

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

    # Content of one set after its updates, which arrive in list order. The
    # rules of the token store make the order irrelevant.
    def set_content(self, updates):
        return set_result(updates, self.ways)

    # Updates of the next bank by set, in order of arrival
    def arrange(self, frame_number, trace, next_sets):
        return next_sets

    # Current bank in scan order, with each token's scan index
    def current_bank(self, next_sets):
        tokens = []
        for set_index, updates in next_sets.items():
            for way, token in enumerate(self.set_content(updates)):
                tokens.append((scan_index(set_index, min(way, 1)), way, token))
        tokens.sort(key=lambda item: item[:2])
        return [(position, token) for position, way, token in tokens]

    def threshold(self, best, scores):
        if best is None:
            return SATURATED, SATURATED, 0
        lowest = SATURATED
        arcs = 0
        for index, arc in self.arcs_of(best[1]):
            arcs += 1
            if not arc["wordend"]:
                lowest = min(lowest, sat(arc["weight"] + scores[arc["pdf"]]))
        return sat(lowest + self.beam), lowest, arcs

    def run_utterance(self, frames):
        writer = RecordWriter()
        emit = writer.emit
        read_token = writer.read_token
        frame_stats = []
        status = {"lm_misses": 0, "evictions_min": 0, "evictions_max": 0,
                  "frames": 0, "tokens": 0}

        # Start token
        start = (0, self.start_lex, self.start_lm, 0, NONE, -1)
        next_sets = {self.set_hash(self.start_lex, self.start_lm): [start]}

        for frame_number, scores in enumerate(frames):
            assert len(scores) == PDFS
            bank = self.current_bank(next_sets)
            best = min(token for position, token in bank) if bank else None
            offset = best[0] if best else SATURATED
            threshold, probe_min, probe_arcs = self.threshold(best, scores)
            next_sets = {}
            stats = Counter()
            stats["threshold"] = threshold
            stats["probe_min"] = probe_min
            stats["probe_arcs"] = probe_arcs
            trace = []

            for position, token in bank:
                cost, lex, lm, word, bp, record = token
                normalized = cost - offset
                assert normalized >= 0
                stats["tokens"] += 1
                bp, record = read_token(token, normalized, frame_number, stats)
                events = []

                for index, arc in self.arcs_of(lex):
                    stats["arcs"] += 1
                    new = sat(sat(normalized + arc["weight"]) + scores[arc["pdf"]])
                    if arc["wordend"]:
                        stats["wordend_arcs"] += 1
                    if new > threshold:
                        events.append(("drop", index, None, 0, None))
                        continue
                    stats["passed"] += 1

                    if not arc["wordend"]:
                        update = (new, arc["target"] & 0x7FF, lm, 0, bp, record)
                        set_index = self.set_hash(update[1], update[2])
                        next_sets.setdefault(set_index, []).append(update)
                        events.append(("update", index, set_index, 0, update))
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
                    if walk_cost > threshold:
                        stats["walk_beam_drops"] += 1
                        events.append(("walk_drop", index, None, probes, None))
                        continue
                    update = (walk_cost, self.start_lex, walk_lm, word_out, bp, record)
                    set_index = self.set_hash(update[1], update[2])
                    next_sets.setdefault(set_index, []).append(update)
                    events.append(("walk_update", index, set_index, probes, update))

                trace.append((position, lex, events))

            next_sets = self.arrange(frame_number, trace, next_sets)
            emit("frame", frame_record(offset, frame_number, stats["tokens"]))
            stats["records"] = stats["word_records"] + stats["continuations"] + 1

            # Set results and evictions
            all_updates = [u for updates in next_sets.values() for u in updates]
            for updates in next_sets.values():
                least, most = eviction_bounds(updates, self.ways)
                stats["evictions_min"] += least
                stats["evictions_max"] += most
                stats["keys"] += len({key_of(update) for update in updates})
                stats["kept"] += len(set_result(updates, self.ways))
            stats["updates"] = len(all_updates)
            stats["sets_used"] = len(next_sets)
            stats["pair1_updates"] = sum(len(updates) for set_index, updates in next_sets.items()
                                         if pair_of(set_index))
            stats["saturated_updates"] = sum(1 for u in all_updates if u[0] == SATURATED)

            status["lm_misses"] = min(SATURATED, status["lm_misses"] + stats["lm_misses"])
            status["evictions_min"] = min(SATURATED, status["evictions_min"] + stats["evictions_min"])
            status["evictions_max"] = min(SATURATED, status["evictions_max"] + stats["evictions_max"])
            status["frames"] = (status["frames"] + 1) & 0xFFFF
            status["tokens"] = stats["tokens"]
            stats["offset"] = offset
            frame_stats.append({"stats": stats, "trace": trace})

        # End scan
        bank = self.current_bank(next_sets)
        offset = min(token for position, token in bank)[0] if bank else SATURATED
        frame_number = status["frames"]
        best_token = None
        end_stats = Counter()
        for position, token in bank:
            normalized = token[0] - offset
            assert normalized >= 0
            bp, record = read_token(token, normalized, frame_number, end_stats)
            if best_token is None or normalized < best_token[0]:
                best_token = (normalized, token[2], bp, record)
        emit("frame", frame_record(offset, frame_number, len(bank)))
        if best_token is None:
            emit("final", final_record(0, SATURATED, frame_number, NONE))
        else:
            emit("final", final_record(best_token[1], best_token[0], frame_number, best_token[2]),
                 best_token[3])
        status["tokens"] = len(bank)

        return {
            "entries": writer.entries,
            "records": writer.records,
            "status": status,
            "frames": frame_stats,
            "end_tokens": len(bank),
            "end_word_records": end_stats["word_records"],
            "end_continuations": end_stats["continuations"],
            "final": best_token[:3] if best_token else None,
            "words": traceback(writer.records),
        }


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

class RecordWriter:
    """Lattice entries and record objects of one utterance, as the feed writes them."""

    def __init__(self):
        self.entries = []
        self.records = []
        self.next_number = 0

    def emit(self, kind, record, previous=-1, word=0):
        self.entries.extend(record)
        number = self.next_number
        self.records.append({"kind": kind, "number": number, "previous": previous, "word": word})
        self.next_number = (self.next_number + 1) % RECORD_MODULUS
        return number, len(self.records) - 1

    def read_token(self, token, normalized, frame_number, stats):
        """Continuation and word records of a token read by the feed.

        Returns the backpointer and record object after substitution.
        """
        cost, lex, lm, word, bp, record = token
        if bp != NONE:
            age = record_age(self.next_number, bp)
            if age >= CONTINUATION_AGE:
                stats["continuations"] += 1
                stats["continuation_age_max"] = max(stats["continuation_age_max"], age)
                bp, record = self.emit("continuation", continuation_record(frame_number, bp), record)
        if word:
            stats["word_records"] += 1
            bp, record = self.emit("word", word_record(word, normalized, frame_number, bp),
                                   record, word)
        return bp, record


# ----------------------------------------------------------------------------
# Traceback
# ----------------------------------------------------------------------------

def traceback(records):
    """Words of the best path, by following record objects from the final."""
    words = []
    index = records[-1]["previous"]
    while index != -1:
        record = records[index]
        if record["kind"] == "word":
            words.append(record["word"])
        else:
            assert record["kind"] == "continuation", "path through a %s record" % record["kind"]
        index = record["previous"]
    return words[::-1]


def host_traceback(entries):
    """Words of the best path of one utterance, as the host finds them.

    A backpointer n names the latest record numbered n sent before it.
    Returns the words and, for every record, the index that its backpointer
    resolved to (-1 for none, None for a record without a backpointer).
    """
    assert len(entries) % 2 == 0
    latest = {}
    parsed = []
    for index in range(len(entries) // 2):
        (last0, first), (last1, second) = entries[2 * index], entries[2 * index + 1]
        assert (last0, last1) == (0, 1)
        kind = ("word", "frame", "final", "continuation")[first >> 30]
        bp = second & 0xFFFF
        if kind == "frame":
            resolved = None
        elif bp == NONE:
            resolved = -1
        else:
            resolved = latest[bp]
        parsed.append((kind, (first >> 16) & 0xFFF, resolved))
        latest[index % RECORD_MODULUS] = index
    assert parsed[-1][0] == "final"
    words = []
    position = parsed[-1][2]
    while position != -1:
        kind, word, resolved = parsed[position]
        if kind == "word":
            words.append(word)
        position = resolved
    return words[::-1], [entry[2] for entry in parsed]
