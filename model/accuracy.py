#!/usr/bin/env python3
# ============================================================================
# accuracy.py    Token store against the exact store
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import vdec_model as vm

RANDOM_CASES = 4
RANDOM_PLACEMENTS = 24
STEADY_FRAMES = 11

RANDOM_KEPT = 89.0
LAYOUT_KEPT = 95.0
SHARE_LOW = 40.0
SHARE_HIGH = 60.0


# ----------------------------------------------------------------------------
# Set hashes
# ----------------------------------------------------------------------------

# Key bits of each set bit, s[0] first, as in the model's own table
HASH_1_0 = [((0, 9), ()), ((1, 10), (0,))] + [((k,), (k - 1,)) for k in range(2, 9)]
HASH_1_1 = ([((1, 10), (0,))] + [((k + 1,), (8 - k,)) for k in range(1, 8)]
            + [((9, 0), (0,))])
ATTEMPT_A = [
    ((1, 2, 3, 10), ()),
    ((2,),          (2, 7)),
    ((3,),          (6,)),
    ((4,),          (5,)),
    ((5,),          (4,)),
    ((6,),          (3,)),
    ((7,),          (2,)),
    ((8,),          (1, 6)),
    ((0, 9),        (0, 5)),
]
ATTEMPT_C = [
    ((1, 2, 3, 10), ()),
    ((2, 9),        (0,)),
    ((3,),          (2, 5)),
    ((4,),          (5,)),
    ((5,),          (4,)),
    ((6,),          (3,)),
    ((7,),          (7,)),
    ((8,),          (0, 3, 6)),
    ((0,),          (1, 4, 7)),
]

HASHES = [
    ("1.0", vm.linear_hash(HASH_1_0)),
    ("1.1", vm.linear_hash(HASH_1_1)),
    ("A", vm.linear_hash(ATTEMPT_A)),
    ("1.2", vm.set_hash),
    ("C", vm.linear_hash(ATTEMPT_C)),
]
HASH_TERMS = {"1.0": HASH_1_0, "1.1": HASH_1_1, "A": ATTEMPT_A, "1.2": vm.SET_HASH_TERMS,
              "C": ATTEMPT_C}


def xor2_count(terms):
    return sum(len(lex_bits) + len(lm_bits) - 1 for lex_bits, lm_bits in terms)


# ----------------------------------------------------------------------------
# Keys a set
# ----------------------------------------------------------------------------

def reduce_basis(vectors):
    """Basis over GF(2) of the vectors, each with its own leading bit."""
    basis = []
    for vector in vectors:
        for element in basis:
            vector = min(vector, vector ^ element)
        if vector:
            basis.append(vector)
            basis.sort(reverse=True)
    return basis


def keys_per_set_bound(keys, hash_function):
    """Most keys that one set can receive among the keys that differ from a
    reached key only in bits that the reached keys vary.

    For a linear hash this is 2 to the number of such bit combinations that
    the hash maps to 0.
    """
    base_lex, base_lm = next(iter(keys))
    differences = reduce_basis((lex ^ base_lex) | ((lm ^ base_lm) << 11) for lex, lm in keys)
    images = reduce_basis(hash_function(vector & 0x7FF, vector >> 11) for vector in differences)
    return 2 ** (len(differences) - len(images))


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

COMPACT_LM = (list(range(8)), list(range(8, 16)), 16)
ODD_BASE_LM = (list(range(11, 19)), list(range(19, 27)), 27)
SHORT_NODES = set(range(0, gen_cases.WORKLOAD_NODES, 3))


def packed(short_nodes, pitch=None):
    """States placed one after the other from arc 0, each on an even arc,
    or each on a multiple of pitch arcs."""
    starts = []
    arc = 0
    for node in range(gen_cases.WORKLOAD_NODES):
        starts.append(arc)
        arc += pitch or (2 if node in short_nodes else 4)
    return starts


def layout_case(name, short_nodes, lm_states, pitch=None):
    starts = packed(short_nodes, pitch)
    for seed in range(1, 50):
        case = gen_cases.build_workload(seed, lambda node: starts[node], name, lm_states, short_nodes)
        if case is not None:
            return case
    raise RuntimeError("no seed gives a %s layout" % name)


