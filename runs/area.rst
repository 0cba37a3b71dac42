Area reduction
==============

The RTL as first written synthesized to about 131,000 cells at ``NUM_VARS`` = 1,024, against a plan of about 50,000 placed cells and the specification's ceiling of 100,000. The work below brings it to about 104,000 cells in the flat run. It changes nothing at the ports or registers, and every unit, memory and the relink schedule stay. The largest step is the default of 640 variables. The others remove logic that only repeats what the design already guarantees: the write priority of the table, five-way lane and literal selects where one or two words can arrive, constant lane bits and the untested watch of a visit's row.

Counts
------

The table comes from the ``units`` target, which runs the project's synthesis with every unit kept apart and reads the cell usage from its log::

    make cells
    make units                                        # 640 variables, build/units
    make units NUM_VARS=1024 UNITS_DIR=build/units_1024

===================== ================= ================= ================= ================================
Unit (instances)      Before, 1,024     After, 1,024      After, 640        Flops, 1,024 before / 640 after
===================== ================= ================= ================= ================================
assignment table      38,862            31,885            21,134            2,108 / 1,340
watch bank (4)        31,216            28,932            30,756            4,948 / 4,404
walker (4)            29,606            28,694            28,741            6,764 / 6,588
implication output    8,675             5,642             5,642             1,298 / 1,027
clause bank (4)       8,544             8,528             8,528             1,636 / 1,636
trail                 7,413             4,854             4,873             1,390 / 1,374
registers             2,774             2,774             2,773             642 / 642
fetch crossbar        2,418             2,480             2,480             16 / 16
relink crossbar       896               894               897               8 / 8
load                  329               329               329               147 / 147
APB                   206               206               206               55 / 55
top level             55                56                56                7 / 7
total cells           130,994           115,274           106,415
total flops           19,019            18,556            17,244
===================== ================= ================= ================= ================================

A unit kept apart is built with a guessed share of the period, so these counts run a few per cent above the flat run, and their slack is not meaningful. The flat run (``make synth``) gives the totals and timing:

========================================= ========= ========= ================ =====================
Step (flat run, 640 variables from row 2)  Cells     Flops     Layout estimate  Worst slack, ideal
========================================= ========= ========= ================ =====================
RTL as written, 1,024                     125,839   19,019    met, +3 ps       -297 ps
640 variables                             116,453   17,647    met, 0 ps        -259 ps
lanes packed and stored in 25 bits        114,412   17,332    met, +6 ps       -428 ps
table writes merged without priority      110,401   17,332    met, +6 ps       -149 ps
implied queue written by banks            107,885   17,332    met, 0 ps        -133 ps
free list by slot, one change port        105,207   17,332    met, +6 ps       -255 ps
free row found by group first             103,663   17,332    met, +5 ps       -242 ps
visit row without its own watch           103,934   17,156    met, +2 ps       -197 ps
commands queued in 27 bits                104,193   17,140    met, +9 ps       -257 ps
lane queue rows registered by bank        103,449   17,149    met, +4 ps       -239 ps
========================================= ========= ========= ================ =====================

The layout estimate is the synthesis's own figure for the 1,176 ps clock at the SS corner with wires, clock tree and port buffers (FLOW-040). The last column is the worst slack by ideal clocks and fan-out wires before any repair. It moves by a hundred picoseconds from run to run as the worst path moves between the table writes, the walkers' test select and the banks' record lookup. The worst path of the first run, from a walker's event register through the same-cycle resolution into the table flops, left the top of the list once the table's writes were merged:

::

    before  Endpoint u_table.g_group[30].group_value[2]$_DFFE_PP_/D, slack -297.2018, from g_bank[1].u_walker.walker_event[20]
    after   Endpoint g_bank[0].u_walker.local_op[46]$_DFFE_PP_/D, slack -238.6885, from g_bank[0].u_watch_bank.state[2]

The packed lane queue first put its write pointer on the worst path (-257 ps), through an adder and 53 loads to the queue's write enables. Each bank now keeps the row of its next place in a register, and the path left the worst twenty. The worst path is now the bank's local-op done signal into the walker's local-op register, which the RTL as written already had.

Changes
-------

640 variables
    ``NUM_VARS`` is 640 by default, so ``HEAD_ROWS`` is 46, a bank has 420 entry slots and 348 usable entries, and CONFIG reads 640 and 46. The table drops to 1,280 flops and each record of head reads to 320 bits. The free list grows to 420 bits a bank, so the watch banks grow slightly. The bench's images depend on ``HEAD_ROWS``, so the generator takes ``--num-vars`` (it reproduces the earlier images exactly at 1,024) and the testbench decodes them with its ``IMAGE_VARS`` and checks that against CONFIG. Gain 13,200 cells and 1,300 flops.

Implication output
    Every lane kind leaves bits 27:21 at 0. The queue, the skid register and the pin register keep 25 bits a lane, and those pins are driven 0. The valid lanes of a cycle are packed to the front first, so each bank of the queue selects between two words instead of five lanes, and each bank keeps the row of its next place in a register. Gain 3,030 cells and 270 flops.

Assignment table
    The resolution already lets at most one write of a variable take effect in a cycle. The flops now merge the five ports with an OR instead of a five-deep priority chain. Gain 3,250 cells, and the walker event to table path shortened.

Trail
    The four walker pushes of a cycle take consecutive places, so the 48 places are written as four banks of twelve with one walker's literal a bank. Gain 2,570 cells.

Watch bank free list
    The free bits are indexed by slot number, with the bits of head rows constant, so no offset is subtracted on writes or added to the found row. A take and a release never fall in one cycle and share one decoder. The first-free-row search selects the lowest group of sixteen rows with a free half and searches that group only. Gain 2,500 cells over the four banks.

Walker
    A visit stores its row without the watch of its own list, which it never tests, so the other watch needs no select when it is tested or sent as the blocker. Gain 900 cells and 176 flops over the four walkers.

Trail command queue
    Only opcodes 1 to 5 are queued, so bit 31 is stored no more, with the unused bits 25:22 that synthesis had already dropped. Gain 80 cells and 16 flops.

Testbench
---------

``make bench`` ran all nine runs after each change. Every run passed before the work (at 1,024) and after each step (at 640), so no run got worse. The workload run gives the same figures before and after: 500 levels, 240 conflicts, 23,145 visits in 74,989 cycles, 308 visits per 1,000 cycles, so the changes did not move a single cycle of that run.

Not done and unchecked
----------------------

The total is still above the specification's ceiling of 100,000 and about twice the plan. The assignment table remains the largest single unit, with its four walker write ports and five read ports. Reducing the walker writes to one port needs a bounded store of delayed writes, read bypass on every walker port and a guarantee against starving walker 3, and was not attempted. The free list, the hand-back queues (16 entries a walker) and the visits' rows are the next largest stores.

Only synthesis and the Verilator bench were run. Placement, the equivalence check and sign-off were not run on the new RTL. At 1,024 the RTL was linted and synthesized, and the bench passed its nine runs in a scratch copy built with ``NUM_VARS`` = 1,024 and images made with ``--num-vars 1024`` (``random_wide`` was loaded there). The flat run's ideal worst slack, about -200 to -260 ps, was already -297 ps in the RTL as written, while the layout estimate stays met.
