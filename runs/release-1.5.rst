release-1.5: make signoff from a clean checkout, the hand-back queues in SRAM
=============================================================================

One ``make signoff`` was made from a clean clone of commit 058025d in an empty folder, with ``build`` linked to an empty cache folder, ``../shared`` beside it, an empty ``HOME`` and four threads. It built the layout of the hand-back SRAM outline for 850 MHz, wrote its views, ran the whole sign-off of ``bcp_engine_handback_sram`` with ``--record``, and then the project's own checks once, on that layout. It took 72 minutes. The final DEF is byte for byte that of run sram-5, made from the same files in the working checkout with eight threads.

A second ``make signoff`` was made the same way from a clean clone of commit dbf4561, whose RTL and layout files are those of 058025d and whose configuration adds the extra bench of the hand-back depth run (section Sign-off). It took 61 minutes, gave the same final DEF byte for byte, the same figures in every check, and the own checks 10 of 10, with the coverage and mutants given below for that commit.

The release
-----------

Release 1.5 moves each walker's hand-back queue from 1,248 flops behind 32 clock gates into a 32x46 SRAM behind two front registers and a write buffer of two (plan, section Hand-back queues in SRAM), and builds the block on an outline of 226.8 x 164.16 um, sized for 70% at the new areas. Nothing else in the RTL changes. Every bench figure is release 1.4's: 475 and 477 visits per 1,000 cycles, peak 4,000, relink fence 14 cycles, and ``make port-trace-compare`` found every port of all 12 bench runs identical cycle by cycle with release 1.4's RTL (commit 82240d5). The flow changes against release 1.4 are the queue SRAMs' places and macro grid, two soft blockages, and a setup pass on the global routes that runs only when a path fails (runs sram-1 to sram-5).

Figures
-------

Release 1.4's figures are from its record (run release-1.4, commit 387b4a2). The gated branches of release 1.5 were measured with ``make clock-arrivals`` on a build byte for byte equal to the release layout (run sram-5).

================================= ================================= =================================
Figure                            1.4, compact outline              1.5, hand-back queues in SRAM
================================= ================================= =================================
die area                          39,521 um2 (234.576 x 168.48 um)  37,231 um2 (226.8 x 164.16 um)
core area                         37,799 um2                        35,561 um2
utilization, floorplan check      70.3%                             69.7%
standard-cell area                17,586.0 um2                      15,560.5 um2
macros                            8, 8,427 um2                      12, 8,699 um2
flops                             23,422                            19,098
placed cells                      133,321                           124,534
synthesized cells (sign-off)      120,223                           112,758
worst setup slack at SS           +64.7 ps                          +52.1 ps
worst hold slack                  +13.0 ps at FF                    +10.5 ps at FF
clock latency at SS               242 ps                            245 ps
clock slew, skew, port registers  42.9, 33.5, 18.3 ps               37.2, 35.1, 28.0 ps
gated against ungated leaves      -1.8 ps at SS, -1.2 ps at FF;     -3.9 ps at SS, -1.8 ps at FF;
                                  all 595 gates within 20 ps        all 479 gates within 20 ps
power on the workload             53.8 mW                           70.0 mW (56 mW of it specified
                                                                    for the SRAMs, 40 mW in 1.4)
static IR drop, worst point       12.9 mV, 1.84%                    13.0 mV, 1.85% (VDD), at a leaf
                                                                    clock buffer at (142.2, 113.1) um
static IR drop at each queue SRAM none                              8.9 mV
global-route edges over, repaired 1 (1 track)                       1 (1 track)
wire length (sign-off)            1,003,642 um                      980,761 um
SLVT share                        3.68%                             6.30%
line and branch coverage          99.94%, 99.67%                    98.84%, 98.38%; 99.94%, 99.68%
                                                                    at commit dbf4561 (see below)
mutants caught                    29 of 30, 17 of 20                28 of 30, 17 of 20; 29 of 30, 17
                                                                    of 20 at commit dbf4561
bench runs in the sign-off        49 s                              32 s
DRC, LVS                          clean                             clean
================================= ================================= =================================

The queue SRAMs' drop is the same at all four, because the M9 pins are ideal sources in the sign-off's IR check and the four local grids are alike. With five pairs of M6 straps it was 5.9 mV (run sram-1), and three pairs leave 8.9 mV, well within the 21 mV of 3%. The power rises by the four queue SRAMs' specified 4 mW each, which the power check adds to every macro's own figure. Port registers now sit 28.0 ps from the mean clock arrival, against a limit of 58.8 ps (5% of the period).

Cell area by class, from the final DEF with ``scripts/area_classes.py`` (taps are not in the utilization):