# The eight-arc layout was fixed before attempt A was derived, and the
# odd-lm layout before attempt B, which covers the eight-arc layout.
LAYOUTS = [
    ("workload", "4", "1024 (i mod 2) + 32 (q mod 32) + 16 (q div 32)", "0x20 j",
     lambda: gen_cases.case_workload()),
    ("compiler", "2 and 4", "packed on even arcs", "0 to 16",
     lambda: layout_case("compiler", SHORT_NODES, COMPACT_LM)),
    ("four-arc", "4", "packed", "0 to 16",
     lambda: layout_case("four-arc", set(), COMPACT_LM)),
    ("even-lm", "2 and 4", "packed on even arcs", "0x20 j",
     lambda: layout_case("even-lm", SHORT_NODES, None)),
    ("eight-arc", "2 and 4", "8 i", "0 to 16",
     lambda: layout_case("eight-arc", SHORT_NODES, COMPACT_LM, 8)),
    ("odd-lm", "2 and 4", "packed on even arcs", "11 to 27",
     lambda: layout_case("odd-lm", SHORT_NODES, ODD_BASE_LM)),
]
KEPT_LAYOUTS = ("four-arc", "even-lm")
CLEAN_LAYOUTS = ("workload", "compiler")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run(case, ways, hash_function):
    decoder = case.decoder(ways=ways)
    decoder.set_hash = hash_function
    return decoder.run(case.utterances)[1][0]


def steady_keys(result):
    keys = set()
    for frame in result["frames"][-STEADY_FRAMES:]:
        for position, lex, events in frame["trace"]:
            for kind, index, set_index, probes, update in events:
                if update is not None:
                    keys.add(vm.key_of(update))
    return keys


def mean(frames, field):
    return sum(frame["stats"][field] for frame in frames) / len(frames)


def compare(sets, exact, hash_function):
    steady = sets["frames"][-STEADY_FRAMES:]
    exact_steady = exact["frames"][-STEADY_FRAMES:]
    updates = sum(frame["stats"]["updates"] for frame in steady)
    reached = sum(frame["stats"]["keys"] for frame in steady)
    row = {
        "frames": len(sets["frames"]),
        "sets": mean(steady, "sets_used"),
        "pair1": 100.0 * sum(frame["stats"]["pair1_updates"] for frame in steady) / updates,
        "exact": mean(exact_steady, "tokens"),
        "tokens": mean(steady, "tokens"),
        "kept": 100.0 * sum(frame["stats"]["kept"] for frame in steady) / reached,
        "least": sum(frame["stats"]["evictions_min"] for frame in sets["frames"]),
        "most": sum(frame["stats"]["evictions_max"] for frame in sets["frames"]),
        "path": "same" if sets["words"] == exact["words"] else "differs",
        "cost": "same" if sets["final"][0] == exact["final"][0] else "differs",
        "bound": keys_per_set_bound(steady_keys(exact), hash_function),
    }
    row["share"] = 100.0 * row["tokens"] / row["exact"]
    return row


