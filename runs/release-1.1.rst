release-1.1: one make signoff from a clean checkout of the gated RTL
====================================================================

Commit fdbb3b6 was cloned into an empty folder, with ``build`` linked to an empty cache folder, and ``make signoff`` was run once with four threads. It rebuilt the flow from synthesis to GDS, wrote the views of every corner and mode, ran the whole sign-off with ``--record``, and then the project's own checks. The run took 85 minutes, 75 of them in the sign-off command. The RTL is the gated RTL of runs power-1 to power-3.

Sign-off
--------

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

The goals check read ``53.858 (at most 80)`` for ``power_mw``. The figures that the run wrote are ``runs/signoff.csv``.

Own checks
----------

Nine of the ten passed, and the scan shift failed::

    scan_chains: u_regs.access_addr[9]$_DFF_P_ (DFFHQNx1_ASAP7_75t_R) is neither a scan flop nor a synchronizer stage
    ...
    sign-off and own checks: 9 passed, 1 failed

The 13 flops of the APB access register (``access_addr``, ``access_write``, ``access_wdata``) were left plain. Commit fdbb3b6 had made that gated register load on every edge of its gate, so its data came straight from the ``pclk`` flops of the APB side, and the flow, which finds synchronizer stages by structure, took its flops for first stages of a synchronizer and did not swap them for scan flops. The floorplan check uses the same rule, so it passed. Commit 5c2f137 makes both the flow and the floorplan check skip any flop behind a clock gate when they look for synchronizer stages, since a synchronizer samples in every cycle. The floorplan check then fails this release run's final layout with 13 violations (``flop u_regs.access_addr\[7\]$_DFF_P_ is not a scan flop``) and passes the layout of commit 5c2f137 (layout ``flow_g5``), on which the scan shift of all 16 chains and the four-state reset simulation pass. The whole ``make signoff`` was not run again on commit 5c2f137 in this session. On that layout the sign-off command was run with ``--only crossings,structure,equiv,slack,electrical,power,clocks``: all seven passed, with +54.4 ps of setup at SS, +13.9 ps of hold (FF) and 53.9 mW on the workload. Its flow placed 132,127 cells with 1,815 hold buffers, and global routing left 145 gcells over capacity after repair, with detailed routing clean.

Figures
-------

================================== ======================== ========================
Figure                             release-1.0 (7ab0333)    release-1.1 (fdbb3b6)
================================== ======================== ========================
power on the workload              92.2 mW                  53.9 mW
worst setup slack (func, SS)       +51.3 ps                 +41.7 ps
worst hold slack                   +12.4 ps                 +13.1 ps
clock slew at registers (TT)       40.6 ps                  38.4 ps
clock skew, port registers         27.0 ps, 8.9 ps          45.7 ps, 24.9 ps
clock latency (SS)                 248 ps                   263 ps
clock gates, clock tree cells      20, 571                  595, 1,140
synthesized cells                  133,484                  118,132
placed cells, cell area            146,246, 18,305 um2      131,863, 17,510 um2
hold buffers                       1,862                    1,729
utilization                        61.6%                    59.8%
static IR drop                     2.10% (14.7 mV)          1.69% (11.8 mV)
wire length                        1,043,410 um             1,099,411 um
line and branch coverage           99.8%, 99.5%             99.9%, 99.7%
mutants caught                     28 of 30, 16 of 20       28 of 30, 16 of 20
workload, 3-SAT and 5-SAT          475, 477                 475, 477
SLVT share                         4.51%                    2.65%
================================== ======================== ========================

Setup fell from +51.3 to +41.7 ps on the carry of a 32-bit event counter in the register bank: from ``u_regs.visit_q[0]`` to ``u_regs.g_count[0].counter[31]``, the next paths at +54.1 and +62.2 ps. It stays above the 23.5 ps (2% of the period) that the release keeps. Synthesis dropped from 132,500 to 118,132 cells when the hold multiplexers behind the gates went (run power-3). The timing models agreed with the routed block within 0.97 ps on 678 port checks at the slow and fast corners.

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

The DRC deck ran on a sample of windows, with 0 markers in judged rules and 44,925 in rules that stock blocks break too. The SRAMs have a typical view and no layout, so paths through them, their power and their DRC and LVS are estimates. Release 1.0 rebuilds from commit 7ab0333 by the same command (run release-1.0).