================ ======================== ======================== ================
Class            1.4 (um2, cells)         1.5 (um2, cells)         Plan (um2)
================ ======================== ======================== ================
logic            7,584.1 (96,125)         7,298.4 (93,163)         7,110
flops            8,558.8 (23,422)         6,982.1 (19,098)         6,990
clock tree       483.0 (1,592)            398.0 (1,353)            445
hold buffers     97.6 (1,549)             80.3 (1,227)             140
repair buffers   781.9 (10,057)           721.2 (9,117)            750
spares           80.5 (576)               80.5 (576)               80.5
total            17,586.0 (133,321)       15,560.5 (124,534)       15,515
taps             185.4 (6,358)            191.0 (6,550)            175
================ ======================== ======================== ================

2,025.5 um2 of standard cells were recovered, for 272 um2 of new macro area. The flops came out as planned. Logic came out 188 um2 above the plan, because the walker's other logic did not shrink with the select that it lost, and the hold buffers 60 um2 below it.

By unit, from ``make units`` (synthesis with the units kept apart, before scan, the tree and repair) on release 1.4's RTL and on this one:

================== ================== ================== ====================
Unit (all copies)  1.4 cells, flops   1.5 cells, flops   Change
================== ================== ================== ====================
walkers (4)        42,908, 12,692     37,067, 8,368      -5,841, -4,324
watch banks (4)    35,372, 4,492      34,804, 4,492      -568, 0
assignment table   21,914, 1,340      21,897, 1,340      -17, 0
clause banks (4)   6,976, 1,656       6,976, 1,656       0, 0
other units        14,685, 3,277      14,716, 3,277      +31, 0
total              121,855, 23,457    115,460, 19,133    -6,395, -4,324
================== ================== ================== ====================

Each walker lost the queue's 1,248 entry flops, its two 5-bit pointers and its 6-bit count, and gained 183 (the two front registers and the write buffer of 39 bits each, their two valid bits, two 5-bit SRAM pointers, a 6-bit word count, a 2-bit buffer count, the read bit and the 6-bit count of all entries), 1,081 fewer. The walkers' area went from 6,232.6 to 5,042.2 um2 with their four queue SRAMs. Synthesis keeps the queue's register names (``front_entry``, ``front_valid``, ``buffer_entry``, ``buffer_count``, ``read_pointer``, ``write_pointer``, ``stored_count``, ``read_pending`` and ``count`` under ``u_handback_queue``). The changes outside the walkers are synthesis moving logic at the units' edges, since no other RTL changed.

The ten worst setup endpoints at SS, from the sign-off's own timing of the routed layout on its extraction, with the startpoint of each one's worst path:

==== ============================================= ============================================= =========
Rank Startpoint                                    Endpoint                                      Slack
==== ============================================= ============================================= =========
1    walker 2 ``ring_first[1]``                    walker 2 ``insert[35]``                       +52.1 ps
2    walker 2 ``ring_first[1]``                    walker 2 ``insert[36]``                       +53.3 ps
3    watch bank 2 SRAM ``rd_out[57]``              watch bank 2 ``lookup_record``                +70.5 ps
4    walker 0 ``slot_state[6][1]``                 walker 0 ``waiting_literal[7]``               +72.8 ps
5    walker 0 ``slot_state[6][1]``                 walker 0 ``waiting_literal[9]``               +73.3 ps
6    watch bank 1 SRAM ``rd_out[47]``              watch bank 1 ``lookup_record``                +76.9 ps
7    walker 3 ``ring_first[0]``                    walker 3 ``local_op[41]``                     +78.1 ps
8    walker 0 ``ring_first[1]``                    walker 0 ``local_op[41]``                     +79.5 ps
9    walker 0 ``slot_state[6][1]``                 walker 0 ``waiting_literal[10]``              +81.7 ps
10   watch bank 3 SRAM ``rd_out[25]``              watch bank 3 ``lookup_record``                +81.7 ps
==== ============================================= ============================================= =========

No path starts at the hand-back queue any more. In release 1.4 its read pointer started seven of the ten. The walker's insert, waiting literal and retire paths and the watch banks' record lookup from the SRAM now lead, all at 850 MHz with more than 50 ps to spare.

Clock arrival by unit
---------------------

Mean late arrival of the gated and ungated register and SRAM clock pins of ``clk``, gated minus ungated, on the flow's extraction (``make clock-arrivals``, one corner a session):

