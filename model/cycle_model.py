#!/usr/bin/env python3
# ============================================================================
# cycle_model.py    Cycle-level throughput model of the decoder
# ============================================================================

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import vdec_model as vm

SLOT_ADDRESSES = 256
SCAN_INTERVAL = 2
SCAN_LATENCY = 2
FEED_DEPTH = 8
ARC_TO_REQUEST = 4
SET_READ_TO_WRITE = 2
SET_CONTROLLERS = 2
PROBE_TO_SCAN = 3
LM_QUEUE_DEPTH = 4
LM_WALKS = 2
CYCLES_PER_PROBE = 2
TURNAROUND = 4
BUILT_LANES = 2
SET_QUEUE = 2
CYCLE_LIMIT = 200000


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

class Lane:

    def __init__(self):
        self.events = deque()
        self.word = None
        self.in_flight = deque()

    def idle(self):
        return not self.events and not self.in_flight


class SetController:
    """One pair of banks. An update reads both ways in one access and writes
    both two cycles later when the set changes; the macros are single-port,
    so a write cycle takes the port from the next read."""

    def __init__(self, depth):
        self.depth = depth
        self.queue = deque()
        self.writes = set()
        self.reads = 0
        self.stored = {}
        self.accepted = False

    def idle(self, cycle):
        return not self.queue and not any(write >= cycle for write in self.writes)

    def offer(self, set_index, update):
        if self.accepted or len(self.queue) >= self.depth:
            return False
        self.queue.append((set_index, update))
        self.accepted = True
        return True

    def step(self, cycle):
        self.accepted = False
        if cycle in self.writes:
            self.writes.discard(cycle)
            return
        if not self.queue:
            return
        set_index, update = self.queue.popleft()
        self.reads += 1

        # Forwarding makes the update see every earlier update of its set.
        ways = self.stored.get(set_index, [])
        changed, evicted = vm.set_update(ways, update)
        if changed != ways:
            self.stored[set_index] = changed
            self.writes.add(cycle + SET_READ_TO_WRITE)


class LmUnit:

    def __init__(self):
        self.queue = deque()
        self.walks = []
        self.output = deque()

    def idle(self):
        return not self.queue and not self.walks and not self.output

    def step(self, cycle):
        finished = [walk for walk in self.walks if walk[0] <= cycle]
        for walk in finished:
            self.walks.remove(walk)
            if walk[1] is not None:
                self.output.append(walk[1:])
        if self.queue and len(self.walks) < LM_WALKS:
            probes, update_hash, update = self.queue.popleft()
            result = (update_hash, update) if update is not None else None
            self.walks.append((cycle + CYCLES_PER_PROBE * probes,) + (result or (None,)))


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------

def simulate_frame(trace, lanes, bank_depth, probe_arcs):
    by_address = {}
    for position, lex, events in trace:
        by_address.setdefault(position >> 2, []).append((lex, events))

    lane_units = [Lane() for _ in range(lanes)]
    banks = [SetController(bank_depth) for _ in range(SET_CONTROLLERS)]
    lm_unit = LmUnit()
    feed = deque()
    reads = deque()
    next_address = 0
    priority = 0
    stats = {"lane_stalls": 0, "lex_waits": 0, "bank_full": 0, "lm_full": 0}

    # Probe: lane 0 runs the best token's arcs, then the threshold is
    # registered and the scan starts.
    cycle = (probe_arcs + ARC_TO_REQUEST + PROBE_TO_SCAN) if probe_arcs else 0
    scan_start = cycle

    while True:
        for bank in banks:
            bank.step(cycle)
        lm_unit.step(cycle)

        # LM results to the banks
        while lm_unit.output:
            update_hash, update = lm_unit.output[0]
            if not banks[vm.pair_of(update_hash)].offer(update_hash, update):
                break
            lm_unit.output.popleft()

        # Lane results at cycle 4 to the banks or the LM queue
        order = list(range(lanes))
        order = order[priority:] + order[:priority]
        priority = (priority + 1) % lanes
        stalled = set()
        for number in order:
            lane = lane_units[number]
            if not lane.in_flight or lane.in_flight[0][0] > cycle:
                continue
            due, kind, update_hash, probes, update = lane.in_flight[0]
            if kind == "update":
                delivered = banks[vm.pair_of(update_hash)].offer(update_hash, update)
                if not delivered:
                    stats["bank_full"] += 1
            elif kind in ("walk_update", "walk_drop"):
                delivered = len(lm_unit.queue) < LM_QUEUE_DEPTH
                if delivered:
                    lm_unit.queue.append((probes, update_hash, update))
                else:
                    stats["lm_full"] += 1
            else:
                delivered = True
            if delivered:
                lane.in_flight.popleft()
            else:
                stalled.add(number)
                stats["lane_stalls"] += 1
                lane.in_flight = deque((entry[0] + 1,) + entry[1:] for entry in lane.in_flight)

        # Arc issue with lexicon memory arbitration
        memory_busy = set()
        for number in order:
            lane = lane_units[number]
            if number in stalled or not lane.events:
                continue
            kind, index, update_hash, probes, update = lane.events[0]
            word = index >> 1
            if word != lane.word:
                if word & 1 in memory_busy:
                    stats["lex_waits"] += 1
                    continue
                memory_busy.add(word & 1)
                lane.word = word
            lane.events.popleft()
            lane.in_flight.append((cycle + ARC_TO_REQUEST, kind, update_hash, probes, update))

        # Token hand-off to the lowest-numbered ready lane
        if feed:
            for lane in lane_units:
                if not lane.events:
                    lex, events = feed.popleft()
                    lane.events = deque(events)
                    lane.word = None
                    break

        # Scan of the current banks
        while reads and reads[0][0] <= cycle:
            feed.extend(reads.popleft()[1])
        if (next_address < SLOT_ADDRESSES and (cycle - scan_start) % SCAN_INTERVAL == 0
                and len(feed) + 4 * (len(reads) + 1) <= FEED_DEPTH):
            reads.append((cycle + SCAN_LATENCY, by_address.get(next_address, [])))
            next_address += 1

        cycle += 1
        if (next_address == SLOT_ADDRESSES and not reads and not feed
                and all(lane.idle() for lane in lane_units) and lm_unit.idle()
                and all(bank.idle(cycle) for bank in banks)):
            check_banks(trace, banks)
            return cycle + TURNAROUND, stats
        if cycle > CYCLE_LIMIT:
            raise RuntimeError("frame did not drain within %d cycles" % CYCLE_LIMIT)


