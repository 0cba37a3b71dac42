throughput-1: the first build on the sustained workload
=======================================================

The RTL of the freeze (commit 6daf96e, eight visits in flight a walker) was run on the bench's sustained workload with ``make bench`` in Verilator. The workload is the specification's: random 3-SAT near the threshold at the usable capacity (584 clauses, 292 watches in every bank at load), solved to the end by the bench's controller, which answers in one cycle and never holds ``imp_ready`` low. The figure was repeated at commit ad038d9 with the same result, since no RTL has changed since the freeze::

    workload: 500 levels, 240 conflicts, 23145 visits in 74989 cycles
    FIGURE watch_visits_per_kcycle 308
    workload: visits 23145 skips 6674 relinks 6841 handbacks 3 implied 8269 deferred 0 conflicts 413 dropped 15 commands 5672

Result
------

The figure is 308 visits per 1,000 cycles against the goal of 1,500, which is 150 cycles a decision. The cycle model gives 577 at eight visits in flight on its own instances, which is 107 cycles a decision, so the RTL loses about 40% against its own schedule. No document said where.

=============================================== =========== ===============
Figure                                          RTL         cycle model
=============================================== =========== ===============
visits per 1,000 cycles                         308         577 (8 in flight)
cycles a decision                               150         107
visits a decision                               46.3        55.2
bound with unlimited slots and ports            --          707 (level latency)
bound from the four watch-bank ports            --          1,500 (3.59 accesses a relink)
=============================================== =========== ===============

The model's latency bound comes from the implication levels: 9.8 visits a level, 5.6 levels a decision, and an 11-cycle feedback from the entry read of a visit to the first entry read of the literal that it implies. The port bound comes from 39% of the visits being relinks at 3.59 accesses each. Even the RTL on the model's schedule would stay under half the goal, and the goal cannot be met without a change to the microarchitecture.

With five-literal clauses near their threshold (28 variables and 584 clauses, about 21 watches a literal, seeds 1 to 6, 400 decisions) the same model gave 0.66 visits a cycle at eight in flight and 1.08 without the port limit. On three of the six seeds it raised its own final error, a clause left false under the returned assignment, also at one visit in flight. The bench had no five-literal workload at this run, so it was not known whether the RTL shares the fault.

What follows
------------

The goal gets two more attempts: the RTL brought to its own schedule (throughput-2), and a microarchitecture change chosen with the model against the level latency and the relink's port cost (throughput-3). A five-literal workload joins the bench for function and as a second figure without a goal.
