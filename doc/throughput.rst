Throughput estimate
===================

The sustained workload is random 3-SAT near the threshold at the usable watch capacity: 584 clauses over 139 variables (4.2 clauses a variable), with the variables spread over the banks so that every bank holds the same number of watches at load. A DPLL controller answers every lane in one cycle. It sends each decision as an ASSIGN with the new-level bit followed by a FENCE, and on a conflict it sends FLUSH, UNASSIGN commands of two variables each for every level that it undoes, and the flipped decision. The figure is the number of watch visits per 1,000 cycles from the first command to the last fence marker, and the specification's target is 1,500.

The estimate comes from ``model/bcp_cycles.py``. It solves twelve instances (seeds 1 to 12, nine satisfiable and three unsatisfiable) to the end with real two-watched-literal propagation, and it schedules every visit on its walker by the relink schedule. Each table value becomes visible to the walkers in the cycle after it is written, and two fetches of one clause are serialized by the clause lock. Every watch-bank access is placed on the bank's single port. The satisfying assignments that it finds are checked against every clause.

.. code-block:: sh

   python3 model/bcp_cycles.py --recommendation build/model/recommendation.txt

It runs in about 50 seconds on three processes. ``make throughput`` runs the same command and keeps its output in ``build/model/bcp_cycles.log``.

Schedule parameters
-------------------

Cycles are counted from the entry read at the SRAM pins.

====================================================== ======
Step                                                   Cycle
====================================================== ======
blocker check, clause fetch request                    2
skip retires                                           3
first candidate tested, insert issued                  7
head row read in the target bank                       9
entry written from the half-filled row register        11
head row written, swap, unlink in the source bank      12
relink retires                                         13
implied literal's first entry read (feedback)          11
quiescent to the next decision's dispatch (FENCE)      7
entry read after dispatch                              3
====================================================== ======

A second candidate adds one cycle to every later step. A walker issues at most one entry read a cycle, retires its visits in list order, and holds a slot for each visit until it retires. Trail dispatch bandwidth and the implication port are not limits in this model.

Workload statistics
-------------------

=================================== =========
Quantity                            Value
=================================== =========
decisions (flips included)          26,938
visits per decision                 55.2
implication levels per decision     5.64
visits per level                    9.8
lists walked per decision           15.1
flushes per decision                0.50
UNASSIGN commands per flush         18.6
skip share (blocker true)           0.223
kept share (other watch true)       0.064
relink share                        0.390
implication share                   0.312
dropped share                       0.0002
hand-back share                     0.0002
head reads per visit                0.274
watch-bank accesses per relink      3.59
fullest bank, entries               343
=================================== =========

A relink costs a head read, an entry write and a head write in the target bank. The unlink write in the source bank is shared by a run of consecutive relinked entries, which gives 3.59 accesses a relink against the plan's 3.3. The fullest bank reached 343 of its 364 entry slots, which is 51 entries above the balanced load and inside the reserve of 72.

Bounds and estimate
-------------------

The port bound does not depend on the visits in flight. With the plan's figures (1 entry read, 0.25 head reads and 3.3 accesses a relink for each visit) the four ports allow 1.58 visits a cycle, and with the measured accesses 1.50.

The latency bound is the same schedule with unlimited ports. The estimate has both limits.

========= =============== ======== =============== ================ ======= ======= =======
In flight Latency bound   Estimate Visits/kcycle   Cycles/decision  Walking Fence   Flush
========= =============== ======== =============== ================ ======= ======= =======
1         0.223           0.220    220             250.5            234.8   3.5     12.2
2         0.362           0.350    350             163.4            147.4   3.5     12.4
4         0.534           0.490    490             121.9            105.5   3.5     12.8
8         0.671           0.577    577             107.0            90.4    3.5     13.1
no limit  0.707           0.584    584             106.1            89.5    3.5     13.1
========= =============== ======== =============== ================ ======= ======= =======

The last three columns split the cycles of a decision into walking (dispatch to quiescence, or to the end of the flush drain), the fence turnaround, and the flush turnaround with its UNASSIGN commands. The no-limit row uses 64 slots a walker.

Recommendation
--------------