==================== ============ ============
Unit                 SS           FF
==================== ============ ============
walkers              -4.8 ps      -2.5 ps
watch banks          -7.7 ps      -3.0 ps
clause banks         -3.0 ps      -1.9 ps
assignment table     +2.2 ps      +3.9 ps
trail                -0.6 ps      -0.8 ps
implication output   +5.3 ps      +2.1 ps
registers            -5.3 ps      -0.7 ps
all                  -3.9 ps      -1.8 ps
==================== ============ ============

The means were 265.0 ps gated and 268.9 ps ungated at SS, and 157.6 and 159.4 ps at FF. Every one of the 479 gates is within 20 ps of the ungated mean at both corners, from -14.6 to +12.5 ps at SS. The release has 116 gates fewer than release 1.4: the queue's 128 went, and each queue brought three (its SRAM's, its front registers' and its write buffer's).

Global routing
--------------

The global router left 1 gcell edge over capacity by 1 track before the repair and the same edge after it, at (121.4, 20.5) um in the logic band south-east of walker 0's queue SRAM, with a capacity of 21 and a usage of 22 summed over its layers. The router's stored map shows M2, M4 and M6, the three horizontal layers, all at their capacity in that gcell and its neighbours to the east and west, so the edge lies in a dense strip of walker logic rather than at one layer. Which layer the router counts as over was not read. Every layer keeps release 1.4's reserve. Detailed routing was clean. The edge stays listed against the plan's aim of none.

Sign-off
--------

The run ended ``SIGNOFF OPEN`` with 27 checks passed. The only failing item is the throughput goal (475 against 1,500), listed in ``signoff/pending``. Frozen, antenna, rebuilt, levels, faults and record were not applicable, the record because ``--record`` wrote the figures to ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 883 s
    PASS  slack        45 of 45 items passed, 1031 s
            note: paths that touch fakeram_256x128, fakeram_256x64, fakeram_32x46 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed, 1157 s
    PASS  ir           2 of 2 items passed, 1521 s
    PASS  clocks       13 of 13 items passed, 2141 s
    PASS  drc          3 of 3 items passed, 2931 s
            note: the deck ran on 79 of the die's 391 windows; --seed draws others
            note: 33616 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3764 s
            note: survivor 20 (all): rtl/bcp_sram_32x46.sv:20: g_bank[3].u_walker.u_handback_queue.u_sram.wdata[10] stuck at 1 at pin wd_in of g_bank[3].u_walker.u_handback_queue.u_sram.u_ram
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN bcp_engine_handback_sram (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The outline goal passed with a die of 37,231 um2 against 37,900, and the power goal with 70.0 mW against 80. The bench's runs took 32 s together, within the 40 s that the sign-off advises.

At commit 058025d the sign-off's benches never fill a walker's hand-back queue beyond its front registers, because the workload hands back about 0.0002 of its visits. Its coverage therefore missed the queue's SRAM path (nine items of ``bcp_handback_queue``), at 98.84% of lines and 98.38% of branches, and its mutants missed a stuck bit of a queue SRAM's write data (survivor 20) besides the survivors 11, 91, 93 and 102 of release 1.4. The extra bench added after the release run (commit 93b23bf, section Hand-back depth of the Verification document) piles hand-backs into every walker's queue. With it the sign-off's coverage reached 99.94% of lines and 99.68% of branches, with only the two trail items of release 1.4 left, in a run of ``--only bench,coverage``. Survivor 20 still survived it, because the handed-back watches that it corrupts were never read again. A further level of that run walks every handed-back entry again with its blocker not true (commit 25dc937), and the sign-off's mutants then caught 29 of 30 and 17 of 20, as in release 1.4, first in a run of ``--only mutants`` and then in the whole second release run of commit dbf4561, which also gave 99.94% of lines and 99.68% of branches. Its survivors are 11, 91, 93 and 102, those of release 1.4. The extra bench counts at no ``--release`` run of the sign-off, which judges the design's own bench alone.

The layout needed no ECO for violations: the flow's own repair on the routed database, with the changed nets routed again, is its last stage, and it left none.

Own checks
----------

``sign-off and own checks: 10 passed, 0 failed``. The cell audit of the final netlist found 0 removed cells and 6.30% SLVT. The floorplan check passed at 69.7%, with twelve macros, every pin at its place in the derived table, on its track, at least two tracks from its neighbour and in the released order, 96 spare flops and 16 chains of 1,192 and 1,193 flops. The scan shift of every chain and the four-state reset passed on the routed netlist. The routed netlist was proved equal to the RTL directly, with scan held off and the twelve SRAMs as boxes. The timing models, written at 850 MHz, agreed with the routed block within 0.79 ps at the slow corner and 0.43 ps at the fast one on 679 port checks, and the checks of the abstract and of the timing models refused their bad inputs.
