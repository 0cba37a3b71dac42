Integration notes
=================

The block is one flat level, 226.8 x 164.16 um on the outline of release 1.5, with its origin at the south-west corner of the die. It is delivered as a routed database and GDS with the views below, all written by ``make views`` from the final layout. Figures in these notes come from the layout of run sram-6 (commit 1d53732, release 1.5.1), whose final DEF the release run (run release-1.5.1, one ``make signoff`` from a clean checkout of commit 5f0f0ea, with the same RTL and layout files) rebuilt byte for byte, unless a sentence names another run. That layout holds 126,625 placed cells besides the taps, the filler cells and the twelve SRAMs. The clock and boundary tables were printed by ``scripts/view_figures.py --grade 850`` from the release run's views and from the port timing that its ``make timing-model`` took on them. The power and IR figures are those of the release run (section Power).

Release 1.5
-----------

Release 1.5 is an area-recovery derivative of release 1.4 for the 32-engine array. Each walker's hand-back queue is moved from flops into a small SRAM (``fakeram_32x46``), so the block holds twelve SRAMs, and it is built on a smaller outline, sized for 70% utilization, for the product's 850 MHz. The ports and their protocol are release 1.4's, so a controller written for release 1.1 to 1.4 needs no change. The ports' cycle traces equal release 1.4's while no queue spills into its SRAM, as on the bench's workload. While a queue holds words in its SRAM and its takes and pushes together come at more than one a cycle, each later entry can leave the queue a cycle later than in release 1.4, and the results at the ports follow (plan, section Hand-back queues in SRAM). The ports keep their edges, layers and order along each edge, but their places move with the outline (section Pins), so a chip built around release 1.4's abstract must take the new one.

Release 1.5.1 is release 1.5 with two faults mended, laid out anew on the same outline, pins and SRAM places. A FLUSH accepted while a two-literal ASSIGN waits for its second pass no longer drops B after A has been written (Interface document, section Commands). The abstract now shows the block's M8 shapes on its supply pins and leaves the keep-out open below M8 (section Outline and keep-out), so a chip built around release 1.5's abstract must take the new one.

=================================== ========================================= ===================================
Item                                Release 1.5, hand-back queues in SRAM     Release 1.4, compact
=================================== ========================================= ===================================
die                                 226.8 x 164.16 um, 37,231 um2             234.576 x 168.48 um, 39,521 um2
SRAMs                               four 256x128, four 256x64 and four 32x46  four 256x128 and four 256x64
core clock ``clk``, functional mode 850 MHz, 1,176.5 ps                       the same
sign-off configuration              ``signoff/bcp_engine_handback_sram.toml`` ``signoff/bcp_engine_compact.toml``
pin table                           ``flow/pins_sram.tsv``                    ``flow/pins_compact.tsv``
functional constraints in the views ``bcp_engine_850.func.CORNER.sdc``        the same
``pclk``, shift mode, port budgets  the same                                  the same
=================================== ========================================= ===================================

The functional SDC, ``constraints/bcp_engine.func.sdc``, takes the core clock's period in ps from ``BCP_CLK_PERIOD_PS``. The views hold it resolved, with the period as a number. The views and timing models are written at 850 MHz only. Release 1.4's integration notes, with its outline, pin places and tables, are those of commit 82240d5, and release 1.3's, at both grades, those of commit 2850399.

Views
-----

=============================== ===================================================================================
View                            File in ``build/sram/flow``
=============================== ===================================================================================
GDS, kit cells merged           ``9_final.gds``
DEF and database                ``9_final.def``, ``9_final.odb``
netlist                         ``views/bcp_engine.v`` (routed, without tap and filler cells)
LEF abstract                    ``views/bcp_engine.lef``
timing models                   ``views/bcp_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
parasitics                      ``views/bcp_engine_slow.spef``, ``_typical.spef``, ``_fast.spef``
constraints                     ``views/bcp_engine_850.func.CORNER.sdc``, ``views/bcp_engine.shift.CORNER.sdc``
=============================== ===================================================================================

