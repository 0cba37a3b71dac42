#!/usr/bin/env python3
"""Drift of the watch banks' entry counts under relinks, from the cycle model's search."""

import argparse
import math
import multiprocessing
import statistics
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bcp_cycles  # noqa: E402
import bcp_model  # noqa: E402
import gen_cases  # noqa: E402

# visits in flight a walker, as in the RTL
VISITS_IN_FLIGHT = 8

# the model moves an entry at once, while the RTL releases it at the unlink, after the target's take
RELEASE_LAG = VISITS_IN_FLIGHT

# 3 and 5 literals near the threshold, 7 and 11 at three and six variables a bank, and 5 literals
# over 33 variables, where one bank has a variable more than the others
DEFAULT_CONFIGURATIONS = ["3:139:584", "3:165:696", "5:28:584", "5:32:696", "5:33:696",
                          "7:12:584", "7:12:696", "7:24:584", "7:24:696",
                          "11:12:584", "11:12:696", "11:24:584", "11:24:696"]


def parse_configuration(text):
    try:
        width, variables, clauses = (int(x) for x in text.split(":"))
    except ValueError:
        raise argparse.ArgumentTypeError("%s is not WIDTH:VARIABLES:CLAUSES" % text)
    if not 2 <= width <= bcp_model.CLAUSE_SLOTS or variables < width or clauses % 2:
        raise argparse.ArgumentTypeError("%s cannot be loaded" % text)
    return width, variables, clauses


