#!/usr/bin/env python3
"""Cycle estimate of the watch-visit rate of bcp_engine on the sustained workload.

Propagation is real two-watched-literal propagation, run in the order in which
the walkers issue their visits.
"""

import argparse
import collections
import heapq
import math
import multiprocessing
import random
import sys

# relink schedule, in cycles after the entry read at the SRAM pins
BLOCKER_CHECK = 2
FETCH_REQUEST = 2
FIRST_TEST = 7
SKIP_DONE = 3
INSERT_HEAD_READ = 2
INSERT_ENTRY_WRITE = 4
INSERT_HEAD_WRITE = 5
RELINK_DONE = 6
FEEDBACK = 11
HEAD_TO_ENTRY = 2

# controller round trip
QUIESCENT_DETECT = 1
LANE_OUT = 2
CONTROLLER = 1
COMMAND_IN = 2
DISPATCH = 1
DISPATCH_TO_ENTRY = 1 + HEAD_TO_ENTRY

# plan figures for the port bound
PLAN_HEAD_READS = 0.25
PLAN_RELINK_ACCESSES = 3.3
KEEP_INSERT_ACCESSES = 3

BANKS = 4
HEAD_ROWS = 74
ENTRY_SLOTS = 2 * (256 - HEAD_ROWS)
USABLE_ENTRIES = 292
TARGET_VISITS_PER_KCYCLE = 1500
UNLIMITED = 64


def make_instance(variables, clauses, seed):
    rng = random.Random(seed)
    rows = []
    for _ in range(clauses):
        chosen = rng.sample(range(variables), 3)
        rows.append([2 * v + rng.randrange(2) for v in chosen])

    # balance the watch entries over the banks, as the load program does
    watches = [0] * variables
    for row in rows:
        for literal in row[:2]:
            watches[literal >> 1] += 1
    bank_of = [0] * variables
    load = [0] * BANKS
    for v in sorted(range(variables), key=lambda v: -watches[v]):
        b = min(range(BANKS), key=lambda b: load[b])
        bank_of[v] = b
        load[b] += watches[v]
    return rows, bank_of


class Entry:
    __slots__ = ("clause", "blocker", "linked_at", "episode", "kept")

    def __init__(self, clause, blocker):
        self.clause = clause
        self.blocker = blocker
        self.linked_at = -1
        self.episode = -1
        self.kept = False


class Walk:
    __slots__ = ("literal", "level", "entries", "position", "first_read", "previous_relinked")

    def __init__(self, literal, level, entries, first_read):
        self.literal = literal
        self.level = level
        self.entries = entries
        self.position = 0
        self.first_read = first_read
        self.previous_relinked = False


class Walker:
    def __init__(self, bank, in_flight):
        self.bank = bank
        self.in_flight = in_flight
        self.reset()

    def reset(self):
        self.lists = []
        self.handbacks = collections.deque()
        self.walk = None
        self.last_issue = -10
        self.last_head = -10
        self.retires = collections.deque(maxlen=self.in_flight)
        self.last_retire = 0
        self.scheduled = False

    def slot_free(self):
        if len(self.retires) == self.in_flight:
            return self.retires[0]
        return 0

    def next_action(self):
        issue = max(self.last_issue + 1, self.slot_free())
        if self.handbacks:
            return max(issue, self.handbacks[0][0]), "handback"
        if self.walk is not None and self.walk.position < len(self.walk.entries):
            return max(issue, self.walk.first_read), "visit"
        if self.lists:
            ready = self.lists[0][0]
            return max(ready - HEAD_TO_ENTRY, self.last_head + 1), "head"
        return None, None


