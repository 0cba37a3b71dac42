#!/usr/bin/env python3
"""Cycle estimate of the watch-visit rate of bcp_engine on the sustained workload.

Propagation is real two-watched-literal propagation, run in the order in which
the walkers issue their visits.
"""

import argparse
import collections
import csv
import heapq
import math
import multiprocessing
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bcp_model  # noqa: E402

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
HEADS_PER_ROW = 7

BENCH_SEED = 4242
BENCH_NUM_VARS = 640


class Timing:
    """Schedule of one engine variant, by default the specification's."""

    def __init__(self, args=None):
        self.other_last = False
        self.unlink_accesses = 1
        self.head_flops = False
        self.head_cache = 0
        self.relink_done = RELINK_DONE
        self.feedback = FEEDBACK
        self.head_to_entry = HEAD_TO_ENTRY
        self.insert_entry_write = INSERT_ENTRY_WRITE
        self.insert_head_write = INSERT_HEAD_WRITE
        self.fence = QUIESCENT_DETECT + LANE_OUT + CONTROLLER + COMMAND_IN + DISPATCH
        self.unassign_cycles = 1
        if args is None:
            return

        self.other_last = args.other_last
        self.unlink_accesses = args.unlink_accesses
        self.head_cache = args.head_cache
        self.unassign_cycles = args.unassign_cycles
        if args.fence_cycles is not None:
            self.fence = args.fence_cycles

        # no head row is read, so the entry and the head are both written in the insert's first cycle at the bank
        if args.head_flops:
            self.head_flops = True
            self.head_to_entry -= 1
            self.feedback -= 1
            self.insert_entry_write = INSERT_HEAD_READ
            self.insert_head_write = INSERT_HEAD_READ
            self.relink_done -= INSERT_HEAD_WRITE - INSERT_HEAD_READ

        # direct dispatch
        if args.direct_dispatch:
            self.feedback -= 1

        if args.relink_hold is not None:
            self.relink_done = args.relink_hold - FIRST_TEST

    def dispatch_to_entry(self):
        return DISPATCH + self.head_to_entry

    def describe(self):
        parts = ["check %d, first test %d, entry write +%d, head write +%d, relink held %d, feedback %d, "
                 "fence turnaround %d, unassign %d a command"
                 % (BLOCKER_CHECK, FIRST_TEST, self.insert_entry_write, self.insert_head_write,
                    FIRST_TEST + self.relink_done, self.feedback, self.fence, self.unassign_cycles)]
        if self.other_last:
            parts.append("other watch tested after the candidates")
        if self.unlink_accesses != 1:
            parts.append("unlink %d accesses" % self.unlink_accesses)
        if self.head_flops:
            parts.append("heads in flops")
        if self.head_cache:
            parts.append("%d head rows cached a bank" % self.head_cache)
        return ", ".join(parts)


def make_instance(variables, clauses, seed, width=3):
    rng = random.Random(seed)
    rows = []
    for _ in range(clauses):
        chosen = rng.sample(range(variables), width)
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

    # head index within the bank, in variable order
    head_of = [0] * variables
    count = [0] * BANKS
    for v in range(variables):
        head_of[v] = count[bank_of[v]]
        count[bank_of[v]] += 1
    return rows, bank_of, head_of, None


def bench_literal(literal):
    return 2 * bcp_model.lit_var(literal) + bcp_model.lit_neg(literal)


def interface_literal(literal):
    return bcp_model.lit(literal >> 1, literal & 1)


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def instance_from_images(clause_images, watch_images, num_vars):
    """Rows in slot order and lists in list order, as the bench loads them."""
    clauses, lists, _ = bcp_model.decode_images(clause_images, watch_images, num_vars)
    pointers = sorted(clauses)
    index = {p: c for c, p in enumerate(pointers)}
    rows = [[bench_literal(x) for x in clauses[p]] for p in pointers]
    variables = 1 + max(x >> 1 for row in rows for x in row)
    bank_of = [v & 3 for v in range(variables)]
    head_of = [v >> 2 for v in range(variables)]
    initial = {}
    for literal, entries in lists.items():
        initial[bench_literal(literal)] = [(index[p], bench_literal(b)) for b, p in entries]
    return rows, bank_of, head_of, initial


def bench_instance(folder, num_vars):
    folder = Path(folder)
    clause_images = [read_hex(folder / ("clause_b%d.hex" % b)) for b in range(BANKS)]
    watch_images = [read_hex(folder / ("watch_b%d.hex" % b)) for b in range(BANKS)]
    for images in (clause_images, watch_images):
        for image in images:
            image += [0] * (bcp_model.ROWS - len(image))
    return instance_from_images(clause_images, watch_images, num_vars)


