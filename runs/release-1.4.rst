release-1.4: make signoff from a clean checkout, the compact outline at 850 MHz
================================================================================

One ``make signoff`` was made from a clean clone of commit 387b4a2 in an empty folder, with ``build`` linked to an empty cache folder, ``../shared`` beside it, an empty ``HOME`` and four threads. It built the compact layout for 850 MHz, wrote its views, ran the whole sign-off of ``bcp_engine_compact`` with ``--record``, and then the project's own checks once, on that layout. It took 76 minutes: 9 for the layout and its views, 65 in the sign-off and 2 in the own checks. The final DEF and netlist are byte for byte those of run compact-4, made from the same files in the working checkout.

The release
-----------

Release 1.4 keeps release 1.3's RTL and bench and builds the block on the compact outline, 234.576 x 168.48 um, sized for 70% utilization at release 1.3's areas (plan, section Compact outline). The pins come from a table derived from the released one by ``make pin-table``. The flow changes against release 1.3 are the global routing stage of its own with the gated branches balanced again on its parasitics, late gates moved up the tree, the clock nets on M4 to M7, an even placement density, and a spare tile without a site taking the nearest point around it (runs compact-1 to compact-6). Every bench figure is release 1.3's: 475 and 477 visits per 1,000 cycles, peak 4,000, relink fence 14 cycles.

Figures
-------

Release 1.3's figures are from its record (run release-1.3, commit 67df589), but for its cell area by class, which was measured on its layout rebuilt from commit 2850399 (the same 131,040 placed cells), and the floorplan check's utilization on that layout.

================================ ================================= ===================================
Figure                           1.3 at 850 MHz, standard outline  1.4, compact outline
================================ ================================= ===================================
die area                         46,010 um2 (253.584 x 181.44 um)  39,521 um2 (234.576 x 168.48 um)
core area                        44,150 um2                        37,799 um2
utilization, floorplan check     59.8% (its record: 59.2%)         70.3%
placed cells                     131,040                           133,321
synthesized cells (sign-off)     118,686                           120,223
worst setup slack at SS          +173.6 ps                         +64.7 ps
worst hold slack                 +10.1 ps at FF                    +13.0 ps at FF
clock latency at SS              268 ps                            242 ps
clock slew, skew, port registers 38.4, 50.8, 25.4 ps               42.9, 33.5, 18.3 ps
gated against ungated leaves     +1.9 ps at SS, +1.1 ps at FF;     -1.8 ps at SS, -1.2 ps at FF;
                                 2 of 595 gates over 20 ps         none over 20 ps (-15.3 to +11.5 ps
                                                                   at SS, -10.3 to +15.0 ps at FF)
power on the workload            53.8 mW                           53.8 mW
static IR drop                   1.58%, 11.1 mV                    1.84%, 12.9 mV
global-route overflow after      1 gcell edge, 1 track             1 gcell edge, 1 track
repair
wire length (sign-off)           1,057,280 um                      1,003,642 um
SLVT share                       8.09%                             3.68%
line and branch coverage         99.94%, 99.67%                    99.94%, 99.67%
mutants caught                   29 of 30, 17 of 20                29 of 30, 17 of 20
DRC, LVS                         clean                             clean
================================ ================================= ===================================

Release 1.3's layout was built for 950 MHz, so its setup at 850 MHz had 124 ps more than the grade needed, and its SLVT share paid for the faster clock. The compact layout is built for 850 MHz, and its repair stops once the paths meet. Release 1.3's figures came from the same flow without the changes of this release, and its gated branches were measured the same way.

Cell area by class, from the final DEF with ``scripts/area_classes.py`` (taps are not in the utilization):

================ ======================== ========================
Class            1.3 (um2, cells)         1.4 (um2, cells)
================ ======================== ========================
logic            7,477.6 (94,493)         7,584.1 (96,125)
flops            8,564.8 (23,422)         8,558.8 (23,422)
clock tree       531.7 (1,948)            483.0 (1,592)
hold buffers     69.1 (1,084)             97.6 (1,549)
repair buffers   772.6 (9,517)            781.9 (10,057)
spares           80.5 (576)               80.5 (576)
total            17,496.3 (131,040)       17,586.0 (133,321)
taps             194.9 (6,684)            185.4 (6,358)
================ ======================== ========================

The plan expected 17,055 um2. Logic came out 384 um2 larger than expected, because synthesis at 850 MHz mapped 120,231 cells (22,816 um2 with the macros) against 118,694 (22,697 um2) for 950 MHz. The tree is smaller on the smaller die. Hold buffers grew by 465.

The ten worst setup paths, at SS on the sign-off's extraction (its own report gives the first, and a session of the layout tool on the sign-off's SPEF the rest, which agrees with it on the first, +64.6 ps):

