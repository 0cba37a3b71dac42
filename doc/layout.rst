Layout flow
===========

The block is laid out flat, in stages under make. Each stage reads the database of the one before, writes its own ``.odb`` and ``.def`` in the outline's build folder, and is redone only when the content of its inputs or of the flow's settings changes. ``OUTLINE`` chooses the outline, and with it the build folder, the die, the pin table, the floorplan check's ceiling, the speed grade and the placement settings. Release 1.5 has one outline, ``sram``, for the hand-back queues in SRAM. The standard outline of releases 1.0 to 1.3 and the compact outline of release 1.4 rebuild from their own commits, because their floorplans have no places for the queue SRAMs.

=================== =========================
Setting             ``sram``
=================== =========================
release             1.5
build folder        ``build/sram/flow``
die                 226.8 x 164.16 um
pin table           ``flow/pins_sram.tsv``
utilization ceiling 76%
``GRADE``           850
placement density   even
spare tiles         at most 29 um
=================== =========================

The functional constraints read the core clock period of the grade from ``BCP_CLK_PERIOD_PS`` (plan, section Speed grade at 950 MHz). The layout scripts are in ``flow/``, the settings in ``mk/flow.mk``, and the tools that run each stage are named in ``tools/README.rst``.

============ ==================== ==============================================================================
Stage        Database             Work
============ ==================== ==============================================================================
synthesis    ``1_synth.v``        RTL to the approved cells, with every flop mapped to a cell that has a scan twin
floorplan    ``2_floorplan``      die, keep-out, rows, macro band, halos, taps, pins, scan flops swapped in
pdn          ``3_pdn``            power grid
place_global ``4_place_global``   global placement, chains stitched by location, timing-driven placement
place        ``5_place``          clock gates moved to their flops, spare cells, port buffers, repair, detailed placement
cts          ``6_cts``            clock trees through the clock gates, gated branches balanced, constraints read again,
                                  setup and hold repair
groute       ``7_groute``         global routing, gated branches balanced on its parasitics, repair on its wires
route        ``7_route``          antenna check, detailed routing
repair       ``8_repair``         setup and hold repair on extracted wires, changed nets routed again
final        ``9_final``          filler cells, final DEF and netlist, timing on extracted wires
gds          ``9_final.gds``      the DEF streamed out with the kit's cell layouts
views        ``views/``           abstract, netlist, and a timing model, parasitics and constraints for each corner
                                  and grade
============ ==================== ==============================================================================

``make gds`` runs the whole flow, and ``make views`` writes the hand-off views (Integration notes). From the synthesized netlist to GDS a run takes about five minutes on eight threads (run sram-1), and the views about two more.

Views
-----

The views are written from ``9_final.odb`` by ``flow/views.tcl``, in one session for each corner and mode with that corner's libraries alone (slow, typical and fast). The functional session of each corner, at the layout's grade, extracts the parasitics, writes the SPEF and the timing model, and turns the constraints into plain delays from the clock port with the period written as a number (``bcp_engine_850.func.CORNER.sdc``). The shift session reads that SPEF and writes the shift mode's constraints. The slow session also writes the netlist, the abstract and a list of every supply shape on M8. The abstract writer obstructs every layer over the whole die, so ``flow/abstract_lef.py`` then sets the obstructions to M1 to M7 over the outline less the keep-out, adds an overlap shape of the same L, and puts the M8 shapes on the supply pins. The abstract is checked against the final DEF and GDS before it replaces the last one.

Floorplan
---------

