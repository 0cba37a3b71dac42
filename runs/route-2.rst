route-2: the frozen outline and the second whole sign-off run
=============================================================

Commit bb0255d carries the fixes of route-1 and the RTL of commit 6daf96e, which is the frozen RTL. The die is the outline derived for 52% (253.584 x 181.44 um). The router again finished with no marker. ``signoff run signoff/bcp_engine.toml -j 4 --record`` took 44 minutes and wrote the first ``runs/signoff.csv``.

Result
------

``SIGNOFF FAIL``: 25 checks passed, two failed, and the throughput goal is open as listed::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  clocks       fail slew/func/TT: 79.377 ps (at most 60), g_bank[1].u_watch_bank.free[470]$_SDFFE_PP1P_/CLK;
                       218 of 17149 pins over
    OPEN  goals        fail bench_watch_visits_per_kcycle: 308 (at least 1500)

Every item that failed in route-1 for the SRAM clocks, the shift mode, the M7 landings, the crossings and the structure passed.

================================ ==================== ====================
Figure                           route-1 (282433f)    route-2 (bb0255d)
================================ ==================== ====================
worst setup slack (func, SS)     +53.1 ps             +74.9 ps
worst hold slack                 -70.6 ps (shift)     +12.3 ps (FF)
die                              247.10 x 174.96 um   253.584 x 181.44 um
utilization (specification's)    55.4%                51.9%
placed cells, cell area          114,617, 13,917 um2  114,614, 14,065 um2
gate simulation                  12 of 24 runs        24 of 24 runs
power on the workload            not run              83.4 mW (59.4 mW SRAMs)
static IR drop                   not run              2.03% (14.2 mV)
deck markers in judged rules     95                   0
================================ ==================== ====================

Diagnosis and fixes
-------------------

scan_en
    The functional constraints hold ``scan_en`` at 0, so the port buffering at placement left it out. It switches in shift mode, so placement now lifts its case analysis while the ports are buffered.

Clock slew
    The worst pins sat on the leaf nets that also carried an SRAM clock pin and the wire out to it. Each SRAM clock pin now has a buffer of its own, fed from the same net as the leaf buffer of its nearest register, so the leaf nets carry registers alone.

Not judged
----------

Power and IR drop rest on the SRAM powers that the specification gives, because the fakeram views have no power of their own, and on activity from a run without cell delays. The DRC deck ran on 99 of the die's 494 windows, a sample that the command draws. The fakeram macros have no layout, so DRC and LVS take them as their LEF pins, and every path through them rests on their typical timing view with the 10% derate.
