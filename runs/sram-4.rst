sram-4: setup repair on the global routes only where a path fails
=================================================================

Run sram-4 took sram-3's layout up to the tree and ran the repair on the global routes with its setup pass only when the worst setup slack is negative. It was +8.9 ps on the global routes, so only the electrical and hold repairs ran (605 hold buffers). The edges over went from 8 before the repair to 7 after it, where sram-3 had 16, and the setup slack on the global routes stayed at +8.9 ps.

All 7 edges are at the keep-out's south-west corner, between (194.9, 133.4) and (196.7, 134.5) um, with capacities of 5 to 28 and up to three tracks over. The nets through that gcell are local nets of cells placed right under the corner, most of them watch bank 1's free list and its repair buffers. The cells east of C3 and under the keep-out reach the rest of the block only round that corner or south of C3, so the corner gathers their wires on top of the local ones. Fix for run sram-5: a soft placement blockage of 5 x 5 um under the corner, which keeps the placer's cells out and the taps in.

=================================== ======== ========
Figure                              sram-3   sram-4
=================================== ======== ========
setup pass on the global routes     always   on failure
cells resized by the repair         16,767   none
edges over before repair            8        8
edges over after repair             16       7
setup on the global routes, after   +17.8 ps +8.9 ps
=================================== ======== ========

Not run: detailed routing and the sign-off.
