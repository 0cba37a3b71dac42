speed-2: spare cells in the flow, the queue-head change, and global-route overflow
==================================================================================

Three changes were laid out at 950 MHz after run speed-1, each to GDS with ``make gds`` on four threads, and judged at global route and on the flow's own extraction. Sign-off figures come from ``signoff run signoff/bcp_engine_950.toml --only placement,slack,power``, where one was run.

Spare cells and gate balancing (commit 685b88e)
-----------------------------------------------

The placement stage placed the 48 spare clusters of release 1.2 before the tree: 576 cells, 80.5 um2, none farther than 23.3 um from any point of the standard-cell area (``reports/spares.rpt``), and the floorplan check counted 96 spare flops off the chains. The balancing step after the tree found no gate more than 20 ps early and added no buffer (``reports/6_cts_balance.rpt``), and after routing no gate was more than 20 ps from the ungated mean at SS or at FF. Global routing left 24 gcell edges over capacity before repair and 11 after it. The sign-off run gave +36.9 ps of setup, +13.3 ps of hold, 55.62 mW and 17,423 um2 of cells. The routed netlist was proved equal to the RTL directly, by ``make equivalence-final``, in 35 s, the timing models at 950 MHz agreed with the block within 0.49 ps on 679 port checks, and ``make views`` wrote the constraints of both grades.

Queue-head change (commit ae33e67)
----------------------------------

The walker now sends the reserved entry of a hand-back visit with the insert, and the watch bank decides from its queue head register. Every bench figure is unchanged (475 and 477 visits per 1,000 cycles, peak 4,000, relink fence 14 cycles), coverage stays at 99.94% of lines and 99.67% of branches, and mutants at 29 of 30 and 17 of 20 (``signoff run signoff/bcp_engine.toml --only lock,design,bench,coverage,mutants``). On the routed layout of the next section the path from a bank's queue head to its SRAM's chip enable has +323.2 ps, against +103.4 ps in speed-1, and the worst path into a chip enable starts at a walker's ``queue_read`` (+125.0 ps).

The change widened every insert request by ten bits, and global routing then left 75 gcell edges over capacity before repair and 45 after it, all by one track, with detailed routing clean. The router's layer report put 65 of the 75 on M6, which carries the power straps. Its tracks are derated by 22.5%: the straps take 7.5% and the upper layers' reserve 15%. These tries were made from the same clock tree, or from the same netlist where placement changed:

================================================ ==================== =============
Try                                              Over before repair   Over after
================================================ ==================== =============
reserves as before                               75                   45
a routability-driven timing placement pass       75                   45
placement density 0.58 instead of 0.62           107                  89
M2 reserve 0.45 instead of 0.5                   76                   51
congestion rounds 100 or 200 instead of 50       75                   45
M4 reserve 0.05                                  86                   55
M6 reserve 0.05                                  2                    1
M6 reserve 0                                     1                    1
================================================ ==================== =============

An M6 reserve of 0 also gives up the straps' derating, so the flow keeps 5% on M6 (commit 8f0ae54). With it the layout left 2 edges before repair and 1 after it, one track over on M6 at x = 110.6 um, y = 67.8 um, where the only named cells nearby are walker 0's registers. Detailed routing was clean, and the flow's own timing on extracted wires was +36.8 ps setup and +10.6 ps hold at 950 MHz. The cell audit, the floorplan check, the scan shift of all 16 chains (1,463 and 1,464 flops), the four-state reset simulation and the direct proof of the routed netlist against the RTL all passed on that layout.

Not run
-------

No whole sign-off run was made on these layouts. The release run covers the last one's commit.
