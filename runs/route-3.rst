route-3: SRAM clock buffers and the scan_en port buffer, third whole sign-off run
=================================================================================

Commit 46b924f adds the two fixes of route-2: a buffer of its own for each SRAM clock pin, fed beside its nearest register's leaf buffer, and a port buffer on ``scan_en``. The RTL and the outline are those of route-2. ``make gds views`` rebuilt the whole flow in ``build/flow`` in five and a half minutes, and ``signoff run signoff/bcp_engine.toml -j 4 --record`` took 53 minutes.

Result
------

``SIGNOFF OPEN``: 27 checks passed, and the throughput goal, listed in ``signoff/pending``, is the only failing item::

    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  goals        fail bench_watch_visits_per_kcycle: 308 (at least 1500)
    SIGNOFF OPEN bcp_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

================================ ==================== ====================
Figure                           route-2 (bb0255d)    route-3 (46b924f)
================================ ==================== ====================
worst setup slack (func, SS)     +74.9 ps             +50.2 ps
worst hold slack (FF)            +12.3 ps             +12.8 ps
clock slew at registers (TT)     79.4 ps              35.4 ps
clock skew, port registers       39.7 ps, 29.9 ps     28.8 ps, 15.7 ps
ports without a buffer           1 (scan_en)          0
placed cells, cell area          114,614, 14,065 um2  113,433, 13,883 um2
power on the workload            83.4 mW              83.3 mW
static IR drop                   2.03%                2.03%
wire length                      830,329 um           814,679 um
================================ ==================== ====================

The project's own checks on the same layout all pass: cell audit (0 removed cells, 5.90% SLVT), floorplan check (51.4% by the specification's definition), scan shift of all 16 chains, the four-state reset simulation, and the equivalence proof of the routed netlist against the RTL (30 s).

``make signoff`` at commit 1bd6384, whose layout is the same as route-3's because only documents and the netlist benches changed, rebuilt the views, ran the command and the project's checks in one go. It gave ``SIGNOFF OPEN`` with 28 checks passed, the record check now among them (17 of 17 figures within 2% of ``runs/signoff.csv``), and ``sign-off and own checks: 6 passed, 0 failed``.

Not judged
----------

As in route-2: power and IR drop rest on the SRAM powers of the specification and on activity without cell delays, the DRC deck ran on 99 of 494 windows, the SRAMs have no layout and a typical timing view only, and the kit has no antenna rules. No metal fill is inserted.
