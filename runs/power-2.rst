power-2: scan chains stitched by clock gate
===========================================

The layout of run power-1 held 7,146 hold buffers against 1,862 in release 1.0, and 6,673 of them drove scan inputs. The chains were stitched by location alone, after the first global placement, so consecutive flops of a chain often sat behind different clock gates or one behind a gate and the next on the free clock. In shift mode every gate is open, and such a hop runs from one branch of the tree to another, whose arrivals differ by up to the tree's skew, while a hop from ``QN`` to ``SI`` has no logic to hide it. Hold repair at the fast corner then put buffers on almost every such hop.

The stitch of commit 4be6e86 keeps the tiles and the serpentine of each chain, and gives the flops behind one gate consecutive places: each gate's part of a tile is ordered as one place at the centre of its flops, with its own flops in the tile's serpentine, and the ungated flops remain places of their own. A shift now crosses between branches only where a chain enters or leaves a group. The 16 chains keep their lengths of 1,455 and 1,456 flops.

======================================== ======================== ========================
Figure (the flow's own reports)          power-1 (flow_g2)        power-2 (flow_g3)
======================================== ======================== ========================
hold buffers                             7,146                    896
placed cells                             153,067                  146,633
clock tree cells                         1,185                    879
leaf buffers of the tree                 1,038                    780
clock tree latency and skew (SS, CTS)    289 to 320 ps, 31.0 ps   278 to 305 ps, 27.0 ps
utilization (flow)                       63%                      62%
worst setup, flow's estimate after route +21.8 ps                 +33.7 ps
worst hold, flow's estimate              +13.2 ps                 +10.2 ps
======================================== ======================== ========================

The candidate was judged on the flow's reports and the project's own checks, which all passed on its final netlist: the scan shift of all 16 chains, the four-state reset simulation, the equivalence of the routed netlist to the RTL, the views, the timing-model check and its refusal of a bad model, and the abstract check and its refusal of a bad abstract. No sign-off run was made on this layout, because the next change (run power-3) came before it, and the whole sign-off of the release run judges the stitch.
