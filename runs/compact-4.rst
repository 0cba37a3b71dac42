compact-4: even placement density, and a spread strap pair
==========================================================

Compact-1 to compact-3 placed with a target density of 0.70, just above the 68% that the cells fill. The placer then packs some bins to 0.70 and leaves others emptier. Where the walkers and the crossbars meet, that adds pins and local wires to gcells whose horizontal tracks the M5 straps' via stacks already take. Run compact-4 placed with an even density (``-density uniform``), which spreads the cells as evenly as the rows allow, with compact-3's clock layers.

A second run from the same settings (compact-5, in a folder of its own) also spread each M5 power and ground strap pair half a pitch apart. That way one gcell column would carry the via stacks of only one strap. It made the routes 6% longer and the overflow worse, because twice as many columns lose tracks. The straps stay in pairs.

======================================== ============== ============== ==============
Figure                                   compact-3      compact-4      compact-5
======================================== ============== ============== ==============
placement density                        0.70           uniform        uniform
M5 strap pair                            side by side   side by side   5.28 um apart
wire length after global routing         1,372,800 um   1,266,118 um   1,340,887 um
edges over before repair                 16             2              5
edges over after repair                  10             1              19
die above 100% of routable               3.7%           1.3%           3.8%
setup, hold on the global routes         +29.4, +10.5   +23.0, +10.0   +13.3, +10.0
======================================== ============== ============== ==============

Layer use after compact-4's first routing was 36.2% on M2, 41.5% on M3, 39.6% on M4, 26.0% on M5, 37.4% on M6 and 27.7% on M7. The two edges before the repair were on M6 over the south-east corner of W3, at (167.6 to 168.7, 79.8) um, where M6 is the only horizontal layer. The one edge after the repair was at (107.7, 70.1) um, below C2's channel. The router's report sums that edge over M2, M4 and M6 (capacity 23, usage 21) and names no layer. Read by layer from ``7_groute.odb`` in release 1.5, from the stored congestion map and the route guides across the edge, M2 carries 6 wires on its 5 tracks there, one over, while M4 has 9 on 10 and M6 6 on 8. M2 keeps only 5 of its 15 tracks at that edge because of its 50% reserve and the power rails. The two edges before the repair were on M6, and the one after it is on M2. The router's own table of edges was not dumped, so the capacities by layer rest on the stored map and the guides, which add up to the report's 23 and 21.

Compact-4 went on to the final database. Detailed routing was clean, and the flow's own timing on its extraction gave +48.9 ps of setup and +13.2 ps of hold. Every one of the 595 gates was within 20 ps of the ungated mean after routing, from -15.3 to +11.5 ps at SS (mean 264.7 ps) and from -10.3 to +15.0 ps at FF (mean 159.7 ps). ``signoff run signoff/bcp_engine_compact.toml --only placement,slack,electrical,clocks`` passed all four checks, with setup at +64.7 ps, hold at +13.0 ps, a die of 39,521 um2 and 17,586 um2 of cells. The cell area by class (``scripts/area_classes.py`` on the final DEF) is:

================ ========= ============
Class            Cells     Area (um2)
================ ========= ============
logic            96,125    7,584.1
flops            23,422    8,558.8
clock tree       1,592     483.0
hold buffers     1,549     97.6
repair buffers   10,057    781.9
spares           576       80.5
taps             6,358     185.4
================ ========= ============

Not run: the rest of the sign-off.