==================== ==================== ============= ==============================
Corner               Cell libraries       Extraction    Use
==================== ==================== ============= ==============================
slow                 SS, 0.63 V, 100 C    one rule set  setup, and the flow's own corner
typical              TT, 0.70 V, 25 C     one rule set  power and nominal timing
fast                 FF, 0.77 V, 0 C      one rule set  hold
==================== ==================== ============= ==============================

Each corner's views are written in a session that holds that corner's libraries alone, because with several corners loaded the fast model takes the slow clock-to-output. The kit's extraction has a single set of rules, so the three SPEF files hold the same parasitics and differ only in name. The SRAMs have one typical view, which every corner reads with its wider derate (10% against 5% for the cells).

The timing models are written from the functional constraints without their driving cells, so that the chip top's own drivers count once. Each model contains setup and hold arcs at every timed input against its clock, clock-to-output arcs at every timed output, the latency of ``clk`` and ``pclk`` as clock tree path arcs, their minimum period and pulse width, and the capacitance of every pin. The resets carry one arc each, a setup arc to their clock that stands for recovery at the synchronizer. At 640 variables 36 inputs reach no register (``dec_data[25:22]``, ``paddr[1:0]`` and ``pwdata[31:2]``) and 28 bits of ``imp_data`` are constant, so these pins have no arc, like ``test_mode`` and ``scan_en`` under the functional mode's case analysis.

The constraints are written for each mode and corner. They are the project's own, less the driving cells, with the port budgets turned into plain delays from the clock port at that corner's arrival on the reference register (see Timing at the boundary). An input delay adds the launching arrival, and an output delay takes off the capturing one. The reconvergence credit between that register and the block's other registers is lost in that step, so the outputs are timed tighter than by the block's own constraints, while the inputs are timed the same. At the slow corner every output on ``clk`` is 10.7 ps tighter in setup and in hold, and every output on ``pclk`` is 9.8 ps tighter in setup and 9.8 to 17.3 ps tighter in hold, and the inputs agree within 0.001 ps. These figures were read on release 1.5's layout (run sram-5) and not again on release 1.5.1's, each port timed on the routed block with its slow parasitics, once with the written constraints and once with the block's own less the driving cells.

Outline and keep-out
--------------------

============================== ===========================================================
Item                           Value
============================== ===========================================================
die                            226.8 x 164.16 um, origin 0 0, 37,231 um2
core                           2.16 um inside the die
keep-out                       north-east 30 x 30 um, from x = 196.8 um and y = 134.16 um, for the chip's process and thermal monitor
signal layers                  M1 to M7
supply pins                    ``VDD`` and ``VSS`` on M9, 1.6 um wide at a pitch of 21.6 um, ten straps of ``VDD`` and eleven of ``VSS`` over the core's height, and on M8, every strap (1.6 um wide at a pitch of 21.6 um, east to west) and every via landing of the block's grid on that layer
short supply pins              one M9 strap of each net, ``VDD`` at x = 146.5 um and ``VSS`` at x = 149.7 um, from y = 35.4 to 57.7 um
============================== ===========================================================

The short pair of M9 straps was added by the grid generator, which reports straps added or lengthened where macros cut the grid's straps short (five in this layout, two in release 1.4's, where no short M9 strap arose), and it arose only once the queue SRAMs had grids of their own. It is connected to the grid like every other strap, but was not traced to the strap that it serves. The sign-off's IR drop took it as a supply pin like the others, so the chip's M9 supply must connect to it too.

The keep-out holds no cell and no shape of the block below M8. The block's M8 and M9 straps cross it like the rest of the core. The abstract obstructs M1 to M7 over the outline less the keep-out and leaves them open over the keep-out, and it carries an overlap shape (layer ``OVERLAP``) of the same L, so the chip can place its monitor in the keep-out. The keep-out touches the block's north and east edges, and the chip wires the monitor there on M1 to M7 from outside the block across those edges. Over the rest of the block, M1 to M7 are the block's.

The supply pins carry every M8 and M9 shape of the block's grid, so the chip sees each strap and via landing of the block on those layers with its net. Over the whole block, keep-out included, the chip may use M8 and M9 only for its own supply grid, joined to the block's pins of the same net or kept at the layer's spacing from them, and must add no signal wire on those layers, as the block carries power only there.