The die is 226.8 x 164.16 um, for 70% at the areas expected for release 1.5 (plan, section Hand-back queues in SRAM), with the core 2.16 um inside it. Rows end at the keep-out, which is a placement blockage and an obstruction on M1 to M7. The placer keeps its cells out of a 5 um square under the keep-out's south-west corner (a soft blockage, so that the taps stay), because every route between the cells east of C3 and the rest turns round that corner (run sram-4). The bank SRAMs are placed in R0 in six slots along the north edge, each flush with the east side of its slot, so that the channel on its west side holds the interface registers. The snap of the top macros to the rows leaves a sliver of rows above each one's halo, which a soft blockage keeps free of the placer's cells. The four queue SRAMs are placed in R0 in the logic band, each centred about 3 um east of where run sram-1 placed its queue's cells, so that their pins on the west edge face the queue, and moved to the nearest M9 strap pair and below the macro band. Walker 2's sits lower, out of the strip under the macro band (run sram-2). Pins are on M4 and M5: the decision and implication ports on the west edge beside the logic band, and the load port, APB, test ports and ``rst_n`` on the south edge, with ``clk`` in its middle. Their places are frozen at those of release 1.0, which the chip was built around: the floorplan stage places every signal pin from the pin table ``flow/pins.tsv``, which ``scripts/freeze_pins.py`` wrote from release 1.0's floorplan (``make freeze-pins``), and it stops on a port that the table lacks or a name that is no port. Until then the stage placed the pins anew in every run within their edge spans, so the gated netlist of release 1.1's first runs had moved 360 of the 425 signal pins, by 7.7 um on average and up to 68.6 um (``ld_addr[7]``); the frozen table puts them back. The floorplan check holds every pin to the table. The outline's table, ``flow/pins_sram.tsv``, is written by ``make pin-table`` (``scripts/derive_pins.py``) from the released table: each pin keeps its edge, layer and order, its centre moves in proportion to the edge's length and is snapped to its layer's track, and pins closer than the released table's 0.096 um are pushed apart to it. The floorplan check also holds the pins to the released table's order along each edge, and to their layer's tracks, at least two tracks apart.

Scan
----

The floorplan stage swaps every flop but the synchronizer stages for its scan twin. Synchronizer stages are found by structure: a first stage takes its data straight from a flop of another clock domain, and a second stage from a first stage. A flop behind a clock gate is never taken for one, because a synchronizer samples in every cycle. After the first global placement the flops are stitched into 16 chains: the die is cut into tiles of equal flop count, and each chain runs a serpentine through its tile. The flops behind one clock gate take consecutive places, since a shift from one branch of the clock tree to another needs hold buffers, and each gate's part of a tile is ordered as one place at the centre of its flops.

Power grid
----------

================= ============================================ ===========================================
Layer             Shapes                                       Connection
================= ============================================ ===========================================
M1, M2            followpins of 0.018 um                       M1 to M2 and M2 to M5
M5                straps of 0.12 um, pitch 10.8 um             to M6; over each SRAM at a pitch of 2.16 um, to its M4 rails
M6                straps of 0.288 um, pitch 10.8 um            to M9 by a stack of two cut columns
M6, queue SRAMs   straps of 0.288 um, pitch 4.32 um            to the SRAM's M5 straps and the M9 pair above
M8, M9            straps of 1.6 um, pitch 21.6 um              to each other; block supply pins on M9
================= ============================================ ===========================================

M6 and M8 both run east to west, so M6 reaches the top straps through a stack up to M9. With more than two columns of cuts its M7 landings are wider than M7's limit of 0.64 um. A queue SRAM is 11.2 um tall and would meet only one or two core M6 straps, so its macro grid adds M6 straps of its own, three pairs across it, and the floorplan places it under an M9 strap pair (plan, section Hand-back queues in SRAM). With five pairs its drop was 5.9 mV (run sram-1), and they took a third of the tracks of M6, the one layer that crosses the macro from east to west (run sram-2).

Clock tree
----------

``clk`` is buffered from the middle of the south edge with LVT buffers (BUFx4 to BUFx16f), aiming at 50 ps of slew at the register clock pins. Clock wires are estimated on M5 and routed on M4 to M7 only, so that the routed tree keeps the resistance that the tree builder assumed. Routed on M2 and M3, the long gated nets of the compact outline came out some 50 ps later than estimated (run compact-2). The tree reaches the 479 clock gates and the ungated flops, and balances the branch behind each gate, a register group or one SRAM's clock pin, against the ungated flops, so every gate is tapped earlier by its own delay and that of its subtree. Before the tree, in the placement stage, each gate is moved to the centre of the clock pins that it drives and legalized there, and each SRAM's gate to the macro's clock pin, west of its halo. The global placer had left the gates 14 um from that centre on average and up to 107 um, and after the move they sit within about 1 um of it (``5_place_gates.rpt``). The stage reports the registers and buffers behind each gate (``6_cts_gates.rpt``) and the worst enable paths into the gates (``6_cts_enables.rpt``), which are timed against the earlier clock at the gate. The ``pclk`` tree is built behind the test clock mux.