Each walker holds 8 visits in flight. Eight slots reach 577 visits per 1,000 cycles, 18% more than four and within 2% of an unlimited walker. A relink holds its slot for 13 cycles, so fewer slots stall the list chase behind relinks, while more slots buy nothing because the level latency then dominates.

::

   FIGURE watch_visits_per_kcycle 577

The 1,500 target is missed by 923 visits per 1,000 cycles (62%) for these reasons:

- Each implication level costs at least the 11-cycle feedback, and a level holds only 9.8 visits spread over four walkers. Even with unlimited slots and ports the latency bound is 0.71 visits a cycle, and the 5.64 levels of a decision already cost 62 cycles against the 90 cycles of walking.
- The ports alone cap the rate at 1.50 visits a cycle, because 39% of the visits are relinks at 3.59 accesses each. Relinks come in bursts, so the port contention costs another 17% (0.671 to 0.577 at 8 slots).
- The fence and flush turnarounds add 16.6 cycles to a decision. Half of the decisions end in a conflict whose backtrack undoes 37 variables on average.

Reaching 1,500 would need several decision levels in flight, or about three times the visits per level. Neither can be had from the walkers, because the controller's fence after every decision serializes the levels.

The RTL on the bench's workload
-------------------------------

The bench's workload run (Verification document, section Sustained workload) solves its own instance of 584 clauses over 139 variables for 500 decisions. The cycle probe of the bench (``+perf``) sorts every cycle of the run's window into the classes below. The figures are cycles a decision, from the frozen RTL with the probe (commit 8420009) and from commit 6aa62ab.

==================== ============ ============
Class                8420009      6aa62ab
==================== ============ ============
walking              98.6         81.8
flush drain          7.7          6.6
unassign             34.7         8.5
quiescence wait      2.0          0.5
dispatch             2.0          1.5
lane out             3.0          2.0
command in           2.0          2.0
total                150.0        102.9
visits               23,145       24,278
cycles               74,989       51,467
visits per kcycle    308          471
==================== ============ ============

Each change was measured on the workload run before the next was made.

======== ==================================================================== ======== ============
Commit   Change                                                               Cycles   Visits/kcycle
======== ==================================================================== ======== ============
8420009  frozen RTL, cycle probe added                                        74,989   308
a1ea65d  a run of UNASSIGN commands no longer waits for the quiescence        66,125   350
         register after each pass
ed9b402  eight visits in flight a walker, as this document recommends         62,057   386
907b201  the walk read goes ahead of inserts and unlinks at the bank's port   60,362   401
0a7963f  both variables of an UNASSIGN cleared in one pass                    55,854   434
1adefbb  a flush ends every visit that has not sent its insert                54,267   445
36c3d0f  candidate tests go ahead of new blockers at the walker's table port  53,263   462
999f50f  FENCE_DONE and FLUSH_DONE sent from the first command stage          52,763   467
0c26d33  a lone lane passes the empty output queue                            52,031   468
e22c573  a command is picked from the pin register when the queue is empty    51,531   473
6aa62ab  an entry is reserved at each hand-back                               51,467   471
======== ==================================================================== ======== ============

Against the schedule parameters above, the RTL at commit 6aa62ab still loses cycles in the walk. A relink visit of walker 0 has its first candidate tested 8.6 cycles after its entry read (7 in the schedule), its insert taken by the crossbar at 10.0 (8), its outcome back at 15.4 (11) and retires at 19.0 (13). A visit that implies sends its event at 11.5 (8 or 9). The causes are the walker's single table read port, which serves about two tests a visit, the insert's wait behind walk reads at the bank's port, and the unlink, which reads the predecessor row before it writes it, where this model writes once for a run of relinked entries. The implied literal itself reaches its walker 1.3 cycles after its event, and the first entry read follows the head read by 1.1 cycles, as scheduled. Each UNASSIGN takes one cycle, as here. The classes of the round trip between the engine and the controller (quiescence wait, dispatch, lane out and command in) add up to 6.0 cycles a decision, against 7 for a fence here.

Walking and the flush drain take 88.4 cycles a decision for 48.6 visits, or 1.82 cycles a visit, against 1.64 in this model on its own instances. Whether the RTL is within 5% of the model on the bench's own instance is not known, because the model has not been run on it.
