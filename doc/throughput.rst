Throughput estimate
===================

The sustained workload is random 3-SAT near the threshold at the usable watch capacity: 584 clauses over 139 variables (4.2 clauses a variable), with the variables spread over the banks so that every bank holds the same number of watches at load. A DPLL controller answers every lane in one cycle. It sends each decision as an ASSIGN with the new-level bit followed by a FENCE, and on a conflict it sends FLUSH, UNASSIGN commands of two variables each for every level that it undoes, and the flipped decision. The figure is the number of watch visits per 1,000 cycles from the first command to the last fence marker, and the specification's target is 1,500.

The estimate comes from ``model/bcp_cycles.py``. It solves twelve instances (seeds 1 to 12, nine satisfiable and three unsatisfiable) to the end with real two-watched-literal propagation, and it schedules every visit on its walker by the relink schedule. Each table value becomes visible to the walkers in the cycle after it is written, and two fetches of one clause are serialized by the clause lock. Every watch-bank access is placed on the bank's single port. After every decision the model checks that no clause is left unit or false at quiescence and that every conflict has a false clause, and a satisfying assignment is checked against every clause. A failed check stops the run with an error.

.. code-block:: sh

   python3 model/bcp_cycles.py --recommendation build/model/recommendation.txt

It runs in about 50 seconds on three processes. ``make throughput`` runs the same command and keeps its output in ``build/model/bcp_cycles.log``. The clause width is set with ``--width``, the bench's own workload is run with ``--bench``, and each engine variant of the section Microarchitecture options is an option of its own (``--help`` lists them).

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

The last three columns split the cycles of a decision into walking (dispatch to quiescence, or to the end of the flush drain), the fence turnaround, and the flush turnaround with its UNASSIGN commands. The no-limit row uses 64 slots a walker. The table was made at commit f987330.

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

Five-literal clauses
--------------------

Random 5-SAT near its threshold is run on 28 variables and 584 clauses, about 21 watches a literal, with seeds 1 to 6 and at most 400 decisions an instance. All six instances are satisfiable and are solved in 912 decisions.

.. code-block:: sh

   python3 model/bcp_cycles.py --width 5 --variables 28 --instances 6 --max-decisions 400

Before commit b543677 the model stopped on five of these instances with its own final error, a clause left false under the returned assignment. The fault was in the model's final check, not in the propagation. The check read the assignment through the timed view of the last decision, in which a variable implied by that decision still counts as unassigned at the decision's dispatch. A clause satisfied only by such an implication was therefore reported as false. The 3-SAT instances happened not to end on such a clause, so the fault stayed hidden there. Every clause was in fact satisfied, and no clause was left unit at any quiescent level. The check now reads the plain values. The closure check after every decision was seen to fail on the first affected decision when one implication in 40 was dropped on purpose.

The propagation rule of the specification holds for clauses of any length, and no change to it is needed. The first candidate that is not false replaces the watch, and only when every candidate is false does the other watch decide between keep, implication and conflict. The walker of the RTL follows this rule and does not share the fault. It differs from the model in the order of the tests, which costs throughput but not correctness. The RTL tests the other watch after the candidates, while the model tests it first. A visit whose blocker is out of date and whose other watch is true is therefore relinked by the RTL when some candidate is not false, and kept by the model. ``--other-last`` gives the RTL's order.

========= =============== ======== =============== ================
In flight Latency bound   Estimate Visits/kcycle   Cycles/decision
========= =============== ======== =============== ================
1         0.166           0.166    166             424.5
2         0.296           0.288    288             253.5
4         0.504           0.461    461             163.0
8         0.809           0.665    665             119.0
no limit  1.079           0.747    747             107.5
========= =============== ======== =============== ================

