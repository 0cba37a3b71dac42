compact-6: lower density below the macro band
=============================================

In runs compact-1 to compact-4 most of the gcell edges over capacity lay between y = 63 and 85 um, within about 15 um of the macro band's lower edge (77.9 um), where the wires from the macro channels turn along the rows. Run compact-6 held a strip 12 um tall below the band, across the core, to a density of 50% during global placement (a partial placement blockage, taken away before legalization), with compact-4's settings otherwise. It ran through global routing on four threads.

======================================== ============== ==============
Figure                                   compact-4      compact-6
======================================== ============== ==============
wire length after global routing         1,266,118 um   1,288,745 um
edges over before repair                 2              4
edges over after repair                  1              6
die above 100% of routable               1.3%           0.9%
setup on the global routes               +23.0 ps       +21.4 ps
======================================== ============== ==============

The strip cleared the rows below the band, but the cells it moved made the routes longer, and the edges over capacity moved up into the channels (the tightest region was at (132.2, 91.2) um, in C2's channel). The strip is not kept. Compact-4's settings are the release's, and its one edge over capacity after the repair stays listed as a miss against the plan's aim of none.
