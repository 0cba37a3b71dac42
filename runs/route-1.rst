route-1: first routed layout and first whole sign-off run
=========================================================

Commit 282433f took the RTL of the placement runs through the new stages: a low-Vt clock tree, global and detailed routing on M2 to M7, the layout tool's repair on extracted wires, filler cells and the GDS merge. The die was still sized from the synthesized area (247.10 x 174.96 um). The router finished with no marker, and the flow's own extraction read +38.5 ps of setup and +13.7 ps of hold in the functional mode. ``signoff run signoff/bcp_engine.toml -j 4`` then ran every check once, in 44 minutes.

Result
------

``SIGNOFF FAIL``: 16 checks passed (lock, size, design, bench, coverage, mutants, placement, macros, grid, routing, lvs, parasitics, corners, sdc, constrained, exceptions). The failures, with the report's lines::

    FAIL  equiv      fail macros: 3 of 856 macro inputs differ from the synthesised netlist:
                     g_bank[1].u_watch_bank.u_memory.u_ram/clk, g_bank[0].u_watch_bank.u_memory.u_ram/clk, ...
    FAIL  gatesim    fail final/test=directed: ... BENCH FAIL: cycle 1024: IMPLIED +198 by 2.114: no clause at 2.114
    ERROR power, ir  the workload test=workload fails on the final netlist: no marker for 20000 cycles
    FAIL  slack      fail removal/shift/SS: -0.070634 ns, rst_n to u_reset_sync_core.stage1/RESETN
                     fail hold/shift/SS: -0.04397 ns, scan_en to u_load.beat_data[31]/SE
    FAIL  clocks     fail slew/func/TT: 74.387 ps (at most 60), u_table.g_group[3].group_value[4]/CLK; 144 of 17149 pins over
    FAIL  electrical fail port_buffers: 43 ports meet logic with no buffer or pad between: dec_valid, imp_ready, ...
    FAIL  drc        fail rule/M7.W.2: 95 of 'Max. horizontal width of M7 : 640nm' at (49.36, 111.16) ...
    FAIL  structure, crossings   no [[allow]] or [[crossing]] entries yet
    ERROR record     runs/signoff.csv has no row for bcp_engine

The rtl check failed on the same three SRAM clock pins, with 64 registers left undecided behind them.

Diagnosis and fixes
-------------------

SRAM clocks
    The clock stage hangs each SRAM clock pin on the leaf net of the nearest register after the tree is built. It followed the clock back through clock gates as well as buffers, so three SRAMs landed on leaves behind the assignment table's gates. Those SRAMs were clocked only when their table group was written, which the final netlist's bench runs showed as lost clause reads, and the equivalence and rtl checks as changed macro inputs. The same leaves carried the SRAM pin's load, which gave the 74 ps clock slew at the typical corner. The stage now accepts only a leaf that reaches ``clk`` through buffers alone.

Shift-mode hold and removal
    The flow repaired the functional mode alone, where ``scan_en`` is held at 0 and the resets have no hold check. In shift mode the scan enable and the reset into the reset synchronizers arrive before the late registers' clock. From the clock tree on, the flow now times the shift mode in two scenes of its own beside the functional corners, so the same repairs mend its hold and removal.

Port buffers
    Ports that the tree or repair had not buffered met logic directly. Placement now puts a buffer on every port that switches.

M7 width
    Every marker lay on the landing of a power stack from an M6 strap to an M9 strap, 1.6 um wide. The stacks are limited to two columns of cuts, 0.63 um.

Die
    The final layout measured 14,095 um2 of standard cells and 8,427 um2 of SRAMs at 55.4% utilization. From these the die for 52% of the core less the keep-out at 1.4:1 is 253.584 x 181.44 um, which the flow now uses (README, section RTL freeze).

Not judged
----------

The SRAMs have a typical timing view only, so every path through them is an estimate. The fakeram macros have no layout, so DRC and LVS take them as their LEF pins.