A five-literal level holds 25.4 visits against 9.8, so the latency bound is higher than on 3-SAT and the ports bind sooner. The port bound is 1.44 visits a cycle (3.38 accesses a relink, 0.51 of the visits relinked). The fullest bank reached 383 entries, 91 above the balanced load of 292 and so more than the reserve of 72. With only seven variables a bank, relinks move entries between few lists, and the drift is larger than the plan's estimate for 3-SAT.

Bench workload
--------------

With ``--bench`` the model runs the testbench's own workload run (``+test=workload``). It reads the clause and watch images of ``tests/cases/bench/workload``, so the clause rows, the watched pairs and the order of every list are those that the bench loads, and the bank of a literal is its low two bits. The controller is the bench's search. The lowest free variable is decided false with an ASSIGN that has the new-level bit, followed by a FENCE. On a conflict the controller sends FLUSH, then UNASSIGN commands of two variables each for every variable of the undone levels (stale implications included), then the flipped decision. Each search event is compared with ``trace.hex``, and a difference stops the run with an error. This check was seen to fail when one conflict bit of a copy of the trace was inverted. The window runs from the first command to the marker of the 500th event, as in the bench.

.. code-block:: sh

   python3 model/bcp_cycles.py --bench tests/cases/bench/workload

The command takes about two seconds. Figures at commit f987330:

========= ===== ========= ======= ======== =============== ================ =========
In flight Ports Conflicts Visits  Cycles   Visits/kcycle   Cycles/decision  UNASSIGN
========= ===== ========= ======= ======== =============== ================ =========
1         yes   240       21,234  95,897   221             191.8            4,110
2         yes   240       22,554  65,528   344             131.1            4,355
4         yes   240       23,850  50,965   468             101.9            4,571
8         yes   240       24,917  45,985   542             92.0             4,749
4         no    240       24,233  48,391   501             96.8             4,580
8         no    240       26,365  43,425   607             86.8             4,964
========= ===== ========= ======= ======== =============== ================ =========

The visit count depends on the schedule, because visits that start between a conflict and the flush are counted as well. The RTL has four visits in flight (``VISITS``), so its target on this stream is 468 visits per 1,000 cycles (23,850 visits in 50,965 cycles). Within 5% means at least 445. The workload run of the frozen RTL measures 308 (23,145 visits in 74,989 cycles).

The run at four visits in flight with ports writes two files for a comparison level by level with a trace of the RTL (``--trace-in-flight`` chooses another depth). Cycles count from the first command at the decision port.

=============================== =================================================================
File                            Contents
=============================== =================================================================
``bench_w3_k4_levels.csv``      one row a decision: dispatch, first entry read, lists, visits, peak and mean visits in flight of each walker, port stall cycles of each bank, conflict, flush action, quiescence, marker, UNASSIGN count and cycles, next dispatch, fence or flush turnaround
``bench_w3_k4_lists.csv``       one row a list walked: decision, literal, walker, implication depth, ready, head read, first entry read, entries
=============================== =================================================================

Both are written to ``build/model``. The fence turnaround counts from quiescence to the next dispatch, and the flush turnaround from the conflict's test to the next dispatch.

The RTL departs from the model's schedule in three places that can be read from its source. It tests the other watch last, an unlink is a read and a write of the predecessor row (two port cycles), and an UNASSIGN waits for the registered quiescence before each of its passes. A pass that starts at quiescence keeps the trail busy for the next three cycles, so an UNASSIGN of two variables is expected to take four cycles against one in the model. These are readings of the RTL, not measurements.