The tree builder balances a gate's branch only coarsely and takes no latency target on a pin. After the tree, the mean arrival of each gate's leaves is compared at SS with that of the ungated registers of ``clk``. A gate whose leaves arrive more than 20 ps late (``GATE_BALANCE_PS``) has its clock input moved up to the input net of the tree buffer that drives it, at most twice, and a gate whose leaves arrive more than 20 ps early gets a BUFx2 on its clock input, at most three times, each step measured before the next (``6_cts_balance.rpt``). The global routing stage does the same on the routes' parasitics, before its repair (``7_route_balance.rpt``). ``make clock-arrivals ARRIVAL_STAGE=STAGE`` measures a stage's layout in one session a corner and gives the mean arrival of gated and ungated leaves by unit at SS and FF, and every gate more than 20 ps from the ungated mean.

After the tree the constraints are read again, so that the port budgets count from the tree's mean arrival. From here on the functional mode is timed at the slow and fast corners, and the shift mode in two scenes of its own, so that repair also mends hold on ``scan_en`` and removal at the reset synchronizers, which the functional mode holds still. Hold is repaired with a margin of 10 ps.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, with M1 for pin access. The global router keeps half of M2's tracks and 30% of M3's in reserve, 5% of M6's and 15% of the other layers above (``ROUTE_RESERVE_M2``, ``ROUTE_RESERVE_M3``, ``ROUTE_RESERVE_M6``, ``ROUTE_RESERVE_UPPER``). M6 keeps less because the router already takes its power straps off its tracks, 7.5% of them, and with 15% on top it was the layer that ran over capacity (run speed-2). Every run is judged by one measure of congestion: the gcell edges over capacity that the global router reports after its repair, before detailed routing, and the tracks over (``reports/7_route_congestion_repaired.rpt`` lists them). The repair on the global routes runs its setup pass only when a path fails, because on met paths that pass resized 16,767 cells for area and threshold voltage and moved their pins under the routes, which doubled the edges over (runs sram-3 and sram-4). Hold and electrical repair always run. The routed design is repaired once more on extracted wires, because the estimates before routing miss short paths from the ports by tens of picoseconds, and the nets that the repair changes are routed again. Filler cells follow the routing. The kit's antenna rules are empty, so the antenna check finds nothing, and no metal fill is inserted, as the kit's flow inserts none either.

ECO
---

A functional change after a release can be laid out as an ECO on the release's routed layout, so that the placement, the clock tree and the wires of everything that the change leaves alone stay as they were. Release 1.2 was made so, on release 1.1's layout, and its patches are folded into the RTL of release 1.3. The RTL change is a patch in ``eco/``, applied to a copy of the RTL (``make eco-src``). ``make eco`` builds the release's layout in ``build/flow``, synthesizes the copy with the same script and settings into ``build/eco/flow``, changes the base's routed database there in the stages below, and streams the result to ``9_final.gds``. ``eco/`` holds no patch now.

=============== ======================= ==========================================================================
Stage           Result                  Work
=============== ======================= ==========================================================================
compare         ``eco_compare/``        both syntheses compared register by register; the points that differ
target netlist  ``eco_netlist.v``       the base's routed netlist with those points' cones from the new synthesis
eco_place       ``8_eco_netlist``,      netlist change, spare cells, legalization of new cells, incremental global
                ``8_eco_place``         routing of the changed nets, repair of slew, capacitance and setup
