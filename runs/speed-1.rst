speed-1: release 1.2's design at 950 MHz, every layer built anew
=================================================================

The RTL, bench and design description of release 1.2, folded in at commit 97a7f64, were synthesized, placed, clocked and routed with the core clock at 1052.6 ps by ``make gds``. The constraints and flow settings were those of commit 0f31d7b, whose functional SDC differs only in that it reads the period from ``BCP_CLK_PERIOD_PS`` without first testing that the variable is set. Spare cells were not yet placed by the flow and the tree had no balancing step. Figures are by ideal clocks up to placement, by propagated clocks on the flow's own extraction after routing, and from ``signoff run signoff/bcp_engine_950.toml --only placement,slack,power`` for the routed layout.

Path profile at placement
-------------------------

``flow/path_profile.tcl`` lists every ``clk`` endpoint with less than 5% of the period (52.6 ps) of setup slack, and ``scripts/path_profile.py`` groups them by unit and register. After global placement and before any repair, 217 endpoints fail and 139 more lie within 5%. The twelve worst groups are these (``reports/4_place_global_profile.rpt``):

==================== ====================== ========== ======== =========
Unit                 Register group         Endpoints  Failing  Worst
==================== ====================== ========== ======== =========
walker               ``address_q``          75         72       -179.8 ps
implication output   ``out_data``           77         44       -143.5 ps
watch bank           ``state``              1          1        -110.6 ps
walker               ``slot_state[0]``      9          4        -98.8 ps
walker               ``test_literal``       11         3        -85.8 ps
implication output   ``skid_data``          42         26       -84.9 ps
walker               ``slot_state[3]``      5          4        -73.1 ps
walker               ``slot_state[2]``      4          4        -64.4 ps
walker               ``slot_state[1]``      6          4        -62.1 ps
walker               ``local_op``           16         10       -56.8 ps
walker               ``slot_state[5]``      6          3        -53.1 ps
walker               ``waiting_literal``    4          3        -50.5 ps
==================== ====================== ========== ======== =========

The rest are the other walker slot states, the walkers' ``clause_request``, ``slot_busy`` and ``handback_count``, the watch SRAMs' address pins (-50.2 ps, the pointer chase), a watch bank's ``last_valid``, and, within 5% but passing, the walkers' ``insert``, the assignment table's ``group_value`` and ``group_assigned``, and the watch banks' ``free_count``, ``entry_kind``, ``lookup_record`` and ``last_row``.

The placement stage's repair left no endpoint failing and 7 within 5% (``reports/5_place_profile.rpt``): six of the walkers' ``waiting_literal`` from +43.4 ps and one ``local_op`` at +49.8 ps. The worst path into a watch SRAM's chip enable starts at the bank's queue head (``g_queue[0].source``), passes the walker's reserved-slot select and the bank's port decision in 17 levels, and arrives at 816 ps with +151.6 ps of slack.

Routed
------

The tree had a latency of 273 to 312 ps and 39 ps of skew by its own estimate. Global routing left 44 gcell edges over capacity by 45 tracks before repair and 24 edges by 24 tracks after it, one track each, 19 of them along x = 121.4 um between y = 66.7 and 85.5 um, where walker cells meet the clause banks' interface. Detailed routing ended clean. Worst slack at SS on the flow's extraction, by path group:

================================================= ========= ====================================================================
Group                                             Slack     Worst path
================================================= ========= ====================================================================
into the walkers                                  +21.5 ps  walker 2 ``slot_state[7][1]`` to ``waiting_literal[6]``
into the watch banks                              +23.3 ps  bank 3 ``g_free[121].available`` to ``allocate_kind[1]``
implication output                                +49.7 ps  ``buffer_read[1]`` to ``buffer_read[4]``
clock gate enables                                +56.1 ps  walker 2 ``queue_read[0]`` to bank 2 ``u_last_gate``
walkers' ``address_q``                            +63.5 ps  clause bank 2 ``output_valid[0]`` to walker 3 ``address_q[17]``
assignment table read                             +64.4 ps  ``g_group[13].group_assigned[26]`` to walker 0 ``address_q[36]``
queue head to the watch SRAM's chip enable        +103.4 ps bank 1 ``g_queue[0].source[1]`` to its ``u_ram/ce_in``
clause SRAM inputs                                +111.7 ps clause bank 3 ``g_fetch[0].row[0]`` to its ``u_ram/addr_in[7]``
pointer chase, watch SRAM output to its address   +171.4 ps bank 1 ``rd_out[12]`` to ``addr_in[3]``
================================================= ========= ====================================================================

The sign-off run (placement, slack and power only) gave:

=============================== =======================================================
Figure                          Value
=============================== =======================================================
setup slack, ``clk`` at SS      +33.8 ps, walker 2 ``slot_state[7][1]`` to ``waiting_literal[6]``
next paths                      +34.7 ps (``waiting_literal[4]``), +36.1 ps (bank 3 ``allocate_kind[1]``), +37.2 ps (walker 1 ``slot_state[0][1]``)
hold slack                      +11.9 ps at FF
power on the workload           55.08 mW at 950 MHz (46.50 mW in the SRAMs)
placed cells, cell area         130,608, 17,362 um2
utilization                     58.9%
SLVT share                      5.68% (cell audit of the final netlist)
=============================== =======================================================

On the worst path the launching register is clocked at 305.6 ps (late) and the capturing one at 237.0 ps (early). Both are ungated. Their late arrivals differ by 24 ps, and on-chip variation over the unshared part of the tree takes the rest. The timing models checked against this layout agreed within 0.49 ps.

Clock arrival by unit
---------------------

Mean late arrival of the gated and ungated register and SRAM clock pins of ``clk`` by unit (``make clock-arrivals``, one corner a session, extracted):

==================== ======= ============ ============ ================
Unit                 Corner  Gated        Ungated      Gated - ungated
==================== ======= ============ ============ ================
walkers              SS      297.5 ps     295.3 ps     +2.1 ps
watch banks          SS      293.1 ps     291.6 ps     +1.4 ps
clause banks         SS      299.2 ps     299.3 ps     -0.1 ps
assignment table     SS      301.5 ps     300.6 ps     +0.9 ps
trail                SS      289.8 ps     296.9 ps     -7.1 ps
implication output   SS      297.1 ps     298.3 ps     -1.2 ps
registers            SS      288.4 ps     289.6 ps     -1.3 ps
all                  SS      296.3 ps     295.1 ps     +1.3 ps
all                  FF      172.5 ps     171.2 ps     +1.2 ps
==================== ======= ============ ============ ================

Of the 595 gates, three have leaves more than 20 ps ahead of the ungated mean at SS (``u_regs.g_least[3]`` by 25.9 ps, walker 1's ``u_list_gate`` by 25.6 ps and walker 2's ``g_handback[13]`` by 21.5 ps), and none at FF. Walker 3's ``u_local_gate``, 51 ps early in release 1.1's tree, is within 0.4 ps of the mean here.

Not run
-------

The whole sign-off run, DRC, LVS, IR drop, the scan and reset simulations and the equivalence proofs were not run on this layout. The SRAMs have a typical view only, so every figure that crosses them is an estimate.