=================================================================== ============= ======== ===============
Options                                                             Visits/kcycle Cycles   Cycles/decision
=================================================================== ============= ======== ===============
(the model's schedule)                                              468           50,965   101.9
``--unassign-cycles 4``                                             369           64,678   129.4
``--other-last --unlink-accesses 2 --unassign-cycles 4``            357           67,503   135.0
``--other-last --unlink-accesses 2 --unassign-cycles 2``            413           58,367   116.7
``--other-last --unlink-accesses 2``                                448           53,799   107.6
=================================================================== ============= ======== ===============

All rows are at four visits in flight (``--in-flight 4``). The UNASSIGN passes alone account for 27 cycles a decision. With all three departures the model gives 357, still 16% above the RTL's 308, and the rest of the difference must be found in a trace of the RTL.

The bench has no five-literal workload yet. ``--bench-width 5`` makes one in the model with the workload generator's seed (4242), its clause order and its load program, on 28 variables. Until the generator writes its own images the instance is not known to match them. On it the bench's search ends satisfiable after 417 decisions, and at four visits in flight the model gives 465 visits per 1,000 cycles (25,893 visits in 55,718 cycles, 133.6 cycles a decision), and 672 at eight. The fullest bank reaches 363 entries, within the 420 entry slots of a bank at 640 variables but 15 into the reserve.

Microarchitecture options
-------------------------

Once the RTL keeps the model's schedule, the level latency holds the figure. At the RTL's four visits in flight the model gives 490 visits per 1,000 cycles against a latency bound of 534, so the slots and the feedback bind together. At eight the estimate is 577 against a latency bound of 671, and the port contention takes the difference, although the ports alone would allow 1.50 visits a cycle. A decision walks 5.64 implication levels one after another, and each costs at least the feedback of 11 cycles, which is 62 of its 90 walking cycles.

The 1,500 target needs 36.8 cycles a decision at 55.2 visits a decision. The feedback of the levels alone takes more than that with any change below, so no variant within the fixed constraints reaches it. The eight SRAMs and their sizes, the bank taken from the literal's low bits, four walkers, the one-cycle table rule, ``NUM_VARS`` = 640, 850 MHz and the frozen outline stay fixed in every variant.

Each variant is an option of the model:

=========================== ========================== ================================================================
Variant                     Option                     Change to the schedule
=========================== ========================== ================================================================
heads in flops (a)          ``--head-flops``           No head row uses the port. The entry is read 1 cycle after the head, the feedback is 10, the entry and head are written 2 cycles after the insert, and a relink holds its slot 10 cycles.
head-row cache (b)          ``--head-cache N``         N head rows a bank are kept in flops and written back when evicted, the least recently used first. A hit uses no port cycle.
more visits in flight (c)   ``--in-flight K``          K slots a walker.
shorter relink hold (c)     ``--relink-hold C``        A relink frees its slot C cycles after its entry read, and the rest of it is kept in a separate buffer.
direct dispatch (d)         ``--direct-dispatch``      An implied literal goes from the walker's event register to its walker's literal queue, so the feedback is one cycle shorter.
shorter fence (d)           ``--fence-cycles C``       C cycles from quiescence to the next dispatch, against 7.
RTL reading                 ``--other-last``,          The RTL's test order, its two-cycle unlink and its UNASSIGN passes.
                            ``--unlink-accesses 2``,
                            ``--unassign-cycles 4``
=========================== ========================== ================================================================

The 3-SAT columns come from ``python3 model/bcp_cycles.py --in-flight 4 8`` with the options of the row (twelve instances to the end), the 5-SAT column from the same command with ``--width 5 --variables 28 --instances 6 --max-decisions 400``, and the bench column from ``--bench tests/cases/bench/workload --in-flight 4 8``. The figures are visits per 1,000 cycles with the port limit. The latency bound is in visits a cycle at eight in flight, and the port bound comes from the run at four. All were made at commit f987330.

=========================================== ======== ======== ======= ==== ======== ======== ========
Variant                                     3-SAT, 4 3-SAT, 8 Latency Port 5-SAT, 8 Bench, 4 Bench, 8
=========================================== ======== ======== ======= ==== ======== ======== ========
the model's schedule                        490      577      0.671   1.52 665      468      542
RTL reading                                 379      433      0.493   1.43 570      357      396
RTL reading, UNASSIGN in 2 cycles           433      504      0.586   1.43 594      413      467
RTL reading, UNASSIGN in 1 cycle            466      548      0.647   1.43 607      448      513
heads in flops (a)                          603      726      0.756   2.69 893      560      663
cache of 1 head row (b)                     487      568      0.671   1.57 716
cache of 2 head rows (b)                    492      577      0.671   1.65 766
cache of 4 head rows (b)                    501      596      0.671   1.83 766      475      555
16 in flight (c)                                     584      0.707   1.53 749
relink held 10 cycles (c)                   528      593      0.709   1.52 715      501      557
direct dispatch (d)                         502      594      0.701   1.52 669      486      556
fence of 5 cycles (d)                       494      582      0.679   1.52 671      473      548
direct dispatch, fence of 5 (d)             506      599      0.709   1.52 675
hold 10, direct, fence 5 (c, d)             546      617      0.753   1.52 727
cache 4, hold 10, direct, fence 5 (b, c, d) 561      642      0.753   1.84 888
heads, direct (a, d)                        624      762      0.795   2.69 903
heads, direct, fence 5 (a, d)               631      771      0.805   2.69 914
=========================================== ======== ======== ======= ==== ======== ======== ========

The row of 16 in flight gives the figures and the latency bound at 16 slots (``--in-flight 8 16``). The 3-SAT workload uses 139 variables, so each bank has only ten head rows in use, and the 5-SAT instance only two. The cache hit rates (0.48, 0.55 and 0.67 for one, two and four rows on 3-SAT, 1.00 on 5-SAT with two rows) are therefore higher than a problem spread over the 46 head rows of a bank at 640 variables would give.

Cost and risk
~~~~~~~~~~~~~

The standard cells take 13,883 um2 at 51.4% utilization, so the frozen outline offers 43,405 um2 for cells and macros together. A DFFHQNx1 is about 0.29 um2.

============================ ====== ========= =========== ================================================================
Variant                      Flops  Area, um2 Utilization Timing risk
============================ ====== ========= =========== ================================================================
heads in flops (a)           11,520 5,500     64.1%       High. The chase takes its head from a 320-to-1 flop tree in each bank, and about 27,000 cells are added to the logic band.
cache of 4 head rows (b)     1,136  550       52.7%       Moderate. A 4-way compare on the head row enters the chase and the insert burst, which must stay atomic against the record of head reads.
8 in flight (from 4) (c)     4,928  2,800     57.9%       Moderate. The test register selects a 114-bit row from eight slots, and the ring search covers eight places.
relink held 10 cycles (c)    700    400       52.3%       Moderate. Unlinks must still leave in list order from the separate buffer.
direct dispatch (d)          200    300       52.1%       Moderate to high. Each walker's event register drives every walker's queue in one cycle, and the flush and DEFERRED rules move out of the trail.
fence of 5 cycles (d)        0      0         51.4%       High. The quiescence AND of every unit would drive the trail's pick without its register.
UNASSIGN in 1 cycle          10     0         51.4%       Low. An UNASSIGN that follows an UNASSIGN skips the quiescence wait, and its second variable uses an idle walker's write port.
============================ ====== ========= =========== ================================================================

Heads in flops take 4 x 320 heads of 9 bits, 3,341 um2 of flops, with about 2,200 um2 for two read trees and the write selects of each bank. The head rows of the SRAMs then hold entries, 92 more a bank. Eight visits in flight add 188 bits a slot and four hand-back entries of 30 bits, 308 flops a slot, and the wider selects are taken as equal to the flop area. The other rows are estimates of the same kind, and none of the areas comes from synthesis. With heads in flops the block would synthesize to about 131,000 cells, inside the size check of 150,000, but its utilization would be well above the plan's 52%.

Recommended change
~~~~~~~~~~~~~~~~~~

Eight visits in flight a walker give the largest gain that fits the outline (490 to 577 on 3-SAT, 461 to 665 on 5-SAT, 468 to 542 on the bench's stream), but eight is already the schedule that the specification chose from this model, so the RTL's four slots were a loss against its own schedule and were fixed as such (section The RTL on the bench's workload). Of the changes that remain and fit, the shorter relink hold gains most on the bench's own stream (468 to 501 at four in flight, 542 to 557 at eight) and 577 to 593 on 3-SAT, for the least new storage. It is the change chosen for the third attempt: the target bank answers an insert in the cycle in which the insert wins its port, and the source walker retires the relink on that answer (plan, section Pipeline and budgets).

The UNASSIGN passes are not a change against the bounds but a loss against the model's own schedule, and they cost the RTL more than any variant gains. On the bench's stream with the RTL's other departures they take the figure from 448 to 357.

Heads in flops give the largest single gain (577 to 726 on 3-SAT, 665 to 893 on 5-SAT), because they remove two port cycles from every relink and one cycle from every list start. They do not fit the outline at the plan's utilization. The smaller gains of a head-row cache, a shorter relink hold and direct dispatch are each 3% or less on 3-SAT at eight in flight, and together with a fence of five cycles they reach 642.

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
37db461  an insert is answered in the cycle in which it wins the target port  51,301   475
======== ==================================================================== ======== ============

Against the schedule parameters above, the RTL at commit 6aa62ab still loses cycles in the walk. A relink visit of walker 0 has its first candidate tested 8.6 cycles after its entry read (7 in the schedule), its insert taken by the crossbar at 10.0 (8), its outcome back at 15.4 (11) and retires at 19.0 (13). A visit that implies sends its event at 11.5 (8 or 9). The causes are the walker's single table read port, which serves about two tests a visit, the insert's wait behind walk reads at the bank's port, and the unlink, which reads the predecessor row before it writes it, where this model writes once for a run of relinked entries. The implied literal itself reaches its walker 1.3 cycles after its event, and the first entry read follows the head read by 1.1 cycles, as scheduled. Each UNASSIGN takes one cycle, as here. The classes of the round trip between the engine and the controller (quiescence wait, dispatch, lane out and command in) add up to 6.0 cycles a decision, against 7 for a fence here.

Walking and the flush drain take 88.4 cycles a decision for 48.6 visits, or 1.82 cycles a visit, against 1.64 in this model on its own instances. The model on the bench's own instance and command stream gives 542 at eight in flight (section Bench workload), so the RTL at commit 6aa62ab is 13% short of it, and the aim of coming within 5% was not reached.

At commit 37db461 the target bank answers a placed insert in the cycle in which it wins the port, and links the entry after the answer (plan, section Protocol rules, rule 2). The probe compares it with commit 735ac44 on the whole workload run (the 3-SAT phase and the 5-SAT phase together), so its figures differ from the 3-SAT figures above. The times are cycles after the entry read of a relink visit, for walker 0, and the other walkers moved by the same amount within 0.3 cycles.

=============================== ========== ========== ==========
Relink visit, walker 0          Schedule   735ac44    37db461
=============================== ========== ========== ==========
insert taken by the crossbar    8          12.35      12.35
outcome back                    11         17.74      16.76
swap or unlock sent             12         18.79      17.81
retired                         13         25.01      24.23
=============================== ========== ========== ==========

The outcome comes back one cycle sooner, which is the register stage that the change removes between the head read and the answer. It still follows the crossbar's take by 4.4 cycles, against 3 in the schedule, and an insert of bank 0 is held 1.6 cycles on average behind other work at the port (1.8 before). The visit retires about 11 cycles after the schedule, because it retires in list order behind the visits ahead of it. The workload went from 471 to 475 visits per 1,000 cycles (0.8%) and its 5-SAT phase from 475 to 477. The cycle model on the bench's own stream gives 542 at eight in flight and 557 with ``--relink-hold 10``, a gain of 2.8%, so the RTL gains less than a third of what the model gives for this change.
