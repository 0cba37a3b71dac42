compact-1: the flow of release 1.3 on the compact outline
=========================================================

The first compact layout ran the flow of release 1.3 unchanged on the compact outline (234.576 x 168.48 um, pins from the derived table, spare tiles of at most 29 um, placement density 0.70), built for 850 MHz on four threads, through global routing (``make groute``). It was judged at global routing, on the router's own report and the flow's timing on the routes' parasitics.

The floorplan check passed on the placed design: 130,525 cells of 17,058 um2 with the macros at 68.8% by the plan's measure, both edges' pins 0.096 um apart at the least, and 16 chains of 1,463 and 1,464 flops. The placement is even over the rows, with no gap wider than a few microns outside the macros' halos. Setup after placement repair was +32.9 ps and after the tree +37.2 ps, with hold at +10.1 ps. One spare tile, in the eighth column of the sixth row, had no free site (C3's halo and the keep-out fill it), so only 47 clusters were placed, and the farthest point from one was 21.5 um.

Global routing left 4 gcell edges over capacity before the repair, one track each, and 12 after it. The tightest region before the repair was C0's pin face at (17.1, 99.2) um, at 122% of what detailed routing can fill, with 3.6% of the die above 100%. The edges after the repair lie in three places:

================================================= ======= ===============================================
Region (um)                                       Edges   Where
================================================= ======= ===============================================
x = 121.4 to 122.0, y = 38 to 42 and 74.7         4       the M5 and M6 strap column nearest the middle,
                                                          crossed by the traffic between the walkers
x = 95.8 to 97.5, y = 63 to 73                    5       below C1's channel, where walker 0 and 1 meet
                                                          the clause banks' traffic
(80.4, 108.3), (132.2, 77.0), (143.6, 114.6)      3       in or at the mouth of a macro channel
================================================= ======= ===============================================

Layer use after the first routing was 38.6% on M2, 42.4% on M3, 41.9% on M4, 28.6% on M5, 39.8% on M6 and 31.0% on M7, so no layer binds as a whole. The overflow is local. Setup on the global routes was +36.2 ps and hold +11.2 ps.

The gated branches balanced after the tree on the placement's estimate found no early gate and eight late ones (20.5 to 23.7 ps after the ungated mean), which the step leaves as they are. On the global routes' parasitics 35 gates were more than 20 ps late, up to 42.6 ps. So the estimate after the tree misses the routed arrivals, and a late gate needs a fix of its own.

Changes for the next run: the balance moves a late gate's clock input up the tree, and also runs on the global routes (run compact-2), and a spare tile without a free site takes the nearest free point within half a tile around it.

Not run: detailed routing and sign-off.