def generated_instance(variables, clauses, width, num_vars):
    # the bench workload's generator and load program, with another clause width
    rng = random.Random(BENCH_SEED)
    lits = []
    while len(lits) < clauses:
        chosen = rng.sample(range(variables), width)
        lits.append([bcp_model.lit(x, rng.randint(0, 1)) for x in chosen])
    turned, _ = bcp_model.balance_watches(lits, num_vars=num_vars)
    db = bcp_model.Database(num_vars)
    for c in turned:
        db.add(c)
    clause_images = [db.clause_image(b) for b in range(BANKS)]
    watch_images = [db.watch_image(b) for b in range(BANKS)]
    return instance_from_images(clause_images, watch_images, num_vars)


class Entry:
    __slots__ = ("clause", "blocker", "linked_at", "episode", "kept")

    def __init__(self, clause, blocker):
        self.clause = clause
        self.blocker = blocker
        self.linked_at = -1
        self.episode = -1
        self.kept = False


class Walk:
    __slots__ = ("literal", "level", "entries", "position", "first_read", "previous_relinked",
                 "kept_any", "record")

    def __init__(self, literal, level, entries, first_read, record):
        self.literal = literal
        self.level = level
        self.entries = entries
        self.position = 0
        self.first_read = first_read
        self.previous_relinked = False
        self.kept_any = False
        self.record = record


class Walker:
    def __init__(self, bank, in_flight, timing):
        self.bank = bank
        self.in_flight = in_flight
        self.timing = timing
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
        self.peak = 0
        self.busy = 0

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
            return max(ready - self.timing.head_to_entry, self.last_head + 1), "head"
        return None, None