The kit's technology LEF leaves its ``OVERLAP`` layer commented out. A chip whose placer is to take the overlap shape must declare that layer (``TYPE OVERLAP``) in its own technology LEF, since the reader otherwise warns and ignores the shape (seen here with the layout tool) and keeps cells out of the whole rectangle. No chip placement was tried with the abstract. The block's GDS has its outline rectangle on the boundary layer (235/0) over the keep-out too.

``scripts/check_abstract.py`` holds the abstract to the final DEF's outline and pins and to the final GDS: M1 to M7 closed outside the keep-out and open over it, no shape of the GDS below M8 in the keep-out, the overlap shape, the supply pins' M8 equal to the GDS's M8, and every V8 cut under a pin's M8 landing on M9 of the same pin. ``make views`` stops on an abstract that fails it.

SRAMs
-----

The block holds twelve SRAMs, each placed in R0 with a halo of 2 um. The eight bank SRAMs stand in six slots along the north edge, west of the keep-out, in the order C0, W0 over W1, C1, C2, W2 over W3, C3. Each walker's queue SRAM is placed in the logic band beside its queue's cells, under an M9 strap pair, with M6 straps of its own. Places are the south-west corners of the macros in the final DEF. Static IR drop is judged with the power in the last column for each SRAM. The 32x46 is charged as much as a 256x64, because the kit's view gives both the same energy a clock edge.

==================================================== ==== =============== ============ ================ ========
Instance                                             Slot Macro           Size (um)    Place (um)       IR power
==================================================== ==== =============== ============ ================ ========
``g_bank[0].u_clause_bank.u_memory.u_ram``           C0   fakeram_256x128 16.72 x 84.0 15.876, 75.600   6 mW
``g_bank[0].u_watch_bank.u_memory.u_ram``            W0   fakeram_256x64  16.72 x 42.0 48.276, 116.640  4 mW
``g_bank[1].u_watch_bank.u_memory.u_ram``            W1   fakeram_256x64  16.72 x 42.0 48.276, 71.280   4 mW
``g_bank[1].u_clause_bank.u_memory.u_ram``           C1   fakeram_256x128 16.72 x 84.0 80.676, 75.600   6 mW
``g_bank[2].u_clause_bank.u_memory.u_ram``           C2   fakeram_256x128 16.72 x 84.0 113.184, 75.600  6 mW
``g_bank[2].u_watch_bank.u_memory.u_ram``            W2   fakeram_256x64  16.72 x 42.0 145.584, 116.640 4 mW
``g_bank[3].u_watch_bank.u_memory.u_ram``            W3   fakeram_256x64  16.72 x 42.0 145.584, 71.280  4 mW
``g_bank[3].u_clause_bank.u_memory.u_ram``           C3   fakeram_256x128 16.72 x 84.0 177.984, 75.600  6 mW
``g_bank[0].u_walker.u_handback_queue.u_sram.u_ram``      fakeram_32x46   6.08 x 11.2  113.508, 30.240  4 mW
``g_bank[1].u_walker.u_handback_queue.u_sram.u_ram``      fakeram_32x46   6.08 x 11.2  70.308, 30.240   4 mW
``g_bank[2].u_walker.u_handback_queue.u_sram.u_ram``      fakeram_32x46   6.08 x 11.2  135.108, 38.880  4 mW
``g_bank[3].u_walker.u_handback_queue.u_sram.u_ram``      fakeram_32x46   6.08 x 11.2  156.708, 47.520  4 mW
==================================================== ==== =============== ============ ================ ========

Pins
----

Signal pins are 24 nm wide and 84 nm deep, on M4 at the west edge (x = 0) and on M5 at the south edge (y = 0). The positions below are the spans of each group's pins, the lower edge of the first and last pin. They come from the outline's pin table, ``flow/pins_sram.tsv``, which ``make pin-table`` derives from the table of release 1.0 that releases 1.0 to 1.3 were built with. Every pin keeps its edge, layer and order along the edge, its place moves in proportion to the edge's length (226.8/253.584 = 0.8944 on the south edge, 164.16/181.44 = 0.9048 on the west edge) and is snapped to its layer's track, and no two pins are closer than 0.096 um, two tracks. The floorplan stage places every pin from the table, and the floorplan check holds each pin to it, to its tracks and to the released order (Layout flow document, section Floorplan). The budget is the time outside the block, counted from the mean clock arrival at the block's registers in functional mode.