def workload(width, variables, clauses, seed, num_vars, first):
    # the bench workload's generator and load program, which read the size and build from their module
    gen_cases.NUM_VARS = num_vars
    gen_cases.WORKLOAD_CLAUSES = clauses
    db = gen_cases.db_workload(width, variables, seed)
    if not first:
        return db

    # the same clauses over variables first and up, loaded again
    moved = [[bcp_model.lit(bcp_model.lit_var(x) + first, bcp_model.lit_neg(x)) for x in c.lits]
             for c in db.clauses]
    turned, _ = bcp_model.balance_watches(moved, limit=clauses // 2, num_vars=num_vars)
    db = bcp_model.Database(num_vars)
    for c in turned:
        db.add(c)
    return db


def run_one(width, variables, clauses, seed, levels, num_vars, first):
    start = time.time()
    db = workload(width, variables, clauses, seed, num_vars, first)
    clause_images = [db.clause_image(b) for b in range(bcp_cycles.BANKS)]
    watch_images = [db.watch_image(b) for b in range(bcp_cycles.BANKS)]
    instance = bcp_cycles.instance_from_images(clause_images, watch_images, num_vars)
    loaded = db.entries_per_bank()

    # the engine's search must follow the reference trace level by level
    trace, result, _ = bcp_model.dpll([c.lits for c in db.clauses], first + variables, levels)
    options = argparse.ArgumentParser()
    bcp_cycles.add_schedule_options(options)
    timing = bcp_cycles.Timing(options.parse_args(["--other-last"]))
    engine, _, decisions, outcome = bcp_cycles.solve(instance, VISITS_IN_FLIGHT, True, levels, timing,
                                                     width, bench=True, expected=trace)
    if decisions != len(trace) or {"open": "cap"}.get(outcome, outcome) != result:
        raise RuntimeError("search ended with %s after %d levels, the trace with %s after %d"
                           % (outcome, decisions, result, len(trace)))

    drift = [peak - count for peak, count in zip(engine.bank_peak, loaded)]
    return {"seed": seed, "levels": decisions, "result": result, "loaded": loaded, "peak": list(engine.bank_peak),
            "drift": max(drift), "relinks": engine.stats["relinks"],
            "seconds": time.time() - start}


def run_task(task):
    try:
        return task, run_one(*task), None
    except Exception as error:  # reported per run, the script then fails
        return task, None, "%s: %s" % (type(error).__name__, error)


def design_drift(drifts):
    spread = statistics.stdev(drifts) if len(drifts) > 1 else 0.0
    return max(max(drifts), math.ceil(statistics.mean(drifts) + 3 * spread)) + RELEASE_LAG


def load_limit(drift, num_vars):
    return bcp_model.entry_slots(num_vars) - max(bcp_model.RESERVE, drift)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configurations", nargs="*", type=parse_configuration,
                        default=[parse_configuration(c) for c in DEFAULT_CONFIGURATIONS],
                        help="WIDTH:VARIABLES:CLAUSES, by default %s" % " ".join(DEFAULT_CONFIGURATIONS))
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 17)))
    parser.add_argument("--levels", type=int, default=10000, help="level cap of each search")
    parser.add_argument("--num-vars", type=int, default=640, help="build whose images are loaded")
    parser.add_argument("--first-variable", type=int, default=0,
                        help="number the variables from this one, which moves them between the banks")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--runs", action="store_true", help="print every run")
    args = parser.parse_args()
    if len(args.seeds) < 2:
        parser.error("at least two seeds are needed for the spread")

    tasks = [(w, v, c, s, args.levels, args.num_vars, args.first_variable)
             for w, v, c in args.configurations for s in args.seeds]
    print("drift: %d configurations x %d seeds (%s), cap %d levels, variables from %d, NUM_VARS %d images, "
          "%d visits in flight, candidates before the other watch, lowest free variable decided false first"
          % (len(args.configurations), len(args.seeds), " ".join(map(str, args.seeds)), args.levels,
             args.first_variable, args.num_vars, VISITS_IN_FLIGHT))
    sys.stdout.flush()
    started = time.time()
    if args.jobs > 1:
        with multiprocessing.Pool(args.jobs) as pool:
            outcomes = pool.map(run_task, tasks, chunksize=1)
    else:
        outcomes = [run_task(t) for t in tasks]

    failed = [(t, error) for t, _, error in outcomes if error]
    runs = {}
    for task, outcome, _ in outcomes:
        if outcome is not None:
            runs.setdefault(task[:3], []).append(outcome)

    if args.runs:
        print()
        print("width variables clauses  seed  levels  result  loaded            fewest free a bank   "
              "drift  relinks  seconds")
        for (w, v, c), outcomes_of in runs.items():
            slots = bcp_model.entry_slots(args.num_vars)
            for r in outcomes_of:
                print("%5d %9d %7d %5d %7d  %-6s  %-17s %-20s %5d  %7d  %7.1f"
                      % (w, v, c, r["seed"], r["levels"], r["result"], " ".join(map(str, r["loaded"])),
                         " ".join(str(slots - p) for p in r["peak"]), r["drift"], r["relinks"], r["seconds"]))

    rule = "===== ========= ======== ======= ===== ============= ====== ====== ====== ========= ========="
    print()
    print(rule)
    print("Width Variables A bank   Clauses Seeds Levels        Drift  Drift  Design Entries   Entries")
    print("                                                     worst  mean   drift  at 640    at 1,024")
    print(rule)
    for (w, v, c), outcomes_of in runs.items():
        if len(outcomes_of) != len(args.seeds):
            continue
        drifts = [r["drift"] for r in outcomes_of]
        levels = [r["levels"] for r in outcomes_of]
        design = design_drift(drifts)
        banks = sorted({len([x for x in range(args.first_variable, args.first_variable + v) if x % 4 == b])
                        for b in range(4)})
        print("%5d %9d %-8s %7d %5d %-13s %6d %6.1f %6d %9d %9d"
              % (w, v, " to ".join(map(str, banks)), c, len(outcomes_of),
                 "%d to %d" % (min(levels), max(levels)) if min(levels) != max(levels) else str(levels[0]),
                 max(drifts), statistics.mean(drifts), design, load_limit(design, 640), load_limit(design, 1024)))
    print(rule)
    for (w, v, c), outcomes_of in runs.items():
        results = [r["result"] for r in outcomes_of]
        print("%d literals, %d variables, %d clauses: %s, %.0f s of search"
              % (w, v, c, ", ".join("%d %s" % (results.count(x), x) for x in ("sat", "unsat", "cap")
                                   if x in results), sum(r["seconds"] for r in outcomes_of)))
    print("design drift: the larger of the worst drift and the mean plus three deviations, plus %d lagging releases"
          % RELEASE_LAG)
    print("wall time %.0f s" % (time.time() - started))

    for (w, v, c, s, _, _, _), error in failed:
        print("drift: %d literals, %d variables, %d clauses, seed %d did not run to the end: %s"
              % (w, v, c, s, error))
    if failed:
        print("drift: %d of %d runs failed" % (len(failed), len(tasks)))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