def check_banks(trace, banks):
    """The sets must end the frame as the reference model's next bank."""
    updates = {}
    for position, lex, events in trace:
        for kind, index, set_index, probes, update in events:
            if update is not None:
                updates.setdefault(set_index, []).append(update)
    expected = {set_index: vm.set_result(found) for set_index, found in updates.items()}
    found = {}
    for bank in banks:
        found.update(bank.stored)
    if found != expected:
        raise RuntimeError("cycle model sets differ from the reference model")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def simulate_case(frames, lanes, depth):
    cycles = []
    totals = {"lane_stalls": 0, "lex_waits": 0, "bank_full": 0, "lm_full": 0}
    for frame in frames:
        count, stats = simulate_frame(frame["trace"], lanes, depth, frame["stats"]["probe_arcs"])
        cycles.append(count)
        for key in totals:
            totals[key] += stats[key]
    return cycles, totals


def main():
    parser = argparse.ArgumentParser(description="predict cycles per frame of the workload")
    parser.add_argument("--report", required=True)
    parser.add_argument("--lanes", type=int, default=BUILT_LANES, choices=(1, 2, 3),
                        help="lane count of the build, which must meet the goal")
    arguments = parser.parse_args()
    built = arguments.lanes

    case = gen_cases.case_workload()
    entries, results = case.decoder().run(case.utterances)
    frames = results[0]["frames"]
    first, last = case.window
    steady = frames[first:last + 1]
    arcs = sum(frame["stats"]["arcs"] for frame in steady) / len(steady)
    tokens = sum(frame["stats"]["tokens"] for frame in steady) / len(steady)
    probe = sum(frame["stats"]["probe_arcs"] for frame in steady) / len(steady)

    lines = [
        "Generated by model/cycle_model.py from the workload and records cases, do not edit.",
        "",
        "Workload steady frames %d to %d: %.1f tokens and %.1f arcs a frame." % (first, last, tokens, arcs),
        "Probe of %.1f arcs before each scan, then %d slot addresses at one every %d cycles,"
        % (probe, SLOT_ADDRESSES, SCAN_INTERVAL),
        "feed depth %d, %d set controllers (one access a cycle, write %d cycles after the read"
        % (FEED_DEPTH, SET_CONTROLLERS, SET_READ_TO_WRITE),
        "when the set changes), LM queue %d, %d walks at %d cycles a probe, turn-around %d cycles."
        % (LM_QUEUE_DEPTH, LM_WALKS, CYCLES_PER_PROBE, TURNAROUND),
        "",
        "%-6s %-11s %-13s %-12s %-7s %-12s %-13s %-10s %-8s" % (
            "LANES", "set queue", "frame cycles", "lane cycles", "goal", "lane stalls",
            "lexicon wait", "set busy", "LM full"),
    ]
    failed = False
    for lanes in (1, 2, 3):
        for depth in (2, 4):
            cycles, totals = simulate_case(steady, lanes, depth)
            mean = sum(cycles) / len(cycles)
            verdict = "met" if mean * lanes <= 3000 else "missed"
            failed |= verdict == "missed" and lanes == built and depth == SET_QUEUE
            lines.append("%-6d %-11d %-13.1f %-12.1f %-7s %-12.1f %-13.1f %-10.1f %-8.1f" % (
                lanes, depth, mean, mean * lanes, verdict, totals["lane_stalls"] / len(steady),
                totals["lex_waits"] / len(steady), totals["bank_full"] / len(steady),
                totals["lm_full"] / len(steady)))
    lines.append("")
    lines.append("Frame cycles are the mean over the steady frames, from the probe to the")
    lines.append("last set write, plus the turn-around. The goal is frame cycles times")
    lines.append("LANES at most 3,000. Stalls and waits are cycles a frame. The run fails")
    lines.append("when the built LANES = %d with a set queue of %d misses the goal."
                 % (built, SET_QUEUE))

    # Records case at the built lane count
    records_case = gen_cases.case_records()
    record_frames = records_case.decoder().run(records_case.utterances)[1][0]["frames"]
    cycles, totals = simulate_case(record_frames, built, SET_QUEUE)
    entries = [2 * frame["stats"]["records"] for frame in record_frames]
    bounded = [max(count, entry) for count, entry in zip(cycles, entries)]
    lines.append("")
    lines.append("Records case at LANES = %d: %d frames with %d records, %d cycles in the"
                 % (built, len(record_frames), sum(frame["stats"]["records"] for frame in record_frames),
                    sum(cycles)))
    lines.append("frames (%.0f a frame in steady state), or %d cycles when no frame is"
                 % (sum(cycles[-10:]) / 10, sum(bounded)))
    lines.append("shorter than its lattice entries at one a cycle. The end scan and the")
    lines.append("lattice buffer are not modelled.")

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