=============== ===== ===== ====== =========================== ======== =======
Pins            Dir   Edge  Layer  Position (um)               Budget   Clock
=============== ===== ===== ====== =========================== ======== =======
``dec_valid``   in    west  M4     y 53.664                    470 ps   clk
``dec_data``    in    west  M4     y 50.880 to 74.352          470 ps   clk
``dec_ready``   out   west  M4     y 53.568                    470 ps   clk
``imp_ready``   in    west  M4     y 32.256                    470 ps   clk
``imp_valid``   out   west  M4     y 32.352                    470 ps   clk
``imp_data``    out   west  M4     y 16.176 to 32.160          470 ps   clk
``ld_valid``    in    south M5     x 121.824                   650 ps   clk
``ld_addr``     in    south M5     x 117.984 to 185.904        650 ps   clk
``ld_data``     in    south M5     x 118.176 to 185.616        650 ps   clk
``ld_ready``    out   south M5     x 121.728                   650 ps   clk
``psel``        in    south M5     x 62.352                    4.5 ns   pclk
``penable``     in    south M5     x 62.256                    4.5 ns   pclk
``pwrite``      in    south M5     x 68.592                    4.5 ns   pclk
``paddr``       in    south M5     x 6.864 to 70.464           4.5 ns   pclk
``pwdata``      in    south M5     x 7.056 to 90.672           4.5 ns   pclk
``prdata``      out   south M5     x 64.224 to 75.936          4.5 ns   pclk
``pready``      out   south M5     x 62.064                    4.5 ns   pclk
``pslverr``     out   south M5     x 61.968                    4.5 ns   pclk
``clk``         in    south M5     x 113.376                   clock
``pclk``        in    south M5     x 62.928                    clock
``rst_n``       in    south M5     x 122.112                   reset    clk
``presetn``     in    south M5     x 60.864                    reset    pclk
``test_mode``   in    south M5     x 192.144                   static
``scan_en``     in    south M5     x 190.512                   4 ns     clk (shift)
``scan_in``     in    south M5     x 218.688 to 220.128        4 ns     clk (shift)
``scan_out``    out   south M5     x 190.608 to 192.048        4 ns     clk (shift)
=============== ===== ===== ====== =========================== ======== =======

Every signal port has a buffer at its pin, but for the 36 inputs that reach no register (section Views), which are left open inside the block. The scan inputs are also timed in functional mode against 470 ps, which has no use at the chip.

Clocks
------

``clk`` enters in the middle of the south edge and drives one tree of LVT buffers to the ungated registers and to 479 clock gates, which clock the wide registers and, one each, the twelve SRAMs. Its nets are routed on M4 to M7. The tree balances the branch behind each gate against the ungated registers, and the flow then measures each gate and moves or buffers its clock input until its leaves are within 20 ps of the ungated mean, so the gated registers and the SRAMs are clocked near the same mean arrival. On the routed layout the gated leaves arrive 2.7 ps after the ungated ones on average at the slow corner and 1.7 ps at the fast one, as ``make clock-arrivals`` reads them. Every gate is within 20 ps at the fast corner (-14.2 to +14.6 ps), and every gate but one at the slow corner (up to +17.0 ps). The gate of C3's SRAM clock (``g_bank[3].u_clause_bank.u_memory.u_ram_gate``) clocks that SRAM 27.6 ps before the ungated mean at the slow corner, and the sign-off's setup, hold and clock checks pass with it. ``pclk`` enters near the APB pins, and its tree is built behind the test clock multiplexer. Both are propagated in every view. The latency below is the model's clock tree path at a clock slew of 0, and the reference arrival is the arrival at the register nearest the mean of all register arrivals, from which the port budgets count.