eco_route       ``8_eco_route``         detailed routing of the nets left open
eco_repair      ``8_repair``            setup and hold repair on extracted wires (the flow's own repair)
final           ``9_final``             filler cells, final DEF and netlist, timing on extracted wires (``flow/finish.tcl``)
=============== ======================= ==========================================================================

The changed registers are found by the equivalence checker, not by comparing the two netlists' structure, because synthesis rebuilds the logic of unchanged registers too: a structural comparison of one small patch marked 17,912 of about 49,000 register, macro and output inputs as changed. The checker pairs the registers by name and sweeps every input of a register, clock gate or macro and every output once, and a point that it leaves open counts as changed. A register that only one synthesis has becomes a free input of both copies, and synthesis can name a register's reset or enable kind differently in the two runs (``u_regs.armed$_SDFFE_PP0P_`` became ``$_DFFE_PP_``), so each register keeps the name that it has in the base. ``scripts/eco_netlist.py`` then writes the target netlist: each changed point takes its cone from the new synthesis, a net whose cone is the same in both syntheses is taken from the base, and gates left without a load are swept. The clock of a register is compared by structure. An added flop becomes the scan twin of its synthesized cell, is hung on the leaf net of its clock gate's tree nearest to the cells that it connects, and is stitched into the chain after the nearest flop on that leaf, so a chain grows by one flop for each flop added near it (four flops added by a trial patch left the chains at 1,455 to 1,457 flops).

The layout stages lock every cell of the base before the netlist changes, so that legalization and repair move only the cells that the change adds, and the fillers are taken out until the final stage lays them again. The netlist change keeps every cell and wire that still serves and leaves the new cells near their loads. They are legalized at once, because the spare cells' script (``flow/spares.tcl``), sourced next where the base layout holds no spares, checks the supplies of every cell. The changed nets are then routed globally into the existing routes. Repair of setup on the global routes follows, since the change can lengthen paths by hundreds of picoseconds, and hold is repaired only on extracted wires after detailed routing, where the flow's own repair keeps a round only if it gains. Pins are not touched.

A stage of the flow never runs in ``build/eco/flow``, where it would place the patched netlist anew over the ECO's layout. Targets that read the layout there (``views``, ``timing-model``, ``gds``, ``scan-sim``) are run with ``make -o build/eco/flow/final.stamp FLOW_DIR=build/eco/flow DESIGN_JSON=build/eco/src/design.json``. Without the ``-o`` the make stops at a guard. ``make eco-check`` runs the flow's own checks on the ECO's layout so, with the bad inputs of the abstract, timing model and ECO equivalence checks.

The routed netlist of the ECO is proved equal to the patched RTL in two steps (``make eco-equivalence``): against the new synthesis register by register, then that synthesis against the RTL with its own hints. On release 1.2's ECO the direct proof of ``make equivalence-final`` ended undecided after its budget of 600 s, since the ECO's logic is mostly the base synthesis', which the new synthesis' hints do not describe. The first step must refuse a copy of the routed netlist in which one gate ahead of ``g_bank[0].u_watch_bank.burst_slot[0]`` is turned from NAND2 into NOR2 (``tests/cases/eco_netlist_bad.py``), and must name that register.

Spare cells
~~~~~~~~~~~

The placement stage places spare cells with ``flow/spares.tcl`` after the clock gates are set beside their flops, before the clock tree, so that their tie nets route with the block. An ECO on a layout without spares places them after its netlist change, on the routed database with the filler cells removed. The core is cut into tiles of at most ``SPARE_PITCH`` on a side (29 um), 8 columns by 6 rows, and each tile holds one cluster at its centre, or at the free point of the tile nearest to the centre where an SRAM with its halo or the keep-out covers it. A tile with no free point takes the free point nearest its centre within half a tile around it, as the tile beside C3 and under the keep-out does. The script stops if any point of the standard-cell area lies more than 25 um from a cluster point. The cells are set around the point and legalized with every other cell locked, and each locked cell then gets its own status back, so no other cell moves. The count, pitch, contents, area and reach are written to ``reports/spares.rpt``. The floorplan check and the chain trace take the flops that match ``SPARE_PATTERN`` (``spare_*``) as spares, and pass them off the chains only while their clock, data and scan inputs are driven by a tie cell (Integration notes, section Spare cells).

Checks of the flow's own
------------------------

================================= ===============================================================
Check                             Holds
================================= ===============================================================
``scripts/check_floorplan.py``    the outline, utilization from 4 points below its target (52% or 70%) up to its ceiling (65% or 76%), keep-out free of cells and of M1 to M7 shapes, pin edges and layers, every signal pin at its place in the pin table, on its layer's tracks, two tracks apart and in the released order along its edge, macro orientation and halos, supply pins on M9, signal wires on M1 to M7, chain count and balance
``scripts/audit_cells.py``        no removed cell of any rule, clock, hold and tie cells included, and SLVT share at most 35%, reported to ``reports/audit.txt``
``scripts/check_abstract.py``     abstract outline and pins equal to the final DEF, pins on their edge and layer, M1 to M7 obstructed over the outline less the keep-out and open over it, an overlap shape of that outline, no GDS shape below M8 in the keep-out, the supply pins' M8 equal to the GDS's and on the right net, no obstruction above M7
``make timing-model``             the timing models against the routed block's own port timing at the slow and fast corners, within 10 ps or 5%
``make scan-sim``                 every chain shifts a pattern from ``scan_in`` to ``scan_out``
``make reset-sim``                no control output unknown after both resets, in four states
``make equivalence-final``        the routed netlist equals the RTL
================================= ===============================================================

``make signoff`` runs the sign-off command and these checks on the final layout, with the bad inputs that the abstract and timing model checks must refuse (``make check-abstract-bad``, ``make test-timing-model``).
