release-1.1: make signoff from a clean checkout of the gated RTL
================================================================

Three runs of ``make signoff`` were made, each from a clean clone in an empty folder, with ``build`` linked to an empty cache folder, ``../shared`` beside it, and four threads. Each rebuilt the flow from synthesis to GDS, wrote the views of every corner and mode, ran the whole sign-off with ``--record``, and then the project's own checks. The RTL of all three is the gated RTL of runs power-1 to power-3.

- The release run, of commit d06c514, with every signal pin at its place of release 1.0. It took 79 minutes, 69 of them in the sign-off command, and every check passed but the throughput goal.
- The second run, of commit 7d8a7e6, whose design files are those of commit 5c2f137. Every check passed but the throughput goal, but reading its abstract for the integration notes showed that 360 of the 425 signal pins had left their places of release 1.0 (section Second run, commit 7d8a7e6), which commit d06c514 fixes.
- The first run, of commit fdbb3b6. Its scan shift failed on 13 flops that the flow had taken for a synchronizer (section First run, commit fdbb3b6), which commit 5c2f137 fixes.

Release run, commit d06c514
---------------------------

Sign-off
~~~~~~~~

``SIGNOFF OPEN``: 27 checks passed, the power goal is met, and the only failing item is the throughput goal, listed in ``signoff/pending``::

    PASS  power        4 of 4 items passed, 1260 s
    PASS  clocks       13 of 13 items passed, 2165 s
    PASS  gatesim      24 of 24 items passed, 2905 s
    PASS  routing      5 of 5 items passed, 3004 s
    PASS  drc          3 of 3 items passed, 3451 s
    PASS  mutants      2 of 2 items passed, 4120 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_watch_visits_per_kcycle: 475 (at least 1500)
    SIGNOFF OPEN bcp_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The goals check read 54.048 mW (at most 80) for ``power_mw``. The other checks passed too: lock, size, structure, placement, design, crossings, grid, lvs, rtl, coverage, equiv, bench, electrical, parasitics, slack, corners, macros, ir, exceptions, constrained and sdc. The figures that the run wrote are ``runs/signoff.csv``.

Own checks
~~~~~~~~~~

All passed::

    audit: passed
    floorplan: passed
    scan_shift: passed
    reset_four_state: passed
    equivalence_final: passed
    abstract: passed
    abstract_bad: passed
    timing_model: passed
    timing_model_bad: passed
    sign-off and own checks: 10 passed, 0 failed
    not signed off: the command did not print SIGNOFF PASS

The floorplan check found every signal pin of the final layout at its place in the pin table, and the abstract check found the abstract's pins equal to the final layout's, so the abstract's pins are those of release 1.0. The scan shift flushed all 16 chains of the final netlist, the 13 flops of the APB access register among them. The timing models agreed with the routed block within 0.50 ps at the slow corner and 0.41 ps at the fast one, on 679 port checks each. The release run of 1.1 is therefore open on the throughput goal alone, as release 1.0 was.

Figures
~~~~~~~

================================== ===================== ===================== ===================== =====================
Figure                             release-1.0 (7ab0333) first run (fdbb3b6)   second run (7d8a7e6)  release-1.1 (d06c514)
================================== ===================== ===================== ===================== =====================
power on the workload              92.2 mW               53.9 mW               53.9 mW               54.0 mW
worst setup slack (func, SS)       +51.3 ps              +41.7 ps              +54.4 ps              +36.4 ps
worst hold slack                   +12.4 ps              +13.1 ps              +13.9 ps              +13.8 ps
clock slew at registers (TT)       40.6 ps               38.4 ps               40.4 ps               41.1 ps
clock skew, port registers         27.0 ps, 8.9 ps       45.7 ps, 24.9 ps      46.0 ps, 25.1 ps      42.8 ps, 23.9 ps
clock latency (SS)                 248 ps                263 ps                262 ps                255 ps
clock gates, clock tree cells      20, 571               595, 1,140            595, 1,468            595, 1,268
synthesized cells                  133,484               118,132               118,132               118,132
placed cells                       146,246               131,863               132,127               130,349
cell area                          18,305 um2            17,510 um2            17,450 um2            17,338 um2
hold buffers                       1,862                 1,729                 1,815                 1,793
utilization                        61.6%                 59.8%                 59.1%                 58.8%
static IR drop                     2.10% (14.7 mV)       1.69% (11.8 mV)       1.69% (11.8 mV)       1.56% (10.9 mV)
wire length                        1,043,410 um          1,099,411 um          1,075,430 um          1,059,019 um
global route, gcells over capacity 15                    62                    145                   62
signal pins at release 1.0's place 425 of 425            not read              65 of 425             425 of 425
line and branch coverage           99.8%, 99.5%          99.9%, 99.7%          99.9%, 99.7%          99.9%, 99.7%
mutants caught                     28 of 30, 16 of 20    28 of 30, 16 of 20    28 of 30, 16 of 20    28 of 30, 16 of 20
workload, 3-SAT and 5-SAT          475, 477              475, 477              475, 477              475, 477
SLVT share                         4.51%                 2.65%                 3.73%                 3.83%
================================== ===================== ===================== ===================== =====================

