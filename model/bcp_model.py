"""Reference model of the propagation engine as seen at its ports.

It builds the clause and watch memory images that the load program writes,
decodes them again, computes unit propagation and runs the search controller
that the testbench's workload run mirrors.
"""

import math

ROWS = 256
RESERVE = 72
CLAUSE_SLOTS = 11

KIND_EMPTY = 0
KIND_IMPLIED = 1
KIND_DEFERRED = 2
KIND_CONFLICT = 3
KIND_FENCE_DONE = 4
KIND_FENCE_FLUSHED = 5
KIND_FLUSH_DONE = 6
KIND_ERROR = 7

OP_ASSIGN = 1
OP_UNASSIGN = 2
OP_PROPAGATE = 3
OP_FLUSH = 4
OP_FENCE = 5


def head_rows(num_vars):
    return math.ceil(num_vars / 14)


def entry_slots(num_vars):
    return 2 * (ROWS - head_rows(num_vars))


def usable_entries(num_vars):
    return entry_slots(num_vars) - RESERVE


# literals

def lit(var, neg=0):
    return (neg << 10) | var


def lit_var(literal):
    return literal & 0x3FF


def lit_neg(literal):
    return (literal >> 10) & 1


def negate(literal):
    return literal ^ 0x400


def lit_bank(literal):
    return literal & 3


def head_index(literal):
    return ((lit_var(literal) >> 2) << 1) | lit_neg(literal)


def lit_name(literal):
    return ("-" if lit_neg(literal) else "+") + str(lit_var(literal))


def clause_pointer(bank, row):
    return (bank << 8) | row


# commands and lanes

def cmd_assign(a, b=None, new_level=False):
    word = (OP_ASSIGN << 28) | a
    if b is not None:
        word |= (b << 11) | (1 << 26)
    if new_level:
        word |= 1 << 27
    return word


def cmd_unassign(var_a, var_b=None):
    word = (OP_UNASSIGN << 28) | var_a
    if var_b is not None:
        word |= (var_b << 11) | (1 << 26)
    return word


def cmd_propagate(literal):
    return (OP_PROPAGATE << 28) | literal


def cmd_flush(tag):
    return (OP_FLUSH << 28) | (tag & 0xFFFF)


def cmd_fence(tag):
    return (OP_FENCE << 28) | (tag & 0xFFFF)


def lane_decode(word):
    kind = (word >> 29) & 7
    if kind in (KIND_IMPLIED, KIND_DEFERRED):
        return kind, {"literal": word & 0x7FF, "clause": (word >> 11) & 0x3FF}
    if kind == KIND_CONFLICT:
        return kind, {"literal": word & 0x7FF, "clause": (word >> 11) & 0x3FF,
                      "no_reason": (word >> 28) & 1}
    if kind in (KIND_FENCE_DONE, KIND_FENCE_FLUSHED, KIND_FLUSH_DONE):
        return kind, {"tag": word & 0xFFFF}
    if kind == KIND_ERROR:
        return kind, {"code": word & 0xF, "bank": (word >> 4) & 3}
    return kind, {}


# clause database and memory images

class Clause:
    def __init__(self, lits, bank, row):
        self.lits = list(lits)
        self.bank = bank
        self.row = row

    @property
    def pointer(self):
        return clause_pointer(self.bank, self.row)