class Engine:
    def __init__(self, rows, bank_of, in_flight, ports):
        self.rows = [list(r) for r in rows]
        self.bank_of = bank_of
        self.ports = ports
        self.variables = len(bank_of)
        self.value = [None] * self.variables
        self.when = [0] * self.variables
        self.lists = collections.defaultdict(list)
        for c, row in enumerate(self.rows):
            for slot in (0, 1):
                self.lists[row[slot]].append(Entry(c, row[1 - slot]))
        self.bank_entries = [0] * BANKS
        for literal, entries in self.lists.items():
            self.bank_entries[self.bank_of[literal >> 1]] += len(entries)
        self.bank_peak = list(self.bank_entries)
        self.walkers = [Walker(b, in_flight) for b in range(BANKS)]
        self.stats = collections.Counter()
        self.episode = 0

    def bank(self, literal):
        return self.bank_of[literal >> 1]

    def seen(self, literal, time):
        v = self.value[literal >> 1]
        if v is None or self.when[literal >> 1] > time:
            return None
        return (v ^ (literal & 1)) == 1

    def reserve(self, bank, time, kind):
        self.stats["access_" + kind] += 1
        if not self.ports:
            return time
        used = self.port_used[bank]
        while time in used:
            time += 1
        used.add(time)
        return time

    def move_entries(self, source, target):
        self.bank_entries[source] -= 1
        self.bank_entries[target] += 1
        self.bank_peak[target] = max(self.bank_peak[target], self.bank_entries[target])

    def queue_list(self, literal, ready, level):
        walker = self.walkers[self.bank(literal)]
        heapq.heappush(walker.lists, (ready, self.sequence, literal, level))
        self.sequence += 1
        self.wake(walker)

    def wake(self, walker):
        if not walker.scheduled:
            time, _ = walker.next_action()
            if time is not None:
                heapq.heappush(self.events, (time, walker.bank))
                walker.scheduled = True

    def propagate(self, decision, undo):
        """Walk from a decision dispatched at cycle 0 until quiescent or flushed.

        Returns (end, conflict): the cycle at which the controller's next command
        is dispatched follows from them.
        """
        self.episode += 1
        self.events = []
        self.sequence = 0
        self.port_used = [set() for _ in range(BANKS)]
        self.head_read = {}
        self.lock = {}
        self.cutoff = None
        self.conflict_at = None
        self.undo = undo
        self.last_lane = 0
        self.levels = 0
        for walker in self.walkers:
            walker.reset()

        # times are counted from this decision's dispatch
        self.when = [-1] * self.variables

        self.value[decision >> 1] = (decision & 1) ^ 1
        self.when[decision >> 1] = 0
        undo.append(decision >> 1)
        self.queue_list(decision ^ 1, DISPATCH_TO_ENTRY, 1)

        while self.events:
            time, bank = heapq.heappop(self.events)
            walker = self.walkers[bank]
            walker.scheduled = False
            time, kind = walker.next_action()
            if time is None:
                continue
            if self.cutoff is not None and time >= self.cutoff:
                continue
            if kind == "head":
                self.start_walk(walker, time)
            elif kind == "handback":
                ready, entry, literal, level = walker.handbacks.popleft()
                self.visit(walker, time, entry, literal, level, handback=True)
            else:
                walk = walker.walk
                entry = walk.entries[walk.position]
                walk.position += 1
                self.visit(walker, time, entry, walk.literal, walk.level, handback=False)
            self.wake(walker)

        drained = max(w.last_retire for w in self.walkers)
        if self.conflict_at is not None:
            for walker in self.walkers:
                for ready, entry, literal, level in walker.handbacks:
                    drained = self.keep_insert(walker, drained, entry, literal) + 1
                walker.handbacks.clear()
        self.stats["levels"] += self.levels
        return max(drained, self.last_lane), self.conflict_at is not None

    def start_walk(self, walker, time):
        ready, _, literal, level = heapq.heappop(walker.lists)
        time = self.reserve(walker.bank, time, "head")
        walker.last_head = time
        self.head_read[literal] = time
        self.stats["lists"] += 1
        self.levels = max(self.levels, level)
        entries = []
        for entry in list(self.lists[literal]):
            # linked after the head read, so this walk cannot see it
            if entry.episode == self.episode and entry.linked_at > time and not entry.kept:
                self.lists[literal].remove(entry)
                self.handback(literal, entry, entry.linked_at, level)
            else:
                entries.append(entry)
        walker.walk = Walk(literal, level, list(entries), max(ready, time + HEAD_TO_ENTRY))

    def handback(self, literal, entry, head_write, level):
        walker = self.walkers[self.bank(literal)]
        walker.handbacks.append((head_write + 1, entry, literal, level))
        self.stats["handbacks"] += 1
        self.wake(walker)

    def keep_insert(self, walker, time, entry, literal):
        for step in range(KEEP_INSERT_ACCESSES):
            time = self.reserve(walker.bank, time + 1, "keep")
        entry.linked_at = time
        entry.episode = self.episode
        entry.kept = True
        self.lists[literal].insert(0, entry)
        self.stats["keep_inserts"] += 1
        return time

    def visit(self, walker, desired, entry, literal, level, handback):
        if handback:
            issue = desired
        else:
            issue = self.reserve(walker.bank, desired, "entry")
        stats = self.stats
        stats["visits"] += 1
        walker.last_issue = issue
        c = entry.clause
        relinked = False
        kept_on_list = True

        if self.seen(entry.blocker, issue + BLOCKER_CHECK):
            stats["skips"] += 1
            done = issue + SKIP_DONE
        else:
            fetch = max(issue + FETCH_REQUEST, self.lock.get(c, 0))
            test = fetch + FIRST_TEST - FETCH_REQUEST
            row = self.rows[c]
            slot = 0 if row[0] == literal else 1
            assert row[slot] == literal
            other = row[1 - slot]
            if self.seen(other, test):
                stats["keeps"] += 1
                done = test + 1
                self.lock[c] = test
            else:
                target = None
                for j in range(2, len(row)):
                    if self.seen(row[j], test + j - 2) is not False:
                        target = j
                        break
                if target is not None:
                    relinked = True
                    kept_on_list = False
                    done = self.relink(walker, entry, literal, row, slot, target, test + target - 2, handback)
                else:
                    found = test + max(0, len(row) - 3)
                    done = found + 1
                    self.lock[c] = found
                    self.imply(other, c, found, issue + FEEDBACK + (found - issue - FIRST_TEST), level)

        if handback and kept_on_list:
            done = self.keep_insert(walker, max(done, walker.last_retire), entry, literal) + 1

        if not handback:
            walker.walk.previous_relinked = relinked
        retire = max(done, walker.last_retire)
        walker.retires.append(retire)
        walker.last_retire = retire

    def relink(self, walker, entry, literal, row, slot, target, insert, handback):
        stats = self.stats
        stats["relinks"] += 1
        new_literal = row[target]
        row[slot], row[target] = row[target], row[slot]
        entry.blocker = row[1 - slot]
        entry.kept = False

        if not handback:
            self.lists[literal].remove(entry)
            # a run of relinked entries is unlinked by one write of the last kept entry
            if not walker.walk.previous_relinked:
                self.reserve(walker.bank, insert + INSERT_HEAD_WRITE, "unlink")
                stats["unlink_writes"] += 1

        target_bank = self.bank(new_literal)
        self.move_entries(walker.bank, target_bank)
        self.reserve(target_bank, insert + INSERT_HEAD_READ, "insert")
        self.reserve(target_bank, insert + INSERT_ENTRY_WRITE, "insert")
        head_write = self.reserve(target_bank, insert + INSERT_HEAD_WRITE, "insert")
        self.lock[entry.clause] = head_write

        if new_literal in self.head_read and self.head_read[new_literal] < head_write:
            self.handback(new_literal, entry, head_write, self.walkers[target_bank].walk.level
                          if self.walkers[target_bank].walk else 1)
        else:
            entry.linked_at = head_write
            entry.episode = self.episode
            self.lists[new_literal].insert(0, entry)
        return insert + RELINK_DONE

    def imply(self, literal, clause, found, ready, level):
        stats = self.stats
        var = literal >> 1
        want = (literal & 1) ^ 1
        lane = found + 1 + LANE_OUT
        self.last_lane = max(self.last_lane, lane)
        if self.value[var] is not None:
            if self.value[var] == want:
                stats["dropped"] += 1
                return
            self.conflict(found)
            return
        stats["implied"] += 1
        self.value[var] = want
        self.when[var] = found + 1
        self.undo.append(var)
        self.queue_list(literal ^ 1, ready, level + 1)

    def conflict(self, found):
        self.stats["conflicts"] += 1
        if self.conflict_at is None:
            self.conflict_at = found
            flush_acts = found + 1 + LANE_OUT + CONTROLLER + COMMAND_IN + DISPATCH
            self.cutoff = flush_acts


