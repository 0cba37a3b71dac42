compact-2: routability-driven placement and the balance on the global routes
============================================================================

Run compact-2 changed three things against compact-1: the timing-driven placement pass read its own global routes with the routing stage's reserves and swelled cells where they would overflow (``-routability_driven``), the gated branches were balanced after the tree and again after global routing with the late gates' clock inputs moved up the tree, and the spare tile without a free site took the nearest point outside it. It ran to the final database on four threads.

The routability-driven pass made the routes longer and the overflow worse. The same pass had left release 1.3's overflow unchanged in run speed-2, and the placer is therefore left as it was.

================================== =============== ===============
Figure                             compact-1       compact-2
================================== =============== ===============
wire length after global routing   1,349,293 um    1,398,028 um
edges over before repair           4               27 (28 tracks)
edges over after repair            12              23
die above 100% of routable         3.6%            5.8%
setup on the global routes         +36.2 ps        +16.8 ps
================================== =============== ===============

After the repair the edges lay along x = 96 to 98 um (8 edges, y = 66 to 85), at x = 121.4 to 123.7 um (7 edges, y = 74 to 76 and one at 12.5), and at single places in the channels. M2 held 18 of the 28 tracks over before repair, and M4 8.

The spare cells were 48 clusters again, 21.5 um from the farthest point. After the tree, the balance moved 13 late gates up one level, and buffered one that the move took early. Every gate was then within 19.4 ps of the ungated mean on the placement's estimate. On the global routes' parasitics it found 119 gates late and moved them, but 7 stayed late, up to 37.8 ps. On the routed and extracted layout (``make clock-arrivals``), 26 gates were more than 20 ps early at SS and 117 more than 20 ps late, up to +94.7 ps. At FF, 1 was early and 112 late. Detailed routing was clean, with setup at +24.0 ps and hold at +14.0 ps on the flow's own extraction.

Three late gates were traced on the extracted layout:

- ``g_bank[0].u_clause_bank.g_lock[4]``: its clock input arrives at 345 ps, 48 ps after the ungated mean. The leaf buffer that drives it, near the die's north edge, is late itself.
- ``g_bank[2].u_walker.g_slot[1].u_row_gate``: its 115 flops hang on four buffers whose nets are 52 to 71 um long, behind a 59 um gated net. The subtree takes 83 ps from the gate's clock input.
- ``u_table.g_group[1]``: its clock input is on a 211 um leaf net. Its 64 flops are spread over 60 um of the C0 channel.

The placement's estimate prices clock nets at M5's resistance, but the router was free to put them on M2 and M3, whose resistance is 2.4 and 1.9 times M5's. The long gated nets of the compact layout came out some 50 ps later than the estimate.

Changes for the next run: clock nets are routed on M4 to M7, where the estimate's resistance holds (run compact-3). The placer is left as in compact-1. A gcell still over capacity after the repair at global routing is cleared of the cells over it by a blockage while they are legalized, and their routes are mended, for up to three rounds.

Not run: sign-off.