class Engine:
    def __init__(self, instance, in_flight, ports, timing):
        rows, bank_of, head_of, initial = instance
        self.rows = [list(r) for r in rows]
        self.bank_of = bank_of
        self.head_of = head_of
        self.ports = ports
        self.timing = timing
        self.variables = len(bank_of)
        self.value = [None] * self.variables
        self.when = [0] * self.variables
        self.lists = collections.defaultdict(list)
        if initial is None:
            for c, row in enumerate(self.rows):
                for slot in (0, 1):
                    self.lists[row[slot]].append(Entry(c, row[1 - slot]))
        else:
            for literal, entries in initial.items():
                self.lists[literal] = [Entry(c, blocker) for c, blocker in entries]
        self.bank_entries = [0] * BANKS
        for literal, entries in self.lists.items():
            self.bank_entries[self.bank_of[literal >> 1]] += len(entries)
        self.bank_peak = list(self.bank_entries)
        self.walkers = [Walker(b, in_flight, timing) for b in range(BANKS)]
        self.stats = collections.Counter()
        self.episode = 0
        self.cached = [collections.OrderedDict() for _ in range(BANKS)]
        self.trace = None

    def bank(self, literal):
        return self.bank_of[literal >> 1]

    def head_row(self, literal):
        return (2 * self.head_of[literal >> 1] + (literal & 1)) // HEADS_PER_ROW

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
        start = time
        while time in used:
            time += 1
        used.add(time)
        self.stalls[bank] += time - start
        return time

    def head_access(self, bank, literal, time, kind, write):
        """A head row read or write, through the head-row cache when there is one."""
        if self.timing.head_flops:
            self.stats["flop_" + kind] += 1
            return time
        if not self.timing.head_cache:
            return self.reserve(bank, time, kind)
        rows = self.cached[bank]
        row = self.head_row(literal)
        if row in rows:
            rows.move_to_end(row)
            rows[row] = rows[row] or write
            self.stats["cache_hit"] += 1
            return time
        self.stats["cache_miss"] += 1
        if len(rows) >= self.timing.head_cache:
            _, dirty = rows.popitem(last=False)
            if dirty:
                self.reserve(bank, time, "writeback")
        rows[row] = write
        return self.reserve(bank, time, kind)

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
        self.stalls = [0] * BANKS
        self.head_read = {}
        self.lock = {}
        self.cutoff = None
        self.conflict_at = None
        self.undo = undo
        self.last_lane = 0
        self.levels = 0
        self.walked = []
        for walker in self.walkers:
            walker.reset()

        # times are counted from this decision's dispatch
        self.when = [-1] * self.variables

        self.value[decision >> 1] = (decision & 1) ^ 1
        self.when[decision >> 1] = 0
        undo.append(decision >> 1)
        self.queue_list(decision ^ 1, self.timing.dispatch_to_entry(), 1)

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

        # an empty list still takes its head read before the engine is quiescent
        drained = max(max(w.last_retire, w.last_head + 1) for w in self.walkers)
        if self.conflict_at is not None:
            for walker in self.walkers:
                for ready, entry, literal, level in walker.handbacks:
                    drained = self.keep_insert(walker, drained, entry, literal) + 1
                walker.handbacks.clear()
        self.stats["levels"] += self.levels
        return max(drained, self.last_lane), self.conflict_at is not None

    def start_walk(self, walker, time):
        ready, _, literal, level = heapq.heappop(walker.lists)
        time = self.head_access(walker.bank, literal, time, "head", write=False)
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
        record = [literal, walker.bank, level, ready, time, None, len(entries)]
        self.walked.append(record)
        walker.walk = Walk(literal, level, list(entries), max(ready, time + self.timing.head_to_entry), record)

    def handback(self, literal, entry, head_write, level):
        walker = self.walkers[self.bank(literal)]
        walker.handbacks.append((head_write + 1, entry, literal, level))
        self.stats["handbacks"] += 1
        self.wake(walker)

    def keep_insert(self, walker, time, entry, literal):
        time = self.head_access(walker.bank, literal, time + 1, "keep", write=False)
        time = self.reserve(walker.bank, time + 1, "keep")
        time = self.head_access(walker.bank, literal, time + 1, "keep", write=True)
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
            if walker.walk.position == 1:
                walker.walk.record[5] = issue
        stats = self.stats
        stats["visits"] += 1
        walker.last_issue = issue
        walker.peak = max(walker.peak, 1 + sum(1 for r in walker.retires if r > issue))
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
            last = test + len(row) - 2 if self.timing.other_last else test
            if self.seen(other, last) and not (self.timing.other_last and self.candidate(row, test)):
                stats["keeps"] += 1
                done = last + 1
                self.lock[c] = last
            else:
                target = self.candidate(row, test)
                if target is not None:
                    relinked = True
                    kept_on_list = False
                    done = self.relink(walker, entry, literal, row, slot, target, test + target - 2, handback)
                else:
                    found = last if self.timing.other_last else test + max(0, len(row) - 3)
                    done = found + 1
                    self.lock[c] = found
                    self.imply(other, c, found, found + self.timing.feedback - FIRST_TEST, level)

        if handback and kept_on_list:
            done = self.keep_insert(walker, max(done, walker.last_retire), entry, literal) + 1

        if not handback:
            walker.walk.previous_relinked = relinked
            walker.walk.kept_any = walker.walk.kept_any or not relinked
        retire = max(done, walker.last_retire)
        walker.busy += retire - issue
        walker.retires.append(retire)
        walker.last_retire = retire

    def candidate(self, row, test):
        for j in range(2, len(row)):
            if self.seen(row[j], test + j - 2) is not False:
                return j
        return None

    def relink(self, walker, entry, literal, row, slot, target, insert, handback):
        stats = self.stats
        timing = self.timing
        stats["relinks"] += 1
        new_literal = row[target]
        row[slot], row[target] = row[target], row[slot]
        entry.blocker = row[1 - slot]
        entry.kept = False

        if not handback:
            self.lists[literal].remove(entry)
            # a run of relinked entries is unlinked by one write of the last kept entry
            if not walker.walk.previous_relinked:
                stats["unlink_writes"] += 1
                if walker.walk.kept_any:
                    for _ in range(timing.unlink_accesses):
                        self.reserve(walker.bank, insert + timing.insert_head_write, "unlink")
                else:
                    self.head_access(walker.bank, literal, insert + timing.insert_head_write, "unlink", write=True)

        target_bank = self.bank(new_literal)
        self.move_entries(walker.bank, target_bank)
        self.head_access(target_bank, new_literal, insert + INSERT_HEAD_READ, "insert", write=False)
        self.reserve(target_bank, insert + timing.insert_entry_write, "insert")
        head_write = self.head_access(target_bank, new_literal, insert + timing.insert_head_write, "insert",
                                      write=True)
        self.lock[entry.clause] = head_write

        if new_literal in self.head_read and self.head_read[new_literal] < head_write:
            self.handback(new_literal, entry, head_write, self.walkers[target_bank].walk.level
                          if self.walkers[target_bank].walk else 1)
        else:
            entry.linked_at = head_write
            entry.episode = self.episode
            self.lists[new_literal].insert(0, entry)
        return insert + timing.relink_done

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