def random_case(seed):
    """The workload with its 75 states at random places, so keys hash at random."""
    blocks = random.Random(seed).sample(range(vm.LEX_ARCS // 4), gen_cases.WORKLOAD_NODES)
    return gen_cases.build_workload(seed, lambda node: 4 * blocks[node], "random%d" % seed)


def random_cases(count):
    cases = []
    seed = 0
    while len(cases) < count:
        seed += 1
        case = random_case(seed)
        if case is not None:
            cases.append(case)
    return cases


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def layout_faults(name, label, row, candidate):
    """Targets of the candidate hash, and for each other hash the figure
    that the specification gives as the reason to replace it."""
    faults = []
    if row["path"] != "same" or row["cost"] != "same":
        faults.append("best path or final cost differs from the exact store")
    if label == candidate:
        if not SHARE_LOW <= row["pair1"] <= SHARE_HIGH:
            faults.append("set controller 1 takes %.1f%% of the updates" % row["pair1"])
        if name in CLEAN_LAYOUTS and row["most"]:
            faults.append("a set receives more than two keys")
        if name in KEPT_LAYOUTS and row["share"] < LAYOUT_KEPT:
            faults.append("keeps %.1f%% of the exact store's tokens" % row["share"])
    elif label == "1.0" and name == "compiler" and row["pair1"] > 0:
        faults.append("no longer sends every update to set controller 0")
    elif label == "1.1" and name in KEPT_LAYOUTS and row["share"] >= LAYOUT_KEPT:
        faults.append("no longer shows the 1.1 loss")
    elif label == "A" and name == "eight-arc" and row["share"] >= LAYOUT_KEPT:
        faults.append("no longer shows the loss of attempt A")
    return faults


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="compare the token store with the exact store")
    parser.add_argument("--report", required=True)
    parser.add_argument("--candidate", default="1.2", choices=[label for label, _ in HASHES],
                        help="hash that the targets apply to")
    arguments = parser.parse_args()
    candidate = arguments.candidate
    hashes = dict(HASHES)
    failures = []

    # Workload and the report's random cases with the candidate
    placements = random_cases(RANDOM_PLACEMENTS)
    exact_runs = {}
    case_rows = []
    for case in [gen_cases.case_workload()] + placements[:RANDOM_CASES]:
        exact_runs[case.name] = run(case, None, hashes[candidate])
        row = compare(run(case, vm.WAYS, hashes[candidate]), exact_runs[case.name], hashes[candidate])
        row["name"] = case.name
        faults = []
        if row["path"] != "same" or row["cost"] != "same":
            faults.append("best path or final cost differs from the exact store")
        if case.name.startswith("random") and row["kept"] < RANDOM_KEPT:
            faults.append("keeps %.1f%% of the keys reached" % row["kept"])
        row["check"] = "FAIL" if faults else "pass"
        failures += ["%s with hash %s: %s" % (case.name, candidate, fault) for fault in faults]
        case_rows.append(row)

    # Every placement with every hash
    population = {label: [] for label, _ in HASHES}
    for case in placements:
        if case.name not in exact_runs:
            exact_runs[case.name] = run(case, None, vm.set_hash)
        for label, hash_function in HASHES:
            population[label].append(compare(run(case, vm.WAYS, hash_function),
                                             exact_runs[case.name], hash_function))
    population_rows = []
    for label, _ in HASHES:
        rows = population[label]
        row = {
            "hash": label,
            "mean": sum(row["kept"] for row in rows) / len(rows),
            "least": min(row["kept"] for row in rows),
            "most": max(row["kept"] for row in rows),
            "below": sum(1 for row in rows if row["kept"] < RANDOM_KEPT),
            "report": sum(1 for row in rows[:RANDOM_CASES] if row["kept"] < RANDOM_KEPT),
            "same": sum(1 for row in rows if row["path"] == "same" and row["cost"] == "same"),
        }
        faults = []
        if row["same"] != len(rows):
            faults.append("best path or final cost differs from the exact store in %d placements"
                          % (len(rows) - row["same"]))
        if label == candidate and row["mean"] < RANDOM_KEPT:
            faults.append("keeps %.1f%% of the keys reached on average" % row["mean"])
        if label == "C" and label != candidate and row["report"] == 0:
            faults.append("no report case below %.0f%%, which was the reason to keep B" % RANDOM_KEPT)
        row["check"] = "FAIL" if faults else "pass"
        failures += ["random placements with hash %s: %s" % (label, fault) for fault in faults]
        population_rows.append(row)

    # Structured layouts with every hash
    layout_rows = []
    for name, arcs, placement, lm_text, build in LAYOUTS:
        case = build()
        exact = run(case, None, vm.set_hash)
        for label, hash_function in HASHES:
            row = compare(run(case, vm.WAYS, hash_function), exact, hash_function)
            row.update({"name": name, "hash": label})
            faults = layout_faults(name, label, row, candidate)
            row["check"] = "FAIL" if faults else "pass"
            failures += ["%s layout with hash %s: %s" % (name, label, fault) for fault in faults]
            layout_rows.append(row)

    lines = [
        "Generated by model/accuracy.py from the workload case and its variants, do not edit.",
        "",
        "Each case is decoded twice: with the exact store (one entry for each key,",
        "no evictions) and with the two-way sets of the block. Tokens are the mean",
        "valid tokens read in the last %d frames, and kept is the share of the keys" % STEADY_FRAMES,
        "reached in those frames that the sets keep. Evictions are the model's",
        "range over the utterance. Path compares the word sequence of the best path",
        "with the exact store's, and cost compares the final record's cost.",
        "",
        "The set hashes compared are the following, with the XOR2 gates of one copy.",
        "Hash 1.2 is attempt B and the hash of the block.",
        "",
        "%-6s %-6s %s" % ("hash", "XOR2", "key bits of s[0] to s[8]"),
    ]
    for label, _ in HASHES:
        terms = HASH_TERMS[label]
        text = " ".join("/".join(["x%d" % bit for bit in lex_bits] + ["m%d" % bit for bit in lm_bits])
                        for lex_bits, lm_bits in terms)
        lines.append("%-6s %-6d %s" % (label, xor2_count(terms), text))
    lines += [
        "",
        "xN is lex[N] and mN is lm[N]; a slash separates the bits of one set bit.",
        "",
        "The workload and the first %d random placements, with hash %s:" % (RANDOM_CASES, candidate),
        "",
        "%-10s %-7s %-6s %-13s %-12s %-8s %-12s %-6s %-6s %-5s" % (
            "case", "frames", "bound", "tokens exact", "tokens sets", "kept", "evictions", "path",
            "cost", "check"),
    ]
    for row in case_rows:
        lines.append("%-10s %-7d %-6d %-13.1f %-12.1f %-8s %-12s %-6s %-6s %-5s" % (
            row["name"], row["frames"], row["bound"], row["exact"], row["tokens"], "%.1f%%" % row["kept"],
            "%d..%d" % (row["least"], row["most"]), row["path"], row["cost"], row["check"]))
    lines += [
        "",
        "A random case is the workload with its 75 lexicon states placed at random",
        "multiples of four arcs, so that the 600 keys of a steady frame hash at",
        "random. Bound is the most keys that one set can receive, as defined for",
        "the layouts below. With any linear hash the eight keys of one state (its",
        "eight LM contexts) take eight sets that form one of 64 groups, and the",
        "states fall into the groups at random, so the kept share of one placement",
        "is a draw.",
        "",
        "The first %d placements, the report cases above among them, give for each" % RANDOM_PLACEMENTS,
        "hash the mean, least and most kept share, the placements below %.0f%%," % RANDOM_KEPT,
        "those of the report cases below %.0f%%, and the placements whose path and" % RANDOM_KEPT,
        "cost equal the exact store's:",
        "",
        "%-6s %-10s %-8s %-8s %-7s %-13s %-10s %-5s" % (
            "hash", "mean kept", "least", "most", "below", "report below", "same", "check"),
    ]
    for row in population_rows:
        lines.append("%-6s %-10s %-8s %-8s %-7d %-13d %-10s %-5s" % (
            row["hash"], "%.1f%%" % row["mean"], "%.1f%%" % row["least"], "%.1f%%" % row["most"],
            row["below"], row["report"], "%d of %d" % (row["same"], RANDOM_PLACEMENTS),
            row["check"]))
    lines += [
        "",
        "The kept share of the report cases with each hash:",
        "",
        "%-6s " % "hash" + " ".join("%-9s" % case.name for case in placements[:RANDOM_CASES]),
    ]
    for label, _ in HASHES:
        lines.append("%-6s " % label + " ".join("%-9s" % ("%.1f%%" % row["kept"])
                                                for row in population[label][:RANDOM_CASES]))
    lines += [
        "",
        "The workload model is also laid out as a model compiler might pack it.",
        "Every layout keeps the 75 states of the workload, every third state",
        "holds only its two passing arcs where the table gives 2 and 4 arcs, and",
        "the 8 LM contexts, 8 bigram states and the root are numbered as given.",
        "The eight-arc layout was fixed before attempt A, whose derivation it did",
        "not enter. Attempt B covers it among its 24 combinations of key bits, so",
        "the odd-lm layout was fixed before attempt B to test B in its place.",
        "",
        "%-10s %-8s %-48s %-8s" % ("layout", "arcs", "state i starts at arc", "LM"),
    ]
    for name, arcs, placement, lm_text, build in LAYOUTS:
        lines.append("%-10s %-8s %-48s %-8s" % (name, arcs, placement, lm_text))
    lines += [
        "",
        "Bound is the most keys that one set can receive from the keys that",
        "differ from a reached key only in bits that the reached keys vary. Sets",
        "is the mean number of sets that receive an update in a steady frame,",
        "ctrl 1 the share of the updates that go to set controller 1, and kept",
        "the steady tokens of the sets as a share of the exact store's.",
        "",
        "%-10s %-5s %-6s %-7s %-7s %-13s %-12s %-7s %-12s %-5s %-5s %-5s" % (
            "layout", "hash", "bound", "sets", "ctrl 1", "tokens exact", "tokens sets", "kept",
            "evictions", "path", "cost", "check"),
    ]
    for row in layout_rows:
        lines.append("%-10s %-5s %-6d %-7.1f %-7s %-13.1f %-12.1f %-7s %-12s %-5s %-5s %-5s" % (
            row["name"], row["hash"], row["bound"], row["sets"], "%.1f%%" % row["pair1"],
            row["exact"], row["tokens"], "%.1f%%" % row["share"],
            "%d..%d" % (row["least"], row["most"]), row["path"], row["cost"], row["check"]))
    lines += [
        "",
        "Every row is checked. A row fails when its best path or final cost",
        "differs from the exact store's. With hash %s, a random case fails below" % candidate,
        "%.0f%% kept and the placements fail below a mean of %.0f%%, and a layout" % (RANDOM_KEPT, RANDOM_KEPT),
        "fails when set controller 1 takes less than %.0f%% or more than %.0f%% of" % (SHARE_LOW, SHARE_HIGH),
        "its updates, the workload and compiler layouts when a set receives more",
        "than two keys, and the four-arc and even-lm layouts below %.0f%% kept." % LAYOUT_KEPT,
        "The other hashes are held to the figure that replaced them: 1.0 sends",
        "every update of the compiler layout to set controller 0, 1.1 keeps less",
        "than %.0f%% in the four-arc and even-lm layouts, attempt A less than %.0f%%" % (LAYOUT_KEPT, LAYOUT_KEPT),
        "in the eight-arc layout, and attempt C has a report case below %.0f%%." % RANDOM_KEPT,
    ]
    for failure in failures:
        lines.append("FAIL %s" % failure)

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
