place-2: first placement at 640 variables
=========================================

The RTL of commit a8345ff was synthesized, floorplanned, given its power grid and scan chains, and placed with ``make place``. The die is sized from the synthesized area at 52% and came out at 246.67 x 174.96 um (1.41:1). After the scan swap and the placer's repair, the floorplan check reads 54.4% by the specification's definition, with 111,824 cells (13,629 um2) and the eight macros (8,427 um2).

================================ ==============================
Figure                           Value
================================ ==============================
synthesized cells, registers     103,449, 17,149
placed cells (taps aside)        111,949
worst setup slack, TNS           +43.0 ps, 0
utilization                      54.4%
scan chains                      16, of 1,071 and 1,072 flops
removed cells, SLVT share        0, 4.74%
equivalence with the RTL         undecided at 640 variables (proved at 1,024)
early sign-off (both modes)      PARTIAL, no failed item
================================ ==============================

The equivalence proof was undecided because a watch bank read its record of head reads past the end at 640 variables, which left an x in the reference. After the fix it passes in 18 to 24 s instead of running out its 600 s budget (record equivalence-640, section Cause).

The synthesis's own slack before any repair was -238.7 ps by ideal wires. The placer's repair resized 7,340 cells, most of them to a faster Vt, and ended with no negative slack.

Named paths
-----------

The worst assignment-table read path runs from a table flop through the read port's AND-OR tree, the polarity and compare logic into a walker's next table address, and meets with 129.5 ps to spare (arrival 975.8 ps, from ``reports/5_place_table_read.rpt``)::

    u_table.g_group[15].group_assigned[14]/QN (SDFHx1_ASAP7_75t_R)  134.8  134.8
    _122675_/Y (OAI22xp5_ASAP7_75t_R)                                 42.3  177.1
    ...
    endpoint g_bank[2].u_walker.table_address[44]                          975.8
    slack (MET)                                                            129.5

The watch SRAM next-pointer chase, from ``rd_out`` through the walker's pointer select to ``addr_in`` of the same macro, carries the 10% derate on the SRAM's clock to output and meets with 152.1 ps to spare in bank 3, the worst of the four (``reports/5_place_pointer_chase.rpt``).

Not run
-------

Clock tree, routing, hold at the fast corner, parasitic extraction and the whole sign-off run are not part of this step. The SRAMs have a typical view only, so every figure that crosses them is an estimate.