def choose(rows, value, width):
    """Most occurrences in the shortest open clauses, majority polarity."""
    best_length = width + 1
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


def closure_error(rows, value, conflict):
    """A unit or false clause after a quiescent level, or no false clause after a conflict."""
    false_rows = 0
    for row in rows:
        unassigned = 0
        for x in row:
            v = value[x >> 1]
            if v is None:
                unassigned += 1
            elif v ^ (x & 1):
                break
        else:
            if unassigned == 0:
                false_rows += 1
            if unassigned < 2 and not conflict:
                return "clause %s left %s at quiescence" % (row, "unit" if unassigned else "false")
    if conflict and not false_rows:
        return "conflict reported with no false clause"
    return None


def lowest_free(value):
    # lowest free variable, decided false first
    for v, x in enumerate(value):
        if x is None:
            return 2 * v + 1
    return None


def solve(instance, in_flight, ports, max_decisions, timing, width=3, bench=False, expected=None,
          records=None):
    engine = Engine(instance, in_flight, ports, timing)
    levels = []
    flip = None
    cycles = 0
    decisions = 0
    result = "open"
    dispatch = COMMAND_IN + DISPATCH
    while max_decisions is None or decisions < max_decisions:
        if flip is None:
            decision = lowest_free(engine.value) if bench else choose(engine.rows, engine.value, width)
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
        error = closure_error(engine.rows, engine.value, conflict)
        if error:
            raise RuntimeError("decision %d: %s" % (decisions - 1, error))

        if expected is not None:
            event = (interface_literal(decision), conflict, level["flipped"])
            if decisions > len(expected) or expected[decisions - 1] != event:
                raise RuntimeError("search event %d is %s, the bench's trace has %s" % (
                    decisions - 1, event, expected[decisions - 1] if decisions <= len(expected) else "nothing"))

        record = None
        if records is not None:
            record = {"decision": decisions - 1, "literal": bcp_model.lit_name(interface_literal(decision)),
                      "flipped": int(level["flipped"]), "conflict": int(conflict), "dispatch": dispatch,
                      "quiescent": dispatch + end, "visits": engine.stats["visits"],
                      "lists": engine.walked, "walkers": [(w.peak, w.busy) for w in engine.walkers],
                      "stalls": engine.stalls,
                      "conflict_at": None if engine.conflict_at is None else dispatch + engine.conflict_at,
                      "cutoff": None if engine.cutoff is None else dispatch + engine.cutoff}
            records.append(record)

        if not conflict:
            flip = None
            engine.stats["fence_cycles"] += timing.fence
            cycles += end + timing.fence
            if record is not None:
                record["marker"] = dispatch + end + QUIESCENT_DETECT + LANE_OUT
                record["next_dispatch"] = dispatch + end + timing.fence
            dispatch += end + timing.fence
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
        if record is not None:
            record["marker"] = dispatch + end + LANE_OUT
        if not levels:
            result = "unsat"
            cycles += end + LANE_OUT
            break
        turnaround = LANE_OUT + CONTROLLER + unassigns * timing.unassign_cycles + COMMAND_IN + DISPATCH
        engine.stats["flush_cycles"] += turnaround
        engine.stats["flushes"] += 1
        if record is not None:
            first = dispatch + end + LANE_OUT + CONTROLLER + COMMAND_IN
            record["unassigns"] = [first + k * timing.unassign_cycles for k in range(unassigns)]
            record["next_dispatch"] = dispatch + end + turnaround
        cycles += end + turnaround
        dispatch += end + turnaround

    if result == "sat":
        # plain values: the timed view of the last decision would hide its own implications
        for row in engine.rows:
            if not any(engine.value[x >> 1] is not None and engine.value[x >> 1] ^ (x & 1) for x in row):
                raise RuntimeError("propagation left clause %s false" % row)
    return engine, cycles, decisions, result


def run_one(variables, clauses, seed, in_flight, ports, max_decisions, timing, width=3):
    instance = make_instance(variables, clauses, seed, width)
    engine, cycles, decisions, result = solve(instance, in_flight, ports, max_decisions, timing, width)
    engine.stats["cycles"] = cycles
    engine.stats["decisions"] = decisions
    engine.stats["result_" + result] = 1
    engine.stats["bank_peak"] = max(engine.bank_peak)
    return in_flight, ports, engine.stats