==== ============================================= ============================================= =========
Rank Startpoint                                    Endpoint                                      Slack
==== ============================================= ============================================= =========
1    walker 0 ``ring_first[2]``                    walker 0 ``slot_state[7][1]``                 +64.7 ps
2    walker 1 ``handback_read[0]``                 walker 1 ``local_op[47]``                     +67.0 ps
3    walker 1 ``handback_read[0]``                 walker 1 ``local_op[40]``                     +68.0 ps
4    walker 1 ``handback_read[0]``                 walker 1 ``local_op[41]``                     +68.5 ps
5    bank 3 ``g_free[119].g_entry.available``      bank 3 ``allocate_kind[1]``                   +69.1 ps
6    walker 3 ``handback_read[0]``                 walker 3 ``local_op[40]``                     +69.5 ps
7    walker 3 ``handback_read[0]``                 walker 3 ``local_op[41]``                     +72.1 ps
8    walker 1 ``handback_read[0]``                 walker 1 ``local_op[46]``                     +74.1 ps
9    bank 1 ``g_free[114].g_entry.available``      bank 1 ``allocate_kind[1]``                   +74.6 ps
10   walker 0 ``handback_read[3]``                 walker 0 ``local_op[41]``                     +75.8 ps
==== ============================================= ============================================= =========

The same path groups led release 1.3's list at 950 MHz (plan, section Speed grade at 950 MHz, Paths).

Clock arrival by unit
---------------------

Mean late arrival of the gated and ungated register and SRAM clock pins of ``clk``, gated minus ungated, on the flow's extraction of the release layout (``make clock-arrivals`` in the release clone, one corner a session):

==================== ============ ============
Unit                 SS           FF
==================== ============ ============
walkers              -3.4 ps      -1.2 ps
watch banks          -0.7 ps      -0.8 ps
clause banks         -2.1 ps      -3.4 ps
assignment table     -2.5 ps      +1.3 ps
trail                -7.4 ps      -4.9 ps
implication output   +11.2 ps     +4.0 ps
registers            -4.2 ps      -3.4 ps
all                  -1.8 ps      -1.2 ps
==================== ============ ============

The means were 262.8 ps gated and 264.7 ps ungated at SS, and 158.5 and 159.7 ps at FF. Every one of the 595 gates is within 20 ps of the ungated mean at both corners. The balance after the tree found no gate more than 20 ps off. The balance on the global routes buffered one, walker 3's ``g_handback[26]`` gate, from 21.8 ps early to 3.2 ps late, and left the others within 19.2 ps. Routing the clock nets on M4 to M7 made the estimates agree with the routed layout (run compact-3).

Global routing
--------------

The global router left 2 gcell edges over capacity before the repair, on M6 over W3's south-east corner, and 1 after it, one track over at (107.7, 70.1) um, below C2's channel, on M2 (read by layer in release 1.5, run compact-4). Every layer keeps release 1.3's reserve. Detailed routing was clean. Two further attempts at the cause, a spread strap pair (compact-5) and a lower density below the macro band (compact-6), left more edges over. The edge stays listed against the plan's aim of none.

Sign-off
--------

The run ended ``SIGNOFF OPEN`` with 27 checks passed. The only failing item is the throughput goal (475 against 1,500), listed in ``signoff/pending``. Frozen, antenna, rebuilt, levels, faults and record were not applicable, the record because ``--record`` wrote the figures to ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 596 s
    PASS  slack        45 of 45 items passed, 1144 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed, 1623 s
    PASS  ir           2 of 2 items passed, 2119 s
    PASS  clocks       13 of 13 items passed, 2766 s
    PASS  drc          3 of 3 items passed, 3277 s
            note: the deck ran on 82 of the die's 408 windows; --seed draws others
            note: 37145 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3919 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN bcp_engine_compact (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The outline goal passed with a die of 39,521 um2 against 39,600, and the power goal with 53.75 mW against 80, of which the SRAMs take 45.9 mW. The IR drop of 1.84% lies at a leaf clock buffer at (149.3, 148.8) um, in W2's channel. The mutant survivors are 11, 91, 93 and 102, as in release 1.3. The bench's runs took 49 s in the sign-off's bench check, over the 40 s that it advises.

The layout needed no ECO for violations: the flow's own repair on the routed database, with the changed nets routed again, is its last stage, and it left none.

Own checks
----------

``sign-off and own checks: 10 passed, 0 failed``. The cell audit of the final netlist found 0 removed cells and 3.68% SLVT. The floorplan check passed on the compact outline at 70.3%, with every pin at its place in the derived table, on its track, at least two tracks from its neighbour and in the released order, 96 spare flops and 16 chains of 1,463 and 1,464 flops. The scan shift and the four-state reset passed on the routed netlist. The routed netlist was proved equal to the RTL directly, with scan held off. The timing models, written at 850 MHz, agreed with the routed block within 0.78 ps at the slow corner and 0.42 ps at the fast one on 679 port checks, and the checks of the abstract and of the timing models refused their bad inputs.

Not run or open
---------------

The throughput goal is open. The SRAMs have typical views only, so paths, power, DRC and LVS through them are estimates. The DRC deck ran on 82 of the die's 408 windows, no metal fill is inserted, and the kit has no antenna rules. One gcell edge is over capacity by one track after the repair at global routing. The hand-back move run of ``make bench`` (reserved inserts from every walker) is not in design.json, so the sign-off's bench does not run it. It passed in ``make bench`` on the RTL of this release. ``OUTLINE=standard`` was placed but not routed in this release.