===== ======= =========== =========== =============== ==============
Clock Corner  Latency min Latency max Reference early Reference late
===== ======= =========== =========== =============== ==============
clk   slow    205.4 ps    260.8 ps    215.8 ps        258.2 ps
clk   typical 155.6 ps    197.5 ps    162.3 ps        193.3 ps
clk   fast    127.4 ps    163.0 ps    133.0 ps        156.8 ps
pclk  slow    111.4 ps    129.4 ps    113.8 ps        129.2 ps
pclk  typical 80.3 ps     93.8 ps     83.4 ps         94.5 ps
pclk  fast    62.4 ps     73.1 ps     65.8 ps         74.4 ps
===== ======= =========== =========== =============== ==============

The chip must deliver ``clk`` at 850 MHz (1,176.5 ps), with 35 ps of setup uncertainty and 8 ps of hold, and ``pclk`` at 100 MHz. A chip that balances its own registers against the block's must account for the latency above at each corner.

Timing at the boundary
----------------------

In functional mode (``test_mode`` = 0, ``scan_en`` = 0) the ports are timed against ``clk`` and ``pclk`` with the budgets of the pin table. The worst slack of each interface inside the block was taken by ``make timing-model`` from the routed block with its extracted parasitics and the views' constraints at 850 MHz:

======================== =========== ========== =========== ==========
Interface                Setup, slow Hold, slow Setup, fast Hold, fast
======================== =========== ========== =========== ==========
decision and implication +216.8 ps   +75.0 ps   +435.1 ps   +25.9 ps
load port                +170.4 ps   +61.3 ps   +329.5 ps   +24.5 ps
APB                      +4,705.6 ps +105.0 ps  +4,953.7 ps +39.7 ps
======================== =========== ========== =========== ==========

In shift mode (``test_mode`` = 1) ``clk`` runs at 100 MHz and clocks both domains, and every port, the functional ones included, has 4 ns outside the block. The resets and the crossings between ``clk`` and ``pclk`` are bounded by one core period (1,176.5 ps) measured without clock latency, and carry no hold check. These bounds are exceptions of the views' constraints and are not in the timing models (see Limits of the views).

The timing models were compared with the routed block at the slow and fast corners by ``make timing-model``. Each port is timed twice with the same constraints, once in the block with its parasitics and once as the model alone in a top of the same ports, and the worst setup and hold slacks must agree within 10 ps or 5% of the path's delay inside the block, whichever is larger. 10 ps is the hold margin that the flow keeps, and 5% is the on-chip variation derate that the constraints already apply to every delay, so a model error inside the tolerance is inside what the block's timing already allows for. On this layout, with the models written at 850 MHz, all 679 timed port checks at each corner agreed within 1.03 ps at the slow corner and 0.53 ps at the fast one. ``make test-timing-model`` makes a copy of the slow model whose ``dec_valid`` setup arc is 50 ps later, and the check refuses it (``dec_valid setup: model slack 393.0 ps, block 443.0 ps, off by -50.0 ps against 10.0 ps allowed``).

Resets
------

Both resets are asserted asynchronously and released through two-flop synchronizers. Each must be held for at least 40 ns (Interface document, section Resets).

======== =============== =================================================================
Reset    Minimum length  Effect of this reset alone
======== =============== =================================================================
rst_n    40 ns           ``dec_ready``, ``imp_valid`` and ``ld_ready`` fall at once, and the engine clears its state and waits for a new database. APB accesses end with ``pslverr`` until the release reaches the APB side. ``ld_ready`` rises within 8 ``clk`` cycles of the release.
presetn  40 ns           ``pready`` and ``pslverr`` fall at once and an APB access in progress is abandoned, while the ``clk`` domain keeps running. ``pready`` can answer the first access after the release.
======== =============== =================================================================

