sram-2: queue SRAMs beside their queues' cells
==============================================

Run sram-2 placed each queue SRAM about 3 um east of the median of its queue's cells in run sram-1, on the nearest M9 strap pair and below the macro band: walker 0's at (113.5, 30.2) um, walker 1's at (70.3, 30.2), walker 2's at (135.1, 54.0) and walker 3's at (156.7, 47.5). Everything else was sram-1's.

Global routing left 2 edges over before the repair and 10 after it. Nine of the ten are at walker 2's SRAM: over its east half at x = 140.2 um (capacity 1 to 4) and in the 8 um strip between its top halo and the macro band (y = 65.5 to 67.3 um, capacity 25, one over), where walker 2's queue, its watch bank and the crossbar all pass. Setup on the global routes was +30.5 ps and hold +11.1 ps.

Over a queue SRAM, M1 to M4 are blocked, so M6 is the only layer that crosses it from east to west. The SRAM's own M6 straps at 2.16 um take a third of M6's tracks there, while sram-1 measured only 5.9 mV of drop at each queue SRAM against 21 mV. Fixes for run sram-3: the queue SRAM's M6 straps at 4.32 um (three pairs), and walker 2's SRAM lower, at y = 40 um, out of the strip under the macro band.

=================================== ======== ========
Figure                              sram-1   sram-2
=================================== ======== ========
edges over before repair            4        2
edges over after repair             13       10
setup, hold on the global routes    +18.9,   +30.5,
                                    +11.3 ps +11.1 ps
=================================== ======== ========

Not run: detailed routing and the sign-off.
