sram-1: first layout of the hand-back SRAM outline
==================================================

The first layout of release 1.5 placed the four queue SRAMs at the median places of their walkers' cells in release 1.4's compact layout, scaled to the new core and moved to the nearest M9 strap pair, with M6 straps of their own at a 2.16 um pitch across each. The die is 226.8 x 164.16 um (37,231 um2), the plan's outline for the expected areas. Synthesis gave 112,770 cells against release 1.4's 120,231, and 14,388 um2 of cells counted as scan flops against 16,267 um2, which is 1,880 um2 recovered before the tree, hold and repair buffers.

Placement met the clock with +49.7 ps and put the cells at 68.0% of the core. The floorplan check measured 70.0% on the routed layout (15,651 um2 of cells and 8,699 um2 of macros), with 12 macros, 16 chains of 1,192 and 1,193 flops and 48 spare clusters within 19.2 um. The spare check first failed on a sliver of one row between C3's top halo and the core's edge, 26.6 um from the nearest cluster. A soft blockage now keeps the placer's cells out of the sliver above each top macro, which no cell needs.

The walkers did not stay where release 1.4 had them. Their cells' medians moved to about x = 100 um, and each queue's own cells went where the hand-backs come from, between the walker and its watch bank's logic at the east side: walker 2's queue at (141, 81) um in W2's channel and walker 3's at (167, 55) um, 30 to 50 um from their SRAMs. Their wires then had to reach round the SRAMs to the pins on the west edges.

Global routing left 4 gcell edges over capacity before the repair and 13 after it, all over or beside a queue SRAM: over its west edge, where the pins are, and over its east half, where M1 to M4 are blocked and the macro grid's M5 and M6 straps take tracks. Detailed routing was clean. The flow's timing on its extraction gave +26.0 ps of setup and +10.8 ps of hold.

``signoff run --only placement,slack,clocks,routing`` passed placement, slack and routing, and ``--only power,ir`` passed both. Power on the workload is 70.0 mW, 16 mW more than release 1.4 because the four queue SRAMs' specified 4 mW each is added. The worst static drop is 13.7 mV (1.95%), at a cell in the channel west of C1 (77.8, 104.0) um, and the drop at each queue SRAM is 5.9 mV, so the local path takes far less than the plan's estimate of 4 to 6 mV above the grid's drop.

============================================ ==================
Figure                                       sram-1
============================================ ==================
die                                          226.8 x 164.16 um
utilization, floorplan check                 70.0%
setup at placement                           +49.7 ps
edges over before and after repair           4, 13
setup, hold on the flow's extraction         +26.0, +10.8 ps
static drop, worst and at a queue SRAM       13.7 mV, 5.9 mV
power on the workload                        70.0 mW
============================================ ==================

Fix for run sram-2: each queue SRAM is placed about 3 um east of where this run placed its queue's cells, on the nearest M9 strap pair, so that its pins face them. Not run on this layout: the rest of the sign-off.
