release-1.0: one make signoff from a clean checkout
===================================================

Commit 7ab0333 was cloned into an empty folder, with ``build`` linked to an empty cache folder, and ``make signoff`` was run once with four threads. It rebuilt the flow from synthesis to GDS, wrote the views of every corner and mode, ran the whole sign-off with ``--record``, and then the project's own checks. The run took 66 minutes, about 10 of them for the flow and the views and 55 for the sign-off command. The RTL is that of the third throughput attempt (commit 37db461 and its follow-up bbb53cc). Later commits of the release change only the testbench and documents.

Sign-off
--------

``SIGNOFF OPEN``: 27 checks passed, and the only failing item is the throughput goal, listed in ``signoff/pending``::

    PASS  slack        45 of 45 items passed, 1139 s
    PASS  clocks       13 of 13 items passed, 1960 s
    PASS  drc          3 of 3 items passed, 2744 s
    PASS  mutants      2 of 2 items passed, 3281 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_watch_visits_per_kcycle: 475 (at least 1500)
    SIGNOFF OPEN bcp_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The figures it wrote are ``runs/signoff.csv``.

Own checks
----------

::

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

The cell audit of the final routed netlist (``build/flow/reports/audit.txt``)::

    instances 146246 (physical-only 0 and macros 8 not counted)
    of which clock tree 571, hold buffer 1862, tie 15
    removed cells by rule (a cell can fall under more than one):
      xp33 drive                       0
      three-high series stack          0
      SLVT flop, latch or clock gate   0
    removed_cells 0
    slvt_pct 4.51 (limit 35)
    audit PASS

The floorplan check gave ``die 253.58 x 181.44 um, cells 146246 (18305 um2), macros 8 (8427 um2), utilization 61.6%`` and 16 chains of 1,455 to 1,456 flops. The scan shift passed on all 16 chains, the routed netlist was proved equal to the RTL, and the timing models agreed with the routed block within 0.8 ps at the slow and fast corners on 679 port checks each.

Figures
-------

================================== ======================== ========================
Figure                             route-3 (46b924f)        release-1.0 (7ab0333)
================================== ======================== ========================
worst setup slack (func, SS)       +50.2 ps                 +51.3 ps
worst hold slack                   +12.8 ps                 +12.4 ps
clock slew at registers (TT)       35.4 ps                  40.6 ps
clock skew, port registers         28.8 ps, 15.7 ps         27.0 ps, 8.9 ps (func)
synthesized cells                  103,494                  133,484
placed cells, cell area            113,433, 13,883 um2      146,246, 18,305 um2
utilization                        51.4%                    61.6%
power on the workload              83.3 mW                  92.2 mW
static IR drop                     2.03%                    2.10% (14.7 mV)
wire length                        814,679 um               1,043,410 um
line and branch coverage           99.6%, 99.2%             99.8%, 99.5%
mutants caught                     27 of 30, 15 of 20       28 of 30, 16 of 20
workload, 3-SAT and 5-SAT          308, not run             475, 477
================================== ======================== ========================

The port skew in shift mode is 18.5 ps, where the limit is 500 ps. Global routing left 15 gcells over their capacity by one or two tracks after repair, and detailed routing ended with no violation. The DRC deck ran on 99 of the die's 494 windows, and its 40,146 markers lie in 14 rules that stock blocks break too. The SRAMs have a typical view and no layout, so paths through them, their power and their DRC and LVS are estimates.

Views built
-----------

``build/flow``: ``9_final.gds``, ``9_final.def`` and ``9_final.odb``. ``build/flow/views``: ``bcp_engine.lef``, ``bcp_engine.v``, ``bcp_engine_slow.lib``, ``bcp_engine_typical.lib``, ``bcp_engine_fast.lib``, a SPEF for each of the three corners, and ``bcp_engine.func.*.sdc`` and ``bcp_engine.shift.*.sdc`` for each corner. None of them is committed.