class Database:
    """Clauses placed in clause rows, and watch lists in list order.

    Slots 0 and 1 of a clause are its watched literals.  Every clause of
    length two or more puts one entry into each watched literal's list, in
    the order the clauses were added unless the caller orders a list.
    """

    def __init__(self, num_vars=1024, skip_pointer_zero=True):
        self.num_vars = num_vars
        self.clauses = []
        self.by_pointer = {}
        self.next_row = [0] * 4
        if skip_pointer_zero:
            self.next_row[0] = 1
        self.lists = {}
        self.filler_rows = {b: 0 for b in range(4)}
        self.slot_plan = {}

    def add(self, lits, bank=None):
        lits = list(lits)
        if not 2 <= len(lits) <= CLAUSE_SLOTS:
            raise ValueError("clause length %d" % len(lits))
        if len({lit_var(x) for x in lits}) != len(lits):
            raise ValueError("repeated variable in %s" % lits)
        for x in lits:
            if lit_var(x) >= self.num_vars:
                raise ValueError("variable %d out of range" % lit_var(x))
        if bank is None:
            bank = min(range(4), key=lambda b: (self.next_row[b], b))
        row = self.next_row[bank]
        if row >= ROWS:
            raise ValueError("clause bank %d full" % bank)
        self.next_row[bank] += 1
        clause = Clause(lits, bank, row)
        self.clauses.append(clause)
        self.by_pointer[clause.pointer] = clause
        for k in (0, 1):
            self.lists.setdefault(lits[k], []).append((clause, lits[1 - k]))
        return clause

    def order_list(self, literal, clauses):
        """Put the given clauses first in the list of literal, in that order."""
        entries = self.lists[literal]
        chosen = []
        for clause in clauses:
            match = [e for e in entries if e[0] is clause]
            if not match:
                raise ValueError("clause not in the list of %s" % lit_name(literal))
            chosen.append(match[0])
        rest = [e for e in entries if e not in chosen]
        self.lists[literal] = chosen + rest

    def entries_per_bank(self):
        count = [0] * 4
        for literal, entries in self.lists.items():
            count[lit_bank(literal)] += len(entries)
        return count

    def clause_image(self, bank):
        rows = [0] * ROWS
        for clause in self.clauses:
            if clause.bank != bank:
                continue
            word = 0
            for k, x in enumerate(clause.lits):
                word |= x << (11 * k)
            word |= len(clause.lits) << 121
            rows[clause.row] = word
        return rows

    def watch_image(self, bank, order=None):
        """Heads in the low rows, entries packed two to a row above them.

        order, if given, lists the entry slots to use in that order; the
        default fills rows from HEAD_ROWS upwards, low half first.
        """
        first = head_rows(self.num_vars)
        if order is None:
            order = [(row << 1) | half for row in range(first, ROWS) for half in (0, 1)]
        rows = [0] * ROWS
        slots = iter(order)
        literals = sorted(x for x in self.lists if lit_bank(x) == bank)
        for literal in literals:
            entries = self.lists[literal]
            if not entries:
                continue
            try:
                placed = [next(slots) for _ in entries]
            except StopIteration:
                raise ValueError("bank %d has more entries than slots" % bank)
            for i, (clause, blocker) in enumerate(entries):
                nxt = placed[i + 1] if i + 1 < len(placed) else 0
                word = blocker | (clause.pointer << 11) | (nxt << 21) | (1 << 31)
                slot = placed[i]
                row, half = slot >> 1, slot & 1
                if row < first:
                    raise ValueError("entry slot in a head row")
                rows[row] |= word << (32 * half)
            h = head_index(literal)
            rows[h // 7] |= placed[0] << (9 * (h % 7))
        return rows


def decode_images(clause_images, watch_images, num_vars=1024):
    """Rebuild clauses and lists from the images, checking every field."""
    first = head_rows(num_vars)
    clauses = {}
    for bank in range(4):
        for row, word in enumerate(clause_images[bank]):
            if word == 0:
                continue
            length = (word >> 121) & 0xF
            if not 2 <= length <= CLAUSE_SLOTS or word >> 125:
                raise ValueError("bad clause row %d.%d" % (bank, row))
            clauses[clause_pointer(bank, row)] = [(word >> (11 * k)) & 0x7FF for k in range(length)]
    lists = {}
    in_use = [0] * 4
    for bank in range(4):
        rows = watch_images[bank]
        for row in range(first):
            if rows[row] >> 63:
                raise ValueError("bit 63 set in head row %d.%d" % (bank, row))
        seen = set()
        for h in range(2 * ((num_vars + 3) // 4)):
            var = ((h >> 1) << 2) | bank
            literal = lit(var, h & 1)
            slot = (rows[h // 7] >> (9 * (h % 7))) & 0x1FF
            entries = []
            while slot:
                if slot in seen:
                    raise ValueError("slot %d linked twice" % slot)
                seen.add(slot)
                row, half = slot >> 1, slot & 1
                word = (rows[row] >> (32 * half)) & 0xFFFFFFFF
                if row < first or not word >> 31 or (word >> 30) & 1:
                    raise ValueError("bad entry at slot %d of bank %d" % (slot, bank))
                entries.append((word & 0x7FF, (word >> 11) & 0x3FF))
                slot = (word >> 21) & 0x1FF
            if entries:
                lists[literal] = entries
        for row in range(first, ROWS):
            for half in (0, 1):
                if (rows[row] >> (32 * half + 31)) & 1:
                    in_use[bank] += 1
        if in_use[bank] != len(seen):
            raise ValueError("bank %d has entries in use that no list reaches" % bank)
    for literal, entries in lists.items():
        for blocker, pointer in entries:
            lits = clauses.get(pointer)
            if lits is None or literal not in lits[:2] or blocker not in lits[:2] or blocker == literal:
                raise ValueError("entry of %s names clause %03x wrongly" % (lit_name(literal), pointer))
    for pointer, lits in clauses.items():
        for k in (0, 1):
            if sum(1 for b, p in lists.get(lits[k], []) if p == pointer) != 1:
                raise ValueError("clause %03x lacks the watch of slot %d" % (pointer, k))
    return clauses, lists, in_use


# unit propagation

def value(literal, assignment):
    v = assignment.get(lit_var(literal))
    if v is None:
        return None
    return v != lit_neg(literal)


def make_true(literal, assignment):
    assignment[lit_var(literal)] = not lit_neg(literal)


def reason_valid(clause_lits, literal, assignment):
    """An implication is valid when every other literal of its clause is false."""
    if literal not in clause_lits:
        return False
    return all(value(x, assignment) is False for x in clause_lits if x != literal)


def propagate(clauses, assignment, trail=None):
    """Unit propagation to a fixed point.

    Returns (conflict clause or None, list of (literal, reason clause)).
    The assignment is extended in place.
    """
    # clauses that hold the negation of each literal
    occurs = {}
    for c in clauses:
        for x in c:
            occurs.setdefault(negate(x), []).append(c)
    queue = list(trail) if trail is not None else [
        lit(v, 0 if b else 1) for v, b in assignment.items()]
    implied = []
    while queue:
        true_literal = queue.pop()
        for c in occurs.get(true_literal, []):
            unassigned = None
            count = 0
            satisfied = False
            for x in c:
                val = value(x, assignment)
                if val is True:
                    satisfied = True
                    break
                if val is None:
                    count += 1
                    unassigned = x
            if satisfied:
                continue
            if count == 0:
                return c, implied
            if count == 1:
                make_true(unassigned, assignment)
                implied.append((unassigned, c))
                queue.append(unassigned)
    return None, implied


def closure(clauses, decisions):
    assignment = {}
    for x in decisions:
        if value(x, assignment) is False:
            return None, assignment
        make_true(x, assignment)
    conflict, _ = propagate(clauses, assignment, trail=list(decisions))
    return conflict, assignment


def is_closed(clauses, assignment):
    """No clause is false and none is unit."""
    for c in clauses:
        unassigned = 0
        for x in c:
            val = value(x, assignment)
            if val is True:
                unassigned = 2
                break
            if val is None:
                unassigned += 1
        if unassigned < 2:
            return False
    return True


# search controller

def dpll(clauses, num_vars, max_levels):
    """Chronological DPLL with a fixed decision rule.

    The lowest unassigned variable is decided false first.  After a conflict
    the newest level that was not flipped yet is undone with every level above
    it and its decision is flipped.  Each assign of a new level is one event of
    the trace: (literal, conflict, flipped).  The search stops after
    max_levels events, or at a model, or when every level is flipped.
    """
    levels = []
    assignment = {}
    trace = []
    result = "cap"

    def open_level(literal, flipped):
        saved = dict(assignment)
        make_true(literal, assignment)
        conflict, _ = propagate(clauses, assignment, trail=[literal])
        levels.append((literal, flipped, saved))
        trace.append((literal, conflict is not None, flipped))
        return conflict is not None

    conflict = False
    while len(trace) < max_levels:
        if conflict:
            while levels and levels[-1][1]:
                levels.pop()
            if not levels:
                result = "unsat"
                break
            literal, _, saved = levels.pop()
            assignment.clear()
            assignment.update(saved)
            conflict = open_level(negate(literal), True)
            continue
        free = [v for v in range(num_vars) if v not in assignment]
        if not free:
            result = "sat"
            break
        conflict = open_level(lit(free[0], 1), False)
    return trace, result, assignment


# load program helpers

def balance_watches(clause_lits, num_clause_banks=4, limit=None, num_vars=1024):
    """Choose the watched pair of each clause and its clause bank.

    Each clause is turned so that its two watched literals come first.  The
    pair is chosen greedily to keep the watch entries of the four banks
    level, then single clauses are re-turned until no bank is over limit.
    """
    if limit is None:
        limit = usable_entries(num_vars)
    load = [0] * 4
    turned = []
    for c in clause_lits:
        pairs = [(i, j) for i in range(len(c)) for j in range(i + 1, len(c))]

        def cost(p):
            banks = [lit_bank(c[p[0]]), lit_bank(c[p[1]])]
            trial = list(load)
            for b in banks:
                trial[b] += 1
            return (max(trial), sum(t * t for t in trial), p)

        i, j = min(pairs, key=cost)
        rest = [x for k, x in enumerate(c) if k not in (i, j)]
        turned.append([c[i], c[j]] + rest)
        load[lit_bank(c[i])] += 1
        load[lit_bank(c[j])] += 1
    for _ in range(10 * len(turned)):
        over = [b for b in range(4) if load[b] > limit]
        if not over:
            break
        moved = False
        for idx, c in enumerate(turned):
            for k in (0, 1):
                if lit_bank(c[k]) not in over:
                    continue
                for m in range(2, len(c)):
                    b_new = lit_bank(c[m])
                    if load[b_new] < limit:
                        c[k], c[m] = c[m], c[k]
                        load[lit_bank(c[m])] -= 1
                        load[b_new] += 1
                        moved = True
                        break
                if moved:
                    break
            if moved:
                break
        if not moved:
            raise ValueError("watches cannot be balanced under %d a bank" % limit)
    return turned, load


# self-test: python3 model/bcp_model.py

def _self_test():
    results = []

    def check(name, condition):
        results.append((name, bool(condition)))

    db = Database()
    a, b, c, d = lit(4), lit(5), lit(6), lit(7)
    db.add([negate(a), b])
    db.add([negate(b), c])
    db.add([negate(a), negate(c), d, lit(9)])
    clause_images = [db.clause_image(k) for k in range(4)]
    watch_images = [db.watch_image(k) for k in range(4)]
    clauses, lists, in_use = decode_images(clause_images, watch_images)
    check("images decode to the same clauses", sorted(map(tuple, clauses.values())) ==
          sorted(tuple(x.lits) for x in db.clauses))
    check("two entries a clause", sum(in_use) == 2 * len(db.clauses))

    broken = [list(w) for w in watch_images]
    bank = lit_bank(negate(a))
    first = head_rows(1024)
    broken[bank][first] ^= 1 << 31
    try:
        decode_images(clause_images, broken)
        check("a cleared in-use bit is refused", False)
    except ValueError:
        check("a cleared in-use bit is refused", True)

    broken = [list(w) for w in clause_images]
    broken[db.clauses[0].bank][db.clauses[0].row] |= 1 << 126
    try:
        decode_images(broken, watch_images)
        check("a reserved clause bit is refused", False)
    except ValueError:
        check("a reserved clause bit is refused", True)

    conflict, assignment = closure([x.lits for x in db.clauses], [a])
    check("closure of a holds b and c", conflict is None and value(c, assignment) and value(d, assignment) is None)
    conflict, assignment = closure([x.lits for x in db.clauses], [a, negate(lit(9))])
    check("closure then implies d", conflict is None and value(d, assignment))
    check("closure is closed", is_closed([x.lits for x in db.clauses], assignment))
    check("reason of d holds", reason_valid(db.clauses[2].lits, d, assignment))

    pigeons = [[lit(0), lit(1)], [lit(0, 1), lit(1)], [lit(0), lit(1, 1)], [lit(0, 1), lit(1, 1)]]
    trace, result, _ = dpll(pigeons, 2, 100)
    check("an unsatisfiable formula ends unsat", result == "unsat" and all(e[1] for e in trace))
    trace, result, model = dpll([[lit(0), lit(1)], [lit(0, 1), lit(1)]], 2, 100)
    check("a satisfiable formula ends with a model", result == "sat" and model[1] is True)

    failed = [name for name, ok in results if not ok]
    for name in failed:
        print("failed:", name)
    print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))
    return not failed


if __name__ == "__main__":
    import sys
    sys.exit(0 if _self_test() else 1)
