throughput-3: the insert answered when it wins the target port
==============================================================

The third attempt is a microarchitecture change chosen with the cycle model against the bounds that hold after the second attempt (Throughput estimate, section Microarchitecture options). Once the RTL keeps its own schedule, the level latency holds the figure, and 1,500 visits per 1,000 cycles would need 36.8 cycles a decision where the feedback of the levels alone takes at least 51 with any change that keeps the eight SRAMs, four walkers, 640 variables, 850 MHz and the frozen outline. Of the changes that fit the outline, the model gives the largest gain on the bench's own stream to a shorter relink hold: 468 to 501 at four visits in flight and 542 to 557 at eight. Heads in flops would give more (542 to 663) but need about 11,500 flops and would take the utilization past the floorplan's ceiling.

The change was written into the specification first (plan, Protocol rules 1 to 4, 8 and 9, and the relink schedule): the target bank answers an insert in the cycle in which the insert wins its port, from its free list, and completes the insert alone, so the source walker retires the relink on that answer. A review of the changed plan alone, against the requirements, reported eight faults (Design review, section Third review, T1 to T8), and the plan was fixed for each before the RTL.

RTL and checks
--------------

Commit 37db461 changes the watch bank only. An insert that finds the free list empty is answered with no space and uses no port cycle. Otherwise the bank takes the entry, registers the placed answer in that cycle, and then reads the head row, writes the entry (after a row read when the partner half is live) and writes the head row, counting as busy until the head write. Hand-backs are decided in the same cycle with their reserved entry. Commit a8ec973 changes the message model to answer at acceptance and to link the entry in a later rule, with the ownership property counting the insert being linked. A new planted fault, a head read that passes an answered insert, is caught by ``make model-faults``. The pipeline model still decides the hand-back at the head write and gives no answer, which the Protocol models document states.

All 12 bench runs pass in Verilator and in the four-state simulator, with ``dir_handback_reserve`` in the relink run and the 5-SAT phase in the workload run. ``make model`` passes: the message model has 4,916,352 states in 143 s on three threads (3,830,784 in 103 s before).

Result
------

The probe's cycles after the entry read of a relink visit of walker 0, over the whole workload run (3-SAT and 5-SAT phases):

=============================== ========== ================== ==================
Step                            Schedule   before (735ac44)   after (37db461)
=============================== ========== ================== ==================
insert taken by the crossbar    8          12.35              12.35
outcome back                    11         17.74              16.76
retired                         13         25.01              24.23
=============================== ========== ================== ==================

========================================= ============== ==============
Figure                                    attempt 2      attempt 3
========================================= ============== ==============
3-SAT workload, visits per 1,000 cycles   471            475
5-SAT workload, visits per 1,000 cycles   475            477
relink fence cycles (directed run)        15             14
cycle model, bench stream, 8 in flight    542            557
synthesized cells                         130,623        133,492
========================================= ============== ==============

The RTL gains 0.8%, less than a third of the model's 2.8%. The RTL of the second attempt already answered one cycle after the head read rather than after the head write, so the change removes one register stage. The visit still retires about 11 cycles after the schedule, because it retires in list order behind the visits ahead of it, and an insert waits 1.6 cycles on average at the target port behind walk reads.

The goal of 1,500 is missed after three attempts. The best figure is 475 on the 3-SAT workload, and the bound that limits it is the level latency: 5.64 implication levels a decision, each at least the 11-cycle feedback from an entry read to the next list's first entry read, with 9.8 visits a level spread over four walkers. Reaching 1,500 would take several decision levels in flight, which the controller's fence after each decision rules out, or about three times the visits a level, which the workload does not have.
