compact-3: clock nets on M4 to M7
=================================

Run compact-3 routed the clock nets on M4 to M7 only (``set_routing_layers -clock M4-M7``), whose resistance the tree builder and the placement's estimate assume, and kept compact-1's placement settings. A gcell still over capacity after the repair at global routing was cleared of the cells over it by a placement blockage of the gcell and half a gcell around it, while the cells were legalized, and the moved cells' routes were mended, for up to three rounds. The run went to the final database on four threads (copied to a folder of its own for routing).

The gated branches now agree across the estimates. After the tree, no gate was more than 20 ps off the ungated mean on the placement's estimate. On the global routes' parasitics the largest offset was -15.1 ps, and the step moved no gate. On the routed layout with the flow's extraction, ``make clock-arrivals`` found every one of the 595 gates within 20 ps at both corners:

========= =============== ================= ================================
Corner    Ungated mean    Gated - ungated   Gates off by more than 20 ps
========= =============== ================= ================================
SS        279.5 ps        -1.6 ps           0 (range -17.1 to +9.8 ps)
FF        168.5 ps        -1.7 ps           0 (range -12.6 to +10.7 ps)
========= =============== ================= ================================

That compares with compact-2 (117 gates late at SS, up to +94.7 ps) and release 1.3 (2 gates early). Setup on the flow's extraction was +49.7 ps and hold +10.1 ps, and detailed routing was clean.

The clock nets take tracks on the upper layers, so global routing left 16 gcell edges over capacity before repair (12 of them on M2) and 10 after it, against 4 and 12 in compact-1. The rounds of local blockages did not help. They left 16, 14 and 14 edges, because each round moved the overflow to the gcells next to the cleared ones. The edges lay at the M5 strap columns at x = 121.4 um (y = 31 to 45) and x = 153.9 um (y = 55 to 63), below C1 at x = 96 to 98 um, and on C0's pin face at (17.1, 108.3) um, where a gcell that straddles the macro's edge keeps only 8 tracks.

The clock layers stay. The blockage rounds are taken out of the flow. The next run spreads the cells as evenly as the rows allow (run compact-4).

Not run: sign-off.