def add_schedule_options(parser):
    group = parser.add_argument_group("engine variants")
    group.add_argument("--other-last", action="store_true",
                       help="test the other watch after every candidate, as the RTL does")
    group.add_argument("--unlink-accesses", type=int, default=1, help="port cycles of an unlink")
    group.add_argument("--unassign-cycles", type=int, default=1, help="trail cycles of one UNASSIGN command")
    group.add_argument("--head-flops", action="store_true", help="list heads in flops, off the watch-bank port")
    group.add_argument("--head-cache", type=int, default=0, help="head rows cached in each bank, written back")
    group.add_argument("--relink-hold", type=int, default=None, help="cycles a relink holds its visit slot")
    group.add_argument("--direct-dispatch", action="store_true",
                       help="implied literals go straight to their walker, not through the implied queue")
    group.add_argument("--fence-cycles", type=int, default=None, help="quiescence to the next decision's dispatch")


def print_statistics(stats):
    visits = stats["visits"]
    decisions = stats["decisions"]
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
    if stats["cache_hit"] + stats["cache_miss"]:
        print("  head-row cache hits       %.3f" % (stats["cache_hit"] / (stats["cache_hit"] + stats["cache_miss"])))
    print()


def port_bound(stats):
    kinds = ("entry", "head", "insert", "unlink", "keep", "writeback")
    accesses = sum(stats["access_" + kind] for kind in kinds)
    return BANKS * stats["visits"] / accesses


