sram-3: fewer M6 straps over the queue SRAMs, walker 2's SRAM lower
===================================================================

Run sram-3 gave each queue SRAM M6 straps at 4.32 um instead of 2.16 um (three pairs across its 11.2 um), and placed walker 2's SRAM at (135.1, 38.9) um, 15 um lower than in run sram-2. No edge over capacity is left at any queue SRAM, before or after the repair.

The edges over moved to the keep-out's south-west corner, where C3's east halo meets the keep-out (x = 194.4 to 197.2 um, y = 120.3 to 134.5 um): 8 before the repair, 16 after it. Setup on the global routes was +8.9 ps before the repair and +17.8 ps after it, and hold +10.5 ps.

The repair on the global routes is what doubles the edges over in every run of this outline (4 to 13, 2 to 10, 8 to 16). With every path met, its setup pass still resized 16,767 cells (12,208 of them to another threshold voltage) and swapped 337 buffers for 152, for area and slack, and every resized cell's pins moved under the global routes. The 593 hold buffers that followed are needed at FF. Fix for run sram-4: the setup pass on the global routes runs only when a path fails.

=================================== ======== ======== ========
Figure                              sram-1   sram-2   sram-3
=================================== ======== ======== ========
queue SRAM M6 strap pitch           2.16 um  2.16 um  4.32 um
edges over before repair            4        2        8
edges over after repair             13       10       16
edges over at a queue SRAM, after   13       9        0
setup on the global routes, after   +18.9 ps +30.5 ps +17.8 ps
=================================== ======== ======== ========

Not run: detailed routing and the sign-off.