def choose(rows, value):
    """Most occurrences in the shortest open clauses, majority polarity."""
    best_length = 4
    score = collections.Counter()
    for row in rows:
        open_literals = []
        satisfied = False
        for literal in row:
            v = value[literal >> 1]
            if v is None:
                open_literals.append(literal)
            elif (v ^ (literal & 1)) == 1:
                satisfied = True
                break
        if satisfied or not open_literals:
            continue
        if len(open_literals) < best_length:
            best_length = len(open_literals)
            score.clear()
        if len(open_literals) == best_length:
            score.update(open_literals)
    if not score:
        for v, x in enumerate(value):
            if x is None:
                return 2 * v
        return None
    literal = max(score, key=lambda l: (score[l] + score[l ^ 1], score[l], -l))
    return literal


def solve(rows, bank_of, in_flight, ports, max_decisions):
    engine = Engine(rows, bank_of, in_flight, ports)
    levels = []
    flip = None
    cycles = 0
    decisions = 0
    result = "open"
    while max_decisions is None or decisions < max_decisions:
        if flip is None:
            decision = choose(engine.rows, engine.value)
            if decision is None:
                result = "sat"
                break
            levels.append({"decision": decision, "flipped": False, "variables": []})
        else:
            decision = flip
        level = levels[-1]
        level["variables"] = []
        decisions += 1
        end, conflict = engine.propagate(decision, level["variables"])

        engine.stats["walk_cycles"] += end
        if not conflict:
            flip = None
            turnaround = QUIESCENT_DETECT + LANE_OUT + CONTROLLER + COMMAND_IN + DISPATCH
            engine.stats["fence_cycles"] += turnaround
            cycles += end + turnaround
            continue

        # flush, unassign the undone levels two variables a command, flip
        released = []
        while levels and levels[-1]["flipped"]:
            released += levels.pop()["variables"]
        if levels:
            level = levels[-1]
            released += level["variables"]
            level["flipped"] = True
            level["decision"] ^= 1
            flip = level["decision"]
        for var in released:
            engine.value[var] = None
        unassigns = math.ceil(len(released) / 2)
        engine.stats["unassign_commands"] += unassigns
        if not levels:
            result = "unsat"
            cycles += end + LANE_OUT
            break
        turnaround = LANE_OUT + CONTROLLER + unassigns + COMMAND_IN + DISPATCH
        engine.stats["flush_cycles"] += turnaround
        engine.stats["flushes"] += 1
        cycles += end + turnaround

    if result == "sat":
        for row in rows:
            if not any(engine.seen(literal, 0) for literal in row):
                raise RuntimeError("propagation left clause %s false" % row)
    return engine, cycles, decisions, result