The core reset also clears the APB side's reset synchronizer, so the APB side sees every core reset. In shift mode both synchronizers are bypassed, so the resets act directly.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, two of 1,192 flops (chains 0 and 8) and fourteen of 1,193. ``test_mode`` = 1 runs the APB side on ``clk`` and bypasses the reset synchronizers, and ``scan_en`` = 1 shifts, at up to 100 MHz on ``clk``. ``test_mode`` selects the APB side's clock through a plain multiplexer, so it may change only while both resets are asserted or while both clocks are stopped, and it must be 0 in functional use. The scan flops have only an inverted output, so the fourteen chains of 1,193 flops invert the pattern and chains 0 and 8 do not. The chain order is fixed by the layout and is read from the netlist by ``scripts/scan_chains.py``. The synchronizer flops, the reset synchronizers and the 96 spare flops (section Spare cells) are not on the chains. ``scan_en`` opens every clock gate, so every flop shifts on each ``clk`` edge. The SRAMs are not on the chains and are not tested by scan, while the queues' front registers, write buffers and pointers are. The SRAMs' inputs come from shifting flops, so they are written at random during a shift, and their contents are undefined after a scan test.

Spare cells
-----------

The block carries 576 spare cells for a later change in the metal layers alone. The flow places them before the clock tree and routes their tie nets with the block. They form 48 clusters on a grid of 8 columns by 6 rows over the core, at a pitch of 27.81 x 26.64 um. Each cluster lies at the centre of its tile, or at the nearest free point of the tile where an SRAM with its halo or the keep-out covers the centre, as it does for 22 of the 48. The tile in column 7 of row 5 lies wholly in the keep-out, and its cluster lies at the nearest free point below it. No point of the standard-cell area is more than 19.3 um from a legalized cluster. The 576 cells take 80.5 um2.

=========== ============= ==========================================
Cell        In a cluster  Instance name
=========== ============= ==========================================
INVx2       2             ``spare_rR_cC_inv0``, ``spare_rR_cC_inv1``
BUFx4       2             ``spare_rR_cC_buf0``, ``spare_rR_cC_buf1``
NAND2x1     1             ``spare_rR_cC_nand0``
NOR2x1      1             ``spare_rR_cC_nor0``
AOI21x1     1             ``spare_rR_cC_aoi0``
OAI21x1     1             ``spare_rR_cC_oai0``
XOR2x1      1             ``spare_rR_cC_xor0``
SDFHx1      2             ``spare_rR_cC_dff0``, ``spare_rR_cC_dff1``
TIELOx1     1             ``spare_rR_cC_tielo0``, driving ``spare_rR_cC_tie``
=========== ============= ==========================================

Every cell is RVT and on the approved list. R is the row (0 to 5, from the south) and C the column (0 to 7, from the west). Every input, the flops' clock, scan enable and scan input included, is on the cluster's tie net, every output is open, and the cells and tie nets are marked dont_touch. A metal-only change uses a spare by cutting the pins it needs from the tie net and wiring them to the functional nets. A spare flop that is put to use takes its clock from a nearby leaf net of the clock tree and is stitched into the nearest scan chain, so that the block stays fully scanned. The scan checks accept only flops that match ``spare_*`` and have every input tied.

Loading wide clauses
--------------------

Relinks move watch entries from bank to bank, so a bank's count drifts away from its count at load while a database is solved. The entries loaded into a bank and the drift must stay within the bank's entry slots (420 at 640 variables, 364 at 1,024), or an insert meets no space. The reserve of 72 entries a bank (Interface document, section Watch memory) was sized on 3-literal clauses. Clauses of two literals have no candidate and never relink.

The drift below was measured with the cycle model of the engine, which runs two-watched-literal propagation with eight visits in flight a walker and tests a clause's candidates before its other watch, as the RTL does. Each database comes from the workload's generator and load program, with the same count of entries in every bank, and is solved by the testbench's controller (lowest free variable first, decided false first), whose every level must equal the reference model's trace. A search ends at its answer or after 10,000 levels. The drift of a search is the largest excess of a bank's entries in use over its count at load, over the four banks and the whole search. 584 clauses load 292 entries a bank, the usable entries at 1,024 variables, and 696 clauses load 348, the usable entries at 640. Every row ran seeds 1 to 16 of the generator.

