sram-5: the release candidate
=============================

Run sram-5 added the soft blockage under the keep-out's south-west corner to sram-4's settings (commit 058025d). Global routing left 1 gcell edge over capacity by 1 track before the repair and the same edge after it, at (121.4, 20.5) um in the logic band south-east of walker 0's queue SRAM (capacity 21, usage 22), against the plan's aim of none and release 1.4's one edge. The corner and the queue SRAMs are clear. Setup on the global routes was +20.8 ps and hold +10.9 ps.

Detailed routing was clean, and the flow's timing on its extraction gave +32.2 ps of setup and +10.6 ps of hold. The spare clusters are within 19.3 um of every point of the standard-cell area. The layout went on to the release run, which rebuilds it from a clean checkout of the same commit.

=================================== ======== ======== ======== ======== ========
Figure                              sram-1   sram-2   sram-3   sram-4   sram-5
=================================== ======== ======== ======== ======== ========
edges over before repair            4        2        8        8        1
edges over after repair             13       10       16       7        1
setup on the global routes, after   +18.9    +30.5    +17.8    +8.9     +20.8
(ps)
=================================== ======== ======== ======== ======== ========