The first run's pins were not read before its build folder was emptied; the second run's differ from release 1.0's, and its netlist differs from the first run's only in 13 scan flops, so the first run's pins had most likely moved as well.

Setup at SS is +36.4 ps, above the 23.5 ps (2% of the period) that the release keeps and below release 1.0's +51.3 ps. The path that took it lies inside walker 3, from ``g_bank[3].u_walker.ring_first[1]`` through the selection of the ring's first entry and an adder into ``g_bank[3].u_walker.local_op[47]``. The capturing register sits behind the walker's ``u_local_gate`` and is clocked 51 ps before the launching one (232.5 against 283.7 ps at SS), so the tree's skew between a gated branch and an ungated one takes the slack. The next paths, into ``local_op[48]`` and ``local_op[46]`` from the same register, have +56.3 and +56.8 ps, and the worst such path in walker 2 has +64.4 ps. The pins moved back to release 1.0's places changed the placement, and with it the tree, everywhere: the clock tree has 1,268 cells against 1,468 in the second run. No useful-skew or ECO step was tried on this path, since it meets the release's margin.

Power by part, from the run's ``power/instances.tsv`` by ``scripts/power_units.py``, the 40.0 mW of specified SRAM power left out:

==================== ====== ===== =====
Part                 Flops  Gated mW
==================== ====== ===== =====
walkers              12,652 94%   1.15
watch banks          4,412  96%   0.31
clause banks         1,656  95%   0.22
trail                1,340  82%   0.27
implication output   1,027  88%   0.13
registers            642    87%   0.17
assignment table     1,340  96%   0.07
load port            147    0%    0.15
other logic          86     0%    1.58
clock buffers (1267)              3.66
clock gates (595)                 0.38
macros (8)                        5.94
total                23,302 92%   14.05
==================== ====== ===== =====

The script counts 1,267 clock buffers where the audit counts 1,268 clock tree cells: it follows the tree back from the clock pins and stops at the test clock multiplexer, so the one buffer ahead of it, ``clkbuf_0_pclk``, falls under other logic. The DRC deck ran on 99 of the die's 494 windows, with 0 markers in judged rules and 45,246 in 14 rules that stock blocks break too. The SRAMs have a typical view and no layout, so paths through them, their power and their DRC and LVS are estimates. Release 1.0 rebuilds from commit 7ab0333 by the same command (run release-1.0).

Second run, commit 7d8a7e6
--------------------------

It took 82 minutes, 72 of them in the sign-off command. The sign-off command ended ``SIGNOFF OPEN`` with 27 checks passed, the power goal met (53.882 mW) and the throughput goal the only failing item, and all nine project checks passed, the scan shift of all 16 chains among them. Its layout repeated the figures of the scan fix's own layout (``flow_g5``, section Own checks of the first run) exactly: setup, hold, placed cells, hold buffers and overflow. The worst setup path at SS was again the carry of the 32-bit event counter in the register bank, from ``u_regs.visit_q[1]`` to ``u_regs.g_count[0].counter[31]``, at +54.4 ps.

The scan fix changed only which 13 flops are scan flops, and with them the chains' order, yet the clock tree came out with 1,468 cells against 1,140 in the first run, and global routing left 145 gcells over capacity after repair against 62. The tree builder's count follows the placement of the sinks more than the design, and no run here has looked for the cause.