The design drift is the larger of the worst drift and the mean plus three standard deviations, plus 8 entries. The deviations stand for the seeds not run, since 16 seeds show little of the tail. The 8 entries cover a difference between the model and the RTL. The model moves an entry between banks at once, while the RTL takes the new entry when the insert wins the target bank's port and releases the old one at the unlink, so a bank can hold one extra entry for each of its walker's eight visits in flight. The entries a bank in the last two columns are the entry slots less the larger of the reserve and the design drift.

===== ========= ======== ======= ===== ============= ===== ===== ====== ========== ==========
Width Variables A bank   Clauses Seeds Levels        Drift Drift Design Entries at Entries at
                                                     worst mean  drift  640        1,024
===== ========= ======== ======= ===== ============= ===== ===== ====== ========== ==========
3     139       34 to 35 584     16    124 to 10000  52    41.6  73     347        291
3     165       41 to 42 696     16    10000         61    49.7  79     341        285
5     28        7        584     16    123 to 6124   106   77.6  125    295        239
5     32        8        696     16    79 to 10000   104   87.8  129    291        235
5     33        8 to 9   696     16    1327 to 10000 156   120.0 184    236        180
7     12        3        584     16    10 to 108     91    67.1  120    300        244
7     12        3        696     16    10 to 165     117   86.8  154    266        210
7     24        6        584     16    14 to 52      66    38.4  86     334        278
7     24        6        696     16    16 to 81      79    45.8  100    320        264
11    12        3        584     16    10 to 12      68    51.6  86     334        278
11    12        3        696     16    10 to 12      73    59.8  90     330        274
11    24        6        584     16    22 to 24      61    32.2  71     348        292
11    24        6        696     16    21 to 24      61    35.7  78     342        286
===== ========= ======== ======= ===== ============= ===== ===== ====== ========== ==========

The table is printed by the command below, in about 6 minutes on two processes::

   python3 model/drift.py --jobs 2

The 3-literal and 5-literal rows are near their thresholds of satisfiability. Clauses of 7 and 11 literals cannot be near theirs (about 88 and 1,400 clauses a variable) at these capacities, so they were run at three and six variables a bank, and every such search found a model within 165 levels. Their drift comes from long lists, 49 to 58 entries a literal at 12 variables, which a falsified literal relinks all at once.

The drift grows little over longer searches. With the cap at 40,000 levels on seeds 1 to 4 of the rows of 165 and 32 variables, the worst drift of a 3-literal seed rose by at most 6 entries, and that of a 5-literal seed did not change, although three of those searches ran on to their answers at 10,891 to 19,266 levels::

   python3 model/drift.py 3:165:696 5:32:696 --seeds 1 2 3 4 --levels 40000 --jobs 2

The model was compared with the RTL on the testbench's sixteen 5-literal instances, capped at 1,000 levels as the testbench ran them. It gave a worst drift of 95 entries, where the testbench read 88 from ``BANK_FREE`` (Verification document, section Not covered)::

   python3 model/drift.py 5:28:584 --seeds 1 2 3 4 $(seq 5000 5011) --levels 1000 --jobs 2

The load program must:

- balance the watch entries over the four banks, as before;
- give every bank the same number of the database's variables where the count allows, because a bank with one variable more gathers entries over a long search (the row of 33 variables against that of 32);
- load no bank beyond the entries below, chosen by the widest clause of the database and the fewest variables in a bank.

========================================================= ======== ==========
Database                                                  640 vars 1,024 vars
========================================================= ======== ==========
clauses of two and three literals                         341      285
clauses of 4 or more literals, 6 or more variables a bank 291      235
clauses of 4 or more literals, 3 to 5 variables a bank    266      210
banks of fewer than 34 variables whose counts differ      236      180
========================================================= ======== ==========

Each figure is the lowest of the table's rows that the case covers. For clauses of three literals it is 7 entries below the usable entries of the Interface document, because their design drift of 79 entries passes the reserve. Databases of fewer than 12 variables were not run and are not covered. Clauses of 4, 6 and 8 to 10 literals were not run either, and the rule counts them with the wider clauses. The limits were measured on random databases with the testbench's decision order, lowest variable first, and they guarantee nothing. That order sets the banks whose variables stay unassigned longest, and a controller with another order can gather entries in other banks. A database whose relinks gather in one bank can meet no space within the limits, and the engine then stops with the ERROR lane (Interface document, section Lanes). The model also lets a bank's count pass its entry slots, where the RTL would have tried the next candidate or stopped with the error lane, so a drift of more than 72 entries on a load of 348 is the drift that the bank would need, not what the RTL would show.

