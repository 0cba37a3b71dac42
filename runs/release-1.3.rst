release-1.3: make signoff from a clean checkout, the 950 MHz grade and the product from one layout
==================================================================================================

One ``make signoff`` was made from a clean clone of commit 67df589 in an empty folder, with ``build`` linked to an empty cache folder, ``../shared`` beside it, an empty ``HOME`` and four threads. It built the layout once for the 950 MHz grade, wrote the views with the constraints of both grades, ran the whole sign-off of ``bcp_engine_950`` and then of ``bcp_engine``, each with ``--record``, and then the project's own checks once, on that layout. It took 173 minutes in all: 11 for the layout and its views, 80 and 78 in the two sign-off runs, and 3 in the own checks. The final DEF is byte for byte that of the layout of run speed-2 made from the same files in the working checkout.

The release
-----------

Release 1.3 folds release 1.2's patches into the RTL and bench, carries the reserved entry of a hand-back that moves within its bank in the insert request (commit ae33e67), places the spare cells in the flow before the clock tree, balances the clock gates' branches after it, and keeps 5% of M6 in reserve at global routing (runs speed-1 and speed-2, plan section Speed grade at 950 MHz). Every bench figure is release 1.2's: 475 and 477 visits per 1,000 cycles, peak 4,000, relink fence 14 cycles.

Figures
-------

================================ ============================== ============================= ================================
Figure                           1.2 at 850 MHz (84ded7e)       1.3 at 850 MHz                1.3 at 950 MHz
================================ ============================== ============================= ================================
worst setup slack at SS          +42.4 ps                       +173.6 ps                     +49.7 ps
worst path                       walker 3 ``ring_first[1]`` to  the same path as at 950 MHz   bank 1 ``g_free[131].available``
                                 ``local_op[47]``                                             to ``allocate_kind[1]``
worst hold slack                 +13.8 ps                       +10.1 ps at FF                +10.1 ps at FF
clock latency at SS              255 ps                         268 ps                        268 ps
gated against ungated leaves     walker 3's ``u_local_gate``    +1.9 ps at SS, +1.1 ps at FF; the same
                                 51 ps early                    2 of 595 gates over 20 ps
clock slew, skew, port registers 41.2, 42.9, 24.1 ps            38.4, 50.8, 25.4 ps           38.4, 50.8, 25.4 ps
power on the workload            54.1 mW                        53.8 mW                       55.3 mW
static IR drop                   1.56%, 10.9 mV                 1.58%, 11.1 mV                1.74%, 12.2 mV
placed cells                     131,624                        131,040                       131,040
synthesized cells                118,676                        118,686                       118,686
cell area, utilization           17,474.5 um2, 59.1%            17,496.3 um2, 59.2%           17,496.3 um2, 59.2%
global-route overflow            6 gcell edges, 7 tracks, after 1 gcell edge, 1 track         the same
after repair                     the ECO's incremental route
SLVT share                       4.04%                          8.09%                         8.09%
line and branch coverage         99.94%, 99.67%                 99.94%, 99.67%                99.94%, 99.67%
mutants caught                   29 of 30, 17 of 20             29 of 30, 17 of 20            29 of 30, 17 of 20
DRC, LVS                         clean                          clean                         clean
================================ ============================== ============================= ================================

Release 1.2's overflow was measured after its ECO's incremental route, not after a full route's repair, so it is not the same measure as release 1.3's. The one edge left lies on M6 at x = 110.6 um, y = 67.8 um, among walker 0's cells, one track over a reserve of 5%, and detailed routing is clean.

The ten worst setup paths at 950 MHz, at SS on the sign-off's extraction (its own report gives the first five, and a session of the layout tool on the sign-off's SPEF the rest, within 0.3 ps of it on the five):

==== ================================================== ================================================= =========
Rank Startpoint                                         Endpoint                                          Slack
==== ================================================== ================================================= =========
1    bank 1 ``g_free[131].g_entry.available``           bank 1 ``allocate_kind[1]``                       +49.7 ps
2    walker 2 ``handback_read[2]``                      walker 2 ``local_op[48]``                         +50.1 ps
3    walker 2 ``slot_state[7][1]``                      walker 2 ``insert[43]``                           +51.3 ps
4    walker 2 ``handback_read[2]``                      walker 2 ``local_op[47]``                         +53.5 ps
5    walker 0 ``slot_state[7][0]``                      walker 0 ``slot_state[1][1]``                     +54.6 ps
6    walker 2 ``handback_read[2]``                      walker 2 ``local_op[41]``                         +55.7 ps
7    bank 0 ``g_free[101].g_entry.available``           bank 0 ``allocate_kind[1]``                       +56.0 ps
8    walker 0 ``ring_first[1]``                         walker 0 ``insert[36]``                           +59.1 ps
9    walker 2 ``waiting_tag[2]``                        walker 2 ``waiting_literal[6]``                   +60.2 ps
10   walker 1 ``waiting_tag[2]``                        walker 1 ``waiting_literal[2]``                   +61.4 ps
==== ================================================== ================================================= =========

Path profile
------------