def run_one(variables, clauses, seed, in_flight, ports, max_decisions):
    rows, bank_of = make_instance(variables, clauses, seed)
    engine, cycles, decisions, result = solve(rows, bank_of, in_flight, ports, max_decisions)
    engine.stats["cycles"] = cycles
    engine.stats["decisions"] = decisions
    engine.stats["result_" + result] = 1
    engine.stats["bank_peak"] = max(engine.bank_peak)
    return in_flight, ports, engine.stats


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--variables", type=int, default=139)
    parser.add_argument("--clauses", type=int, default=584)
    parser.add_argument("--instances", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-decisions", type=int, default=None)
    parser.add_argument("--in-flight", type=int, nargs="+", default=[1, 2, 4, 8])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--recommendation", help="file that receives the recommended visits in flight")
    args = parser.parse_args()

    # the largest depth stands for an unlimited walker, to show the latency ceiling
    depths = sorted(set(args.in_flight)) + [UNLIMITED]
    tasks = [(args.variables, args.clauses, args.seed + i, k, ports, args.max_decisions)
             for k in depths for ports in (True, False) for i in range(args.instances)]
    with multiprocessing.Pool(args.jobs) as pool:
        outcomes = pool.starmap(run_one, tasks)
    totals = collections.defaultdict(collections.Counter)
    peaks = collections.defaultdict(int)
    for k, ports, stats in outcomes:
        peaks[k, ports] = max(peaks[k, ports], stats.pop("bank_peak"))
        totals[k, ports].update(stats)

    stats = totals[depths[0], True]
    visits = stats["visits"]
    decisions = stats["decisions"]
    print("workload: %d variables, %d clauses, %d instances from seed %d, %d sat, %d unsat"
          % (args.variables, args.clauses, args.instances, args.seed,
             stats["result_sat"], stats["result_unsat"]))
    print("decisions %d, visits %d, fullest bank %d of %d entry slots (%d usable)"
          % (decisions, visits, peaks[depths[0], True], ENTRY_SLOTS, USABLE_ENTRIES))
    print()
    print("relink schedule: check %d, first test %d, insert head read +%d, entry write +%d, "
          "head write +%d, feedback %d, fence turnaround %d"
          % (BLOCKER_CHECK, FIRST_TEST, INSERT_HEAD_READ, INSERT_ENTRY_WRITE, INSERT_HEAD_WRITE,
             FEEDBACK, QUIESCENT_DETECT + LANE_OUT + CONTROLLER + COMMAND_IN + DISPATCH))
    print()
    print("visit statistics (decision = ASSIGN with the new-level bit, flips included)")
    print("  visits per decision       %.2f" % (visits / decisions))
    print("  levels per decision       %.2f" % (stats["levels"] / decisions))
    print("  visits per level          %.2f" % (visits / stats["levels"]))
    print("  lists per decision        %.2f" % (stats["lists"] / decisions))
    print("  flushes per decision      %.3f" % (stats["flushes"] / decisions))
    print("  conflict lanes per decision %.3f" % (stats["conflicts"] / decisions))
    print("  unassign commands per flush %.2f" % (stats["unassign_commands"] / max(1, stats["flushes"])))
    for name in ("skips", "keeps", "relinks", "implied", "dropped", "handbacks"):
        print("  %-25s %.4f" % (name + " share", stats[name] / visits))
    head_reads = stats["access_head"] / visits
    relink_accesses = (stats["access_insert"] + stats["access_unlink"]) / max(1, stats["relinks"])
    print("  head reads per visit      %.3f" % head_reads)
    print("  accesses per relink       %.2f" % relink_accesses)
    print()

    relink_share = stats["relinks"] / visits
    plan_bound = BANKS / (1 + PLAN_HEAD_READS + PLAN_RELINK_ACCESSES * relink_share)
    accesses = sum(stats["access_" + kind] for kind in ("entry", "head", "insert", "unlink", "keep"))
    measured_bound = BANKS * visits / accesses
    print("bound 2, four watch-bank ports: %.2f visits a cycle with 0.25 head reads and 3.3 accesses "
          "a relink, %.2f with the measured accesses" % (plan_bound, measured_bound))
    print()
    print("in flight  bound 1 (no port limit)  estimate  visits/kcycle  cycles/decision  walking  fence  flush")
    estimates = {}
    for k in depths:
        free = totals[k, False]
        both = totals[k, True]
        latency_bound = free["visits"] / free["cycles"]
        estimate = both["visits"] / both["cycles"]
        label = "no limit" if k == UNLIMITED else str(k)
        if k != UNLIMITED:
            estimates[k] = estimate
        print("%9s  %23.3f  %8.3f  %13.0f  %15.1f  %7.1f  %5.1f  %5.1f"
              % (label, latency_bound, estimate, 1000 * estimate, both["cycles"] / both["decisions"],
                 both["walk_cycles"] / both["decisions"], both["fence_cycles"] / both["decisions"],
                 both["flush_cycles"] / both["decisions"]))

    # the smallest depth within 5% of the best is chosen, because every slot costs walker tables
    best = max(estimates.values())
    choice = min(k for k in estimates if estimates[k] >= 0.95 * best)
    figure = round(1000 * estimates[choice])
    print()
    print("recommended visits in flight per walker: %d" % choice)
    shortfall = TARGET_VISITS_PER_KCYCLE - figure
    if shortfall > 0:
        print("target of %d visits per kcycle missed by %d (%.0f%%)"
              % (TARGET_VISITS_PER_KCYCLE, shortfall, 100 * shortfall / TARGET_VISITS_PER_KCYCLE))
    print("FIGURE watch_visits_per_kcycle %d" % figure)
    if args.recommendation:
        with open(args.recommendation, "w") as handle:
            handle.write("visits in flight per walker: %d\n" % choice)
            handle.write("FIGURE watch_visits_per_kcycle %d\n" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