Power
-----

The block is supplied through its M9 straps. The grid runs followpins on M1 and M2, straps on M5 and M6 at a pitch of 10.8 um, and straps on M8 and M9 of 1.6 um at a pitch of 21.6 um. Each queue SRAM has a grid of its own, with M5 straps at 2.16 um over its rails and three pairs of M6 straps across it, joined to the M9 strap pair above it (Layout flow document, section Power grid). The chip's M9 supply must connect to every strap of both nets.

=============================================== ========================
Figure (run release-1.5.1, commit 5f0f0ea)      850 MHz
=============================================== ========================
power on the sustained workload (typical)       69.8 mW
of it in the SRAMs (56.0 mW specified)          62.5 mW
static IR drop, M9 pins as ideal sources        11.6 mV, 1.65% (VDD);
                                                11.3 mV, 1.61% (VSS)
drop at each queue SRAM                         8.9 mV (VDD), 10.3 mV
                                                (VSS)
share of the 3% drop budget used by the block   55%
=============================================== ========================

The 16 mW more than release 1.4 are the four queue SRAMs' specified 4 mW each, which the sign-off's power check adds to the macros' own power, as it does for the bank SRAMs.

The wide registers and the SRAM clocks are gated by their write and chip enables (plan, section Clock gating), so the block's power follows its activity. The figure is that of the bench's sustained workload, about 0.48 watch visits a cycle. At the specification's 1.5 visits a cycle the plan estimates 66 to 71 mW for release 1.4's eight SRAMs (plan, section Power). That estimate has not been made again with the queue SRAMs, and no run has measured it.

The block's drop is measured with its M9 pins held ideal, so the chip's grid and bumps add to it. The chip may therefore spend at most 1.35% of the supply between its bumps and the block's M9 straps.

Fill
----

The block carries filler cells in every free row site and no metal fill. Fill on M1 to M7 over the block outside the keep-out is inserted on the merged GDS, where the block's shapes are seen, because the abstract obstructs those layers whole there. Over the keep-out M1 to M7 hold no shape of the block, so the chip fills them with its monitor. Fill on M8 and M9 keeps the layer's spacing from the supply pins' shapes, which the abstract gives in full.

Limits of the views
-------------------

The SRAMs have a typical timing view and no layout. Every arc through an SRAM in the models, the power figure and the block's DRC and LVS rest on those views, so they are estimates, and the SRAM paths carry a derate of 10% for that reason.

The timing models cannot hold the exceptions that ignore clock latency: the bounds on the reset assertion paths and on the crossings between ``clk`` and ``pclk``. A Liberty arc counts from the clock port with the latency in it, so with these bounds applied to the model pins the reset arcs read 102.6 ps (``presetn``) and 206.5 ps (``rst_n``) better than the block's own timing at the slow corner. On release 1.5's layout (run sram-5), where these figures were read and not again on release 1.5.1's, the slow model alone, in a top of the block's ports with the views' constraints whole, gives a slack of 994.1 ps at ``presetn`` and 981.1 ps at ``rst_n``, where the routed block with its parasitics and its own constraints, less the driving cells, gives 891.5 ps and 774.6 ps. The timing model check therefore times both sides without those exceptions, and the chip must check the reset and crossing bounds on the block's netlist and parasitics. For the same reason a scan input whose first flop is in the APB domain shows a crossing from ``clk`` to ``pclk`` that only the exception bounds. In the routed netlist of run sram-6 that is ``scan_in[4]`` alone, whose first flop is ``u_apb.read_valid``, clocked by ``pclk`` through the test clock multiplexer, as it was in release 1.3's layout. The first flops of the other fifteen scan inputs are on ``clk``.

The check compares the models at the ports' own conditions in the views' constraints: no input slew, since the driving cells are removed, and 4 fF on every output. Slews and loads elsewhere in the tables are not compared.