def random_main(args, timing):
    # the largest depth stands for an unlimited walker, to show the latency ceiling
    depths = sorted(set(args.in_flight)) + [UNLIMITED]
    tasks = [(args.variables, args.clauses, args.seed + i, k, ports, args.max_decisions, timing, args.width)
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
    print("workload: %d variables, %d clauses of %d literals, %d instances from seed %d, %d sat, %d unsat"
          % (args.variables, args.clauses, args.width, args.instances, args.seed,
             stats["result_sat"], stats["result_unsat"]))
    print("decisions %d, visits %d, fullest bank %d of %d entry slots (%d usable)"
          % (decisions, visits, peaks[depths[0], True], ENTRY_SLOTS, USABLE_ENTRIES))
    print()
    print("relink schedule: " + timing.describe())
    print()
    print_statistics(stats)

    relink_share = stats["relinks"] / visits
    plan_bound = BANKS / (1 + PLAN_HEAD_READS + PLAN_RELINK_ACCESSES * relink_share)
    print("bound 2, four watch-bank ports: %.2f visits a cycle with 0.25 head reads and 3.3 accesses "
          "a relink, %.2f with the measured accesses" % (plan_bound, port_bound(stats)))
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


def write_trace(records, stem):
    stem = Path(stem)
    stem.parent.mkdir(parents=True, exist_ok=True)
    with open(str(stem) + "_levels.csv", "w", newline="") as handle:
        out = csv.writer(handle)
        out.writerow(["decision", "literal", "flipped", "conflict", "dispatch", "first_entry_read", "lists",
                      "visits", "in_flight_peak_w0", "in_flight_peak_w1", "in_flight_peak_w2",
                      "in_flight_peak_w3", "in_flight_mean_w0", "in_flight_mean_w1", "in_flight_mean_w2",
                      "in_flight_mean_w3", "port_stalls_b0", "port_stalls_b1", "port_stalls_b2",
                      "port_stalls_b3", "conflict_found", "flush_acts", "quiescent", "marker",
                      "unassign_commands", "unassign_cycles", "next_dispatch", "fence_turnaround",
                      "flush_turnaround"])
        previous = 0
        for r in records:
            walk = max(1, r["quiescent"] - r["dispatch"])
            reads = [l[5] for l in r["lists"] if l[5] is not None]
            unassigns = r.get("unassigns", [])
            nxt = r.get("next_dispatch", "")
            out.writerow([r["decision"], r["literal"], r["flipped"], r["conflict"], r["dispatch"],
                          r["dispatch"] + min(reads) if reads else "", len(r["lists"]),
                          r["visits"] - previous]
                         + [peak for peak, busy in r["walkers"]]
                         + ["%.2f" % (busy / walk) for peak, busy in r["walkers"]]
                         + list(r["stalls"])
                         + ["" if r["conflict_at"] is None else r["conflict_at"],
                            "" if r["cutoff"] is None else r["cutoff"], r["quiescent"], r["marker"],
                            len(unassigns), " ".join(str(c) for c in unassigns), nxt,
                            "" if r["conflict"] or nxt == "" else nxt - r["quiescent"],
                            "" if not r["conflict"] or nxt == "" else nxt - r["conflict_at"]])
            previous = r["visits"]
    with open(str(stem) + "_lists.csv", "w", newline="") as handle:
        out = csv.writer(handle)
        out.writerow(["decision", "literal", "walker", "depth", "ready", "head_read", "first_entry_read",
                      "entries"])
        for r in records:
            base = r["dispatch"]
            for literal, walker, depth, ready, head, first, entries in r["lists"]:
                out.writerow([r["decision"], bcp_model.lit_name(interface_literal(literal)), walker, depth,
                              base + ready, base + head, "" if first is None else base + first, entries])


def bench_run(instance, in_flight, ports, timing, cap, expected):
    records = []
    engine, cycles, decisions, result = solve(instance, in_flight, ports, cap, timing, bench=True,
                                              expected=expected, records=records)
    window = records[-1]["marker"]
    return engine, window, decisions, result, records


def bench_main(args, timing):
    expected = None
    if args.bench_width == 3:
        folder = Path(args.bench)
        instance = bench_instance(folder, args.num_vars)
        words = read_hex(folder / "trace.hex")
        cap = words[0] & 0xFFFF
        expected = [(w & 0x7FF, bool(w >> 12 & 1), bool(w >> 13 & 1)) for w in words[1:1 + cap]]
        source = "images and trace under %s" % folder
    else:
        cap = args.bench_levels
        instance = generated_instance(args.bench_variables, args.clauses, args.bench_width, args.num_vars)
        source = ("the workload generator's seed %d with %d variables and %d clauses of %d literals"
                  % (BENCH_SEED, args.bench_variables, args.clauses, args.bench_width))
    print("bench workload from " + source)
    print("relink schedule: " + timing.describe())
    print()
    print("in flight  ports  decisions  conflicts  visits  cycles  visits/kcycle  cycles/decision  unassigns")
    chosen = None
    for k in sorted(set(args.in_flight)):
        for ports in (True, False):
            engine, window, decisions, result, records = bench_run(instance, k, ports, timing, cap, expected)
            stats = engine.stats
            if k == args.trace_in_flight and ports:
                stem = Path(args.trace_dir) / ("bench_w%d_k%d" % (args.bench_width, k))
                write_trace(records, stem)
                stats["bank_peak"] = max(engine.bank_peak)
                chosen = (stats, decisions, result, stem)
            print("%9d  %5s  %9d  %9d  %6d  %6d  %13.0f  %15.1f  %9d"
                  % (k, "yes" if ports else "no", decisions, stats["flushes"] + (result == "unsat"),
                     stats["visits"], window, 1000 * stats["visits"] / window, window / decisions,
                     stats["unassign_commands"]))
    if chosen is None:
        print("no trace written: %d visits in flight is not among those run" % args.trace_in_flight)
        return 1
    stats, decisions, result, stem = chosen
    stats["decisions"] = decisions
    print()
    print_statistics(stats)
    print("trace of %d in flight with ports: %s_levels.csv and %s_lists.csv" % (args.trace_in_flight, stem, stem))
    print("result %s after %d decisions, fullest bank %d entries" % (result, decisions, stats["bank_peak"]))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--variables", type=int, default=139)
    parser.add_argument("--clauses", type=int, default=584)
    parser.add_argument("--width", type=int, default=3, help="literals a clause")
    parser.add_argument("--instances", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-decisions", type=int, default=None)
    parser.add_argument("--in-flight", type=int, nargs="+", default=[1, 2, 4, 8])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--recommendation", help="file that receives the recommended visits in flight")
    parser.add_argument("--bench", help="run the bench's search on the workload images in this folder")
    parser.add_argument("--bench-width", type=int, default=3,
                        help="other than 3: generate the workload with this clause width instead of reading it")
    parser.add_argument("--bench-variables", type=int, default=28)
    parser.add_argument("--bench-levels", type=int, default=500)
    parser.add_argument("--num-vars", type=int, default=BENCH_NUM_VARS)
    parser.add_argument("--trace-dir", default="build/model")
    parser.add_argument("--trace-in-flight", type=int, default=4,
                        help="visits in flight of the traced bench run, four as in the RTL")
    add_schedule_options(parser)
    args = parser.parse_args()
    timing = Timing(args)
    if args.bench:
        return bench_main(args, timing)
    return random_main(args, timing)


if __name__ == "__main__":
    sys.exit(main())
