sram-6: the layout of the mended trail
======================================

Run sram-6 laid out commit 1d53732, whose trail finishes a two-literal ASSIGN whose A has been dispatched when a FLUSH arrives. The RTL change is one term in the flush's drop condition of each of the 16 command entries, and the flow's files are those of run sram-5 (commit 058025d). The run went from synthesis to GDS in the working checkout with eight threads, about nine minutes. The release run of commit 5f0f0ea rebuilt it from a clean checkout (run release-1.5.1).

The netlist differs from sram-5's by a few gates, and the placement came out differently. After the tree the setup slack was +20.2 ps, but on the global routes it was -16.5 ps at 11 endpoints (worst ``g_bank[2].u_walker.waiting_literal[6]``), so the setup pass of the repair ran, as the flow asks when a path fails. It resized 14,402 cells and ended at +23.0 ps.

Global routing left 10 gcell edges over capacity before the repair and 9 after it, each by one track, where sram-5 left 1 and 1. Seven of the nine lie in a column at x = 98.6 to 100.9 um, y = 51.3 to 58.1 um, about 20 um below C1, in walker 0's visit slot registers, whose gated clock nets (``g_slot[0]`` to ``g_slot[6]`` row gates) cross the column with the slot logic's own nets. The other two lie at x = 121.4 to 123.7 um, y = 62.1 to 63.3 um, below C2. Every edge is horizontal, with capacities of 15 to 24. No cause beyond the dense walker logic was found, and no change was tried, because the detailed router cleared every edge.

Detailed routing ended with 0 violations. The flow's timing on its own extraction gave +46.3 ps of setup and +13.9 ps of hold.

=================================== ============== ==========================
Figure                              sram-5         sram-6
=================================== ============== ==========================
setup on the global routes, before  +20.8 ps       -16.5 ps
setup pass of the repair            skipped        ran, 14,402 cells resized
edges over before repair            1              10
edges over after repair             1              9
setup on the global routes, after   +20.8 ps       +23.0 ps
flow's setup and hold after routing +32.2, +10.6   +46.3, +13.9 ps
detailed routing violations         0              0
=================================== ============== ==========================

Not run on this build: the sign-off, which the release run made on the same files.
