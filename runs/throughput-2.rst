throughput-2: the RTL brought toward its own schedule
=====================================================

The second attempt measured where the RTL of the freeze lost cycles against the relink schedule, and fixed the RTL one cause at a time. A passive cycle probe (Verification document, section Cycle probe) sorts every cycle of the workload's window into one class and reports each walker's visits in flight, port waits and the cycle of every relink step. The figures are the bench's workload run in Verilator, 500 decisions of the bench's own instance (584 clauses over 139 variables), with the probe on; the probe does not change the figure.

Where the cycles went
---------------------

At the freeze the probe showed these losses against the schedule:

- Each UNASSIGN waited for the registered quiescence again, so a command of two variables took 4 cycles where the schedule counts 1.
- The walker held 4 visits in flight, not the 8 that the specification chose from the cycle model, and the chase waited 5,700 to 7,200 cycles a walker for a free slot.
- The bank port's round robin gave the port to insert and unlink bursts while the chase waited.
- A returning clause row waited behind new blockers at the walker's table port, so the first candidate was tested 9.2 to 9.6 cycles after the entry read (schedule 7).
- A flush drain took about 20 cycles, because every visit in flight went on testing and relinking.
- The fence round trip took 10 cycles from the last busy cycle to the next dispatch (schedule 7).

Fixes
-----

============ =================================================================== ======== ==============
Commit       Change                                                              Cycles   Visits/kcycle
============ =================================================================== ======== ==============
8420009      probe only, RTL of the freeze                                        74,989   308
a1ea65d      a run of UNASSIGN commands is picked one a cycle                    66,125   350
ed9b402      eight visits in flight a walker                                     62,057   386
907b201      the walk read goes first at the watch-bank port                     60,362   401
0a7963f      UNASSIGN clears both variables in one pass (clear-only table port)  55,854   434
1adefbb      at a flush, a visit without its insert out keeps its watch          54,267   445
36c3d0f      candidates and waiting visits go before new blockers at the table   53,263   462
999f50f      FENCE_DONE and FLUSH_DONE sent from the first command stage         52,763   467
0c26d33      a lone lane goes straight to the output pin register                52,031   468
e22c573      a command is picked from the input pin register when the queue      51,531   473
             is empty
6aa62ab      hand-back reserve (a protocol fix, not a throughput change)         51,467   471
============ =================================================================== ======== ==============

A deeper literal queue (435 against 434) and inserts ahead of walk reads at the bank port (461 against 462) were tried and dropped.

Result
------

========================================= ============== ==============
Figure                                    freeze         attempt 2
========================================= ============== ==============
cycles a decision                         150.0          102.9
of them walking and flush drain           106.3          88.4
of them UNASSIGN                          34.7           8.5
visits per 1,000 cycles, 3-SAT workload   308            471
visits per 1,000 cycles, 5-SAT workload   328            see below
cycle model on the bench's own stream     468 (4 slots)  542 (8 slots)
synthesized cells                         103,795        130,623
========================================= ============== ==============

The 5-SAT phase of the workload run was added with this attempt. It gave 328 on the RTL of the freeze. Its figure on the final RTL of this attempt is in the whole sign-off run of the same RTL (runs/README.rst).

The RTL ends 13% short of the cycle model on the bench's own stream at eight in flight (471 against 542), so the aim of coming within 5% of the model was not reached. The remaining loss is in walking, 1.82 cycles a visit against the model's 1.64. A relink tests its first candidate at 8.6 cycles (schedule 7), its insert is taken at 10.0 (8), its outcome is back at 15.4 (11), and it retires at 19.0 (13). The causes are one table read port a walker for about two tests a visit, inserts that wait behind walk reads at the bank port, and an unlink that reads its row before writing it where the model writes once for a run of relinked entries. The third attempt takes the outcome's late return.

The eight slots cost area: synthesis grew from 103,795 to 130,623 cells, inside the sign-off's size check of 150,000, and the layout on the frozen outline rose to 60% utilization.