The pins of its final layout, compared with the floorplan of release 1.0 rebuilt from commit 7ab0333, showed 360 of the 425 signal pins moved, by 7.7 um on average and up to 68.6 um (``ld_addr[7]``), each within its edge span. The floorplan stage had placed the pins anew in every run, and the gated netlist pulled them elsewhere. The pin sides and layers were as planned, so the floorplan and abstract checks passed, but a chip built around release 1.0's abstract would have had to move its wires to every port. Commit d06c514 places each pin from a table written from release 1.0's floorplan (``flow/pins.tsv``, by ``scripts/freeze_pins.py``) and makes the floorplan check hold each pin to it; the check refuses a copy of the layout with ``dec_valid`` six tracks off its place.

First run, commit fdbb3b6
-------------------------

It took 85 minutes, 75 of them in the sign-off command.

Sign-off of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF OPEN``: 27 checks passed, the power goal is met, and the only failing item is the throughput goal, listed in ``signoff/pending``::

    PASS  slack        45 of 45 items passed, 1117 s
    PASS  power        4 of 4 items passed, 1776 s
    PASS  clocks       13 of 13 items passed, 2511 s
    PASS  drc          3 of 3 items passed, 3854 s
    PASS  mutants      2 of 2 items passed, 4518 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_watch_visits_per_kcycle: 475 (at least 1500)
    SIGNOFF OPEN bcp_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The goals check read ``53.858 (at most 80)`` for ``power_mw``. The figures that this run wrote were replaced in ``runs/signoff.csv`` by the later runs'.

Own checks of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nine of the ten passed, and the scan shift failed::

    scan_chains: u_regs.access_addr[9]$_DFF_P_ (DFFHQNx1_ASAP7_75t_R) is neither a scan flop nor a synchronizer stage
    ...
    sign-off and own checks: 9 passed, 1 failed

The 13 flops of the APB access register (``access_addr``, ``access_write``, ``access_wdata``) were left plain. Commit fdbb3b6 had made that gated register load on every edge of its gate, so its data came straight from the ``pclk`` flops of the APB side, and the flow, which finds synchronizer stages by structure, took its flops for first stages of a synchronizer and did not swap them for scan flops. The floorplan check uses the same rule, so it passed. Commit 5c2f137 makes both the flow and the floorplan check skip any flop behind a clock gate when they look for synchronizer stages, since a synchronizer samples in every cycle. The floorplan check then fails this run's final layout with 13 violations (``flop u_regs.access_addr\[7\]$_DFF_P_ is not a scan flop``) and passes the layout of commit 5c2f137 (layout ``flow_g5``), on which the scan shift of all 16 chains and the four-state reset simulation pass. Before the second run, on that layout the sign-off command was run with ``--only crossings,structure,equiv,slack,electrical,power,clocks``: all seven passed, with +54.4 ps of setup at SS, +13.9 ps of hold (FF) and 53.9 mW on the workload. Its flow placed 132,127 cells with 1,815 hold buffers, and global routing left 145 gcells over capacity after repair, with detailed routing clean.

Figures of the first run
~~~~~~~~~~~~~~~~~~~~~~~~

The first run's figures are in the column "first run" of the release run's table. Setup fell from +51.3 to +41.7 ps on the carry of a 32-bit event counter in the register bank: from ``u_regs.visit_q[0]`` to ``u_regs.g_count[0].counter[31]``, the next paths at +54.1 and +62.2 ps. It stays above the 23.5 ps (2% of the period) that the release keeps. Synthesis dropped from 132,500 to 118,132 cells when the hold multiplexers behind the gates went (run power-3). The timing models agreed with the routed block within 0.97 ps on 678 port checks at the slow and fast corners.

Power by part, from the run's ``power/instances.tsv`` by ``scripts/power_units.py``, the 40.0 mW of specified SRAM power left out:

==================== ====== ===== =====
Part                 Flops  Gated mW
==================== ====== ===== =====
walkers              12,652 94%   1.14
watch banks          4,412  96%   0.31
clause banks         1,656  95%   0.22
trail                1,340  82%   0.27
implication output   1,027  88%   0.14
registers            642    87%   0.17
assignment table     1,340  96%   0.07
load port            147    0%    0.15
other logic          86     0%    1.65
clock buffers (1139)              3.38
clock gates (595)                 0.41
macros (8)                        5.95
total                23,302 92%   13.86
==================== ====== ===== =====

In the first run the DRC deck's sample gave 0 markers in judged rules and 44,925 in rules that stock blocks break too.