Endpoints of ``clk`` with less than 5% of the period (52.6 ps) of setup slack at 950 MHz, by ideal clocks, in run speed-1 (release 1.2's RTL, before the flow's changes) and in this layout:

=========================================== ============================ ============================
Stage                                       speed-1                      release-1.3
=========================================== ============================ ============================
after global placement, before repair       217 failing, 139 within 5%   24 failing, 225 within 5%
after placement repair                      0 failing, 7 within 5%       0 failing, 56 within 5%
=========================================== ============================ ============================

The failing endpoints after global placement were in the walkers' ``address_q`` (-36.7 ps), a watch bank's ``free_count`` (-36.7 ps) and the walkers' ``waiting_literal`` (-35.9 ps), against -179.8 ps in ``address_q`` and -143.5 ps in the implication output's ``out_data`` in speed-1. After repair the endpoints within 5% lie in the walkers' slot states, ``waiting_literal``, ``insert``, ``address_q`` and ``local_op``, the watch banks' ``lookup_record``, ``allocate_kind`` and ``free_count``, and one counter of the register bank. The path from a watch bank's queue head to its SRAM's chip enable went from +103.4 ps in speed-1 to +323.2 ps on the flow's extraction.

Clock arrival by unit
---------------------

Mean late arrival of the gated and ungated register and SRAM clock pins of ``clk``, gated minus ungated, on the flow's extraction of the routed layout (``make clock-arrivals``, one corner a session):

==================== ============ ============ ============ ============
Unit                 speed-1, SS  release, SS  speed-1, FF  release, FF
==================== ============ ============ ============ ============
walkers              +2.1 ps      +2.9 ps      +2.8 ps      +2.4 ps
watch banks          +1.4 ps      +2.4 ps      -0.3 ps      +1.1 ps
clause banks         -0.1 ps      -3.1 ps      -0.1 ps      -3.6 ps
assignment table     +0.9 ps      +9.1 ps      +1.2 ps      +6.2 ps
trail                -7.1 ps      -5.6 ps      -2.2 ps      -3.6 ps
implication output   -1.2 ps      +4.0 ps      -0.2 ps      +1.3 ps
registers            -1.3 ps      -3.3 ps      -3.0 ps      -2.9 ps
all                  +1.3 ps      +1.9 ps      +1.2 ps      +1.1 ps
==================== ============ ============ ============ ============

The means themselves were 296.3 ps gated and 295.1 ps ungated at SS in speed-1, and 290.8 and 288.9 ps here (174.1 and 172.9 ps at FF). The balancing step after the tree found no gate more than 20 ps early on placement estimates and added no buffer. On the routed layout two gates of 595 are more than 20 ps early at SS, walker 3's ``u_list_gate`` by 23.7 ps and walker 2's by 23.0 ps, and none at FF. They stand as misses of the plan's 20 ps rule. Release 1.2's worst path, walker 3's ``u_local_gate`` branch 51 ps early, is gone.

Sign-off
--------

Both runs ended ``SIGNOFF OPEN`` with 27 checks passed, and in each the only failing item is the throughput goal (475 against 1,500), listed in ``signoff/pending``. Frozen, antenna, rebuilt, levels, faults and record were not applicable, the record because ``--record`` wrote the figures to ``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed, 1698 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed, 1917 s
    PASS  ir           2 of 2 items passed, 2440 s
    PASS  drc          3 of 3 items passed, 4161 s
            note: the deck ran on 99 of the die's 494 windows; --seed draws others
            note: 44986 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4801 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN bcp_engine_950 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN bcp_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

At 850 MHz every ``clk`` setup slack is 123.9 ps larger on the same paths, and hold, slew, skew, the cell audit, DRC and LVS are the same. Power on the workload, with the bench at each grade's period, is 53.8 mW at 850 MHz and 55.3 mW at 950 MHz, of which the SRAMs take 45.9 and 46.5 mW. The mutant survivors are 11, 91, 93 and 102, the same as in release 1.2, none of them in the changed lines.

The layout needed no ECO for violations: the flow's own repair on the routed database, with the changed nets routed again, is its last stage, and it left none.

Own checks
----------

``sign-off and own checks: 11 passed, 0 failed``. The cell audit of the final netlist found 0 removed cells and 8.09% SLVT. The floorplan check passed with every pin at its table place, 96 spare flops and 16 chains of 1,463 and 1,464 flops, and the scan shift and the four-state reset passed on the routed netlist. The routed netlist was proved equal to the RTL directly, with scan held off, in under a minute, where release 1.2's ECO had left that proof undecided. The timing models, written at 950 MHz, agreed with the routed block within 0.83 ps at the slow corner and 0.47 ps at the fast one on 679 port checks, and the checks of the abstract and of the timing models refused their bad inputs.

Not run or open
---------------

The throughput goal is open in both configurations. The SRAMs have typical views only, so paths, power, DRC and LVS through them are estimates. The DRC deck ran on 99 of the die's 494 windows, no metal fill is inserted, and the kit has no antenna rules. The bench's runs took 47 s together, over the 40 s that the sign-off advises. The bench reaches only 17 reserved inserts, none of them from walkers 0 or 2. Two clock gates are outside the plan's 20 ps rule after routing, and one gcell edge is over capacity by one track after repair.
