Interface
=========

The engine is seen through four ports and two clocks. The search controller sends commands on the decision port and reads implications, conflicts and markers on the implication port. The chip's DMA fills the clause and watch memories through the load port while the engine is in the load state. Control, status and counters are read and written over APB. Every port but APB is in the ``clk`` domain.

Ports
-----

=============== ===== ======= ===============================================
Port            Dir   Width   Description
=============== ===== ======= ===============================================
clk             in    1       core clock, 850 MHz
rst_n           in    1       core reset, active low, asynchronous assertion
pclk            in    1       APB clock, 100 MHz, asynchronous to ``clk``
presetn         in    1       APB reset, active low, asynchronous assertion
dec_valid       in    1       decision command valid
dec_ready       out   1       decision command accepted when both are high
dec_data        in    32      command (see Commands)
imp_valid       out   1       implication beat valid
imp_ready       in    1       implication beat accepted when both are high
imp_data        out   128     four 32-bit lanes (see Lanes)
ld_valid        in    1       load beat valid
ld_ready        out   1       load beat accepted when both are high
ld_addr         in    12      load target, bank and row (see Load port)
ld_data         in    128     row data
psel            in    1       APB select
penable         in    1       APB enable
pwrite          in    1       APB write
paddr           in    12      APB byte address, bits 1:0 ignored
pwdata          in    32      APB write data
prdata          out   32      APB read data
pready          out   1       APB ready
pslverr         out   1       APB error
test_mode       in    1       0 in functional use; 1 runs the APB side on ``clk`` and ignores ``pclk``; changes only while both resets are asserted or both clocks are stopped
scan_en         in    1       0 in functional use
scan_in         in    16      scan chain inputs
scan_out        out   16      scan chain outputs
=============== ===== ======= ===============================================

All valid/ready ports transfer on a rising edge of ``clk`` at which both valid and ready are high. A sender must not lower valid or change data until the transfer happens, and valid must not depend on ready. The engine keeps the same rule on the implication port.

The decision, implication and load ports have a register at the pin on both sides, so a command reaches the trail two cycles after its transfer, at the earliest.

Encoding
--------

``NUM_VARS`` is the number of variables, fixed when the engine is built, from 640 to 1,024. The default build has 640, and the configuration register gives the value. A variable is a 10-bit index below ``NUM_VARS``.

================ ======= ==================================================
Item             Bits    Fields
================ ======= ==================================================
literal          11      ``[10]`` neg, ``[9:0]`` variable
clause pointer   10      ``[9:8]`` clause bank, ``[7:0]`` row
watch slot       9       ``[8:1]`` watch row, ``[0]`` half; 0 means none
================ ======= ==================================================

A literal is true when its variable is assigned and the variable's value differs from neg, false when assigned and equal to neg, and unassigned otherwise. The bank of a literal is ``literal[1:0]``, so both literals of a variable live in one bank. Within its bank a literal has the head index ``h = {variable[9:2], neg}``.

Clause memory
~~~~~~~~~~~~~

Each bank has a 256 x 128 clause memory. A clause fills one row.

=========== ==================================================================
Bits        Field
=========== ==================================================================
11k+10:11k  literal slot k, for k from 0 to 10
124:121     length, from 2 to 11
127:125     reserved, written 0
=========== ==================================================================

Slots 0 and 1 hold the two watched literals. Slots at or above the length are ignored. The engine rewrites a row only to swap a watched slot with a candidate slot.

Watch memory
~~~~~~~~~~~~

Each bank has a 256 x 64 watch memory. The low ``HEAD_ROWS`` rows hold the list heads of the bank's literals, seven to a row, and the other rows hold watch entries, two to a row.

=========================== ========================== ========== ==========
Item                        Rule                       640 vars   1,024 vars
=========================== ========================== ========== ==========
literals per bank           ``NUM_VARS / 2``           320        512
``HEAD_ROWS``               ``ceil(NUM_VARS / 14)``    46         74
entry slots per bank        ``2 * (256 - HEAD_ROWS)``  420        364
reserve per bank                                       72         72
usable entries per bank     slots less the reserve     348        292
usable clauses, four banks                             696        584
=========================== ========================== ========== ==========

The usable entries are the most that any database may load into a bank. Relinks drift more entries into a bank the wider the clauses, so the load program loads fewer entries a bank as the widest clause grows. The limits below come from the drift that the cycle model measures on random databases solved with the lowest free variable decided first (Integration notes, section Loading wide clauses), and they guarantee nothing. A database whose relinks gather in one bank can meet no space within them, and the engine then stops with the ERROR lane (section Lanes).

========================================================== ========== ==========
Database                                                   640 vars   1,024 vars
========================================================== ========== ==========
clauses of two and three literals                          341        285
clauses of 4 or more literals, 6 or more variables a bank  291        235
clauses of 4 or more literals, 3 to 5 variables a bank     266        210
banks of fewer than 34 variables whose counts differ       236        180
========================================================== ========== ==========

The head of the literal with head index h is in row ``h / 7``, bits ``9j+8:9j`` with ``j = h mod 7``. It holds the watch slot of the list's first entry, or 0 for an empty list. Bit 63 of a head row is 0.

A watch entry fills one half of an entry row, bits ``32*half+31:32*half``.

=========== ==================================================================
Bits        Field
=========== ==================================================================
10:0        blocker literal
20:11       clause pointer
29:21       next watch slot, 0 at the end of the list
30          reserved, 0
31          in use, 1 for a live entry
=========== ==================================================================

The reserve is kept for the drift of entries between banks that relinks cause. It covers the measured drift of 3-literal databases at the usable entries, but not the drift of wider clauses, for which the load program loads fewer entries a bank (Integration notes, section Loading wide clauses). Its size is derived in the plan, section Capacity.

Load port
---------

The load port is open only in the load state, which every core reset enters. ``ld_ready`` is low in every other state.

=========== ==================================================================
ld_addr     Target
=========== ==================================================================
11:10 = 0   clause row ``ld_addr[7:0]`` of bank ``ld_addr[9:8]``, from ``ld_data[127:0]``
11:10 = 1   watch row ``ld_addr[7:0]`` of bank ``ld_addr[9:8]``, from ``ld_data[63:0]``
11:10 = 2,3 none: the beat is accepted and dropped, and ``STATUS.LOAD_ERROR`` is set
=========== ==================================================================

A watch beat to an entry row also sets the two slots' places in the bank's free list from their in-use bits. Entry slots that no beat has written since the core reset are free. The load program must:

- write every head row of every bank;
- give every clause of length two or more exactly two entries, one in the list of slot 0's literal with slot 1's literal as blocker, and one in the list of slot 1's literal with slot 0's literal as blocker;
- give every clause distinct variables;
- put no more than the limit of the table above for the widest clause of the database into any bank.

A later beat to the same row replaces the earlier one. The load state is left by writing ``CTRL.RUN``, which takes effect once every accepted beat has been written. If a bank then has fewer free entries than the reserve, ``STATUS.CAPACITY_LOW`` is set and the engine runs anyway. The flag compares with the reserve alone, so it does not show a database of wide clauses loaded past its lower limit.

Commands
--------

``dec_data[31:28]`` is the opcode. ``dec_ready`` is low in the load state, in the error state and while the trail's command queue is full.

====== ========= ===============================================================
Code   Command   Fields
====== ========= ===============================================================
1      ASSIGN    ``[10:0]`` literal A, ``[21:11]`` literal B, ``[26]`` B valid, ``[27]`` new level
2      UNASSIGN  ``[10:0]`` literal A, ``[21:11]`` literal B, ``[26]`` B valid
3      PROPAGATE ``[10:0]`` a literal that is true in the table
4      FLUSH     ``[15:0]`` tag
5      FENCE     ``[15:0]`` tag
others           accepted, dropped and counted in ``BAD_COMMANDS``
====== ========= ===============================================================

Unused fields should be 0 and are ignored. The fields of UNASSIGN are read as literals whose neg bit is ignored.

ASSIGN makes literal A (and B) true, and A is taken before B. At dispatch the table is written, and the negation of each newly assigned literal is queued for its walker. A literal whose variable already has the same value is ignored. A literal whose variable has the other value is reported as a CONFLICT lane with the no-reason flag, and the table is not changed. With the new-level bit set, the command waits at the head of the queue until the engine is quiescent. The controller must set it on the first ASSIGN of every decision level. Assigns of one level may overlap with the propagation of that level.

UNASSIGN waits until the engine is quiescent and then clears the table entries of its variables. It is walked by nobody.

PROPAGATE queues the negation of a literal that is already true, for example after a DEFERRED lane. A PROPAGATE of a literal that is not true is dropped and counted in ``BAD_COMMANDS``.

FENCE waits until the engine is quiescent and then sends a FENCE_DONE lane with its tag.

FLUSH acts as soon as it is accepted. Every command accepted before it and still queued is dropped, and each dropped FENCE is answered by a FENCE_FLUSHED lane, in order. An ASSIGN whose A has been dispatched is no longer queued, so its B is still written. A dropped ASSIGN, UNASSIGN or PROPAGATE is not reported, so the controller must take each one accepted since the last fence answered by FENCE_DONE as run or not run, and undo its variables with the level or send it again. Every queued implied literal is dropped. Every walker stops at the next safe point, where no relink is half done, and every hand-back is linked back into its list. The flush then sends FLUSH_DONE with its tag. Commands accepted after the flush, other than a later FLUSH, are held until FLUSH_DONE has been sent.

The engine is quiescent when the trail holds no implied literal, no literal waits for or is in a walk, no visit, insert or hand-back is in flight, no watch bank is still linking an insert that it has answered, and every lane of earlier work has left on the implication port.

Lanes
-----

Lane i of a beat is ``imp_data[32i+31:32i]``. ``imp_valid`` is high only for a beat with at least one lane that is not EMPTY.

==== =============== ==========================================================
Kind Name            Fields
==== =============== ==========================================================
0    EMPTY
1    IMPLIED         ``[10:0]`` literal now true, ``[20:11]`` reason clause
2    DEFERRED        as IMPLIED, but the trail was full, so the literal's negation is not walked
3    CONFLICT        ``[10:0]`` literal, ``[20:11]`` clause, ``[28]`` no reason
4    FENCE_DONE      ``[15:0]`` tag
5    FENCE_FLUSHED   ``[15:0]`` tag
6    FLUSH_DONE      ``[15:0]`` tag
7    ERROR           ``[3:0]`` code (1: no free watch entry), ``[5:4]`` bank of the relink's last insert answered with no space
==== =============== ==========================================================

The kind is in ``[31:29]``, and unused bits are 0.

An IMPLIED or DEFERRED literal was unassigned when the walker found its clause unit, and the table holds it from the cycle after. Every other literal of the reason clause is false under the decisions and implications sent up to and including the same beat. A CONFLICT's clause has every literal false under the same view, and its literal is the one that would have been implied. For a conflict with the no-reason flag, the literal is the ASSIGN's literal and the clause field is 0.

An implication of a variable that the table already holds with the same value is dropped and counted in ``DROPPED``. One that meets the other value is sent as CONFLICT. This holds for implications found in the same cycle too: the trail's writes have priority, then walkers 0 to 3 in order, and every later one is compared with the earlier ones of that cycle.

A marker (FENCE_DONE, FENCE_FLUSHED, FLUSH_DONE) and an ERROR lane are sent alone in lane 0 of their beat. An event never leaves in a later beat than an event that it depends on, and a marker follows every event of the work before it. The lanes of other beats can be filled in any order.

A DEFERRED literal is in the table, but nothing walks its negation until the controller sends PROPAGATE. The controller must do that, and then a FENCE, before it takes the level's propagation as complete.

Implications that leave between a FLUSH and its FLUSH_DONE are stale, but they have changed the table. The controller must record their variables and unassign them with the level that it undoes.

When a relink finds no free entry in any candidate's bank, the engine sends one ERROR lane, sets ``STATUS.ERROR`` and stops: ``dec_ready`` stays low and no fence is answered until a core reset. A watch is never dropped. A handed-back watch never meets a full bank when it stays on its literal or moves to another literal of the same bank, because both use the entry held for the hand-back.

The controller must accept implication beats without waiting for ``dec_ready``.

Registers
---------

Registers are 32 bits wide, at word addresses. Reserved addresses read 0 and ignore writes. An access takes several ``pclk`` cycles, because it crosses into the ``clk`` domain and back.

======= ============= ==== ==========================================================
Address Name          Type Description
======= ============= ==== ==========================================================
0x000   CTRL          W    ``[0]`` RUN: leave the load state; ``[1]`` CLEAR: clear the counters. Reads 0.
0x004   STATUS        R    ``[0]`` LOAD, ``[1]`` RUNNING (outside the load state, the error state included), ``[2]`` QUIESCENT (0 in the load state), ``[3]`` ERROR, ``[4]`` CAPACITY_LOW, ``[5]`` LOAD_ERROR
0x008   CONFIG        R    ``[10:0]`` NUM_VARS, ``[23:16]`` HEAD_ROWS
0x010   VISITS        R    watch entries visited, skips and hand-backs included
0x014   SKIPS         R    visits ended by a true blocker
0x018   RELINKS       R    watches moved to another literal
0x01C   IMPLIED       R    IMPLIED and DEFERRED lanes sent
0x020   CONFLICTS     R    CONFLICT lanes sent
0x024   DROPPED       R    implications dropped as already assigned
0x028   DEFERRED      R    DEFERRED lanes sent
0x02C   HANDBACKS     R    inserts handed back as visits
0x030   COMMANDS      R    decision commands accepted
0x034   BAD_COMMANDS  R    commands dropped as malformed
0x038   BUSY_CYCLES   R    ``clk`` cycles in which the engine was not quiescent
0x040   BANK_VISITS0  R    visits by walker 0; walkers 1 to 3 at 0x044, 0x048, 0x04C
0x050   BANK_FREE0    R    bank 0: ``[8:0]`` free entries now, ``[24:16]`` fewest free entries since RUN; banks 1 to 3 at 0x054 to 0x05C
======= ============= ==== ==========================================================

Bits that the table does not name read 0. A write to a register of type R is ignored. Only an access that meets a core reset ends with ``pslverr`` high, and it reads 0 and writes nothing.

Counters are 32 bits and wrap. A core reset or CTRL.CLEAR sets them to 0. STATUS.ERROR, CAPACITY_LOW and LOAD_ERROR stay set until a core reset.

A write of CTRL with RUN set outside the load state sets ``BANK_FREE[24:16]`` of every bank to the bank's free entries now, and the fewest free entries are counted from there. The write has no other effect.

In ``BANK_FREE`` an entry is in use from the insert or hand-back that takes it until the unlink or release that frees it, so the entry held for a hand-back does not count as free. The hand-back of an ordinary insert lowers the count of its bank B by one when it is decided. The way the handed-back watch ends then changes the counts as follows.

============================================= ================================================================
End of the handed-back watch                  ``BANK_FREE`` counts
============================================= ================================================================
stays on its literal                          no change
moves to another literal of B, linked         no change: the held entry is linked
moves to another literal of B, handed back    no change: the new hand-back holds the same entry
moves to a literal of another bank T          T falls by one when it takes the entry, B rises by one in the second port cycle of the release that the visit sends when it retires
============================================= ================================================================

A move within B therefore never lowers the fewest free entries since RUN.

Resets
------

======== =============== =================================================================
Reset    Minimum length  Effect of this reset alone
======== =============== =================================================================
rst_n    40 ns           ``dec_ready``, ``imp_valid`` and ``ld_ready`` fall at once. The table, trail, walkers, free lists, registers and counters are cleared, and the engine enters the load state with the loaded database invalid. APB accesses end with ``pslverr`` until the release has reached the APB side.
presetn  40 ns           ``pready`` and ``pslverr`` fall at once, and an access in progress is abandoned. A register write that was already sent to the ``clk`` domain may or may not take effect. The ``clk`` domain keeps running.
======== =============== =================================================================

40 ns covers at least three ``pclk`` edges, so the APB side sees every core reset, and 34 ``clk`` edges at 850 MHz (38 at 950 MHz). Both resets are released through two-flop synchronizers. ``ld_ready`` rises within 8 ``clk`` cycles of the release of ``rst_n``, and ``pready`` can answer the first access after the release of ``presetn``.

Requests that meet
------------------

================================================== =================================================================
Case                                               Outcome
================================================== =================================================================
two walkers fetch one clause                       the clause lock serializes them; the second reads the row after the first one's swap
two walkers imply one variable in one cycle        the first in priority writes; the others are dropped or become CONFLICT
ASSIGN and a walker write one variable in a cycle  the ASSIGN writes; the walker's implication is dropped or becomes CONFLICT
insert into the list of a literal being walked     handed back to that literal's walker as a visit, if the head was read since the literal's dispatch, and an entry of the bank is reserved for it, so its later link never meets no space; otherwise linked, and the walk sees it. With no free entry the insert is answered with no space either way, unless it brings a hand-back's entry (next row)
handed-back watch moves within its bank            the insert brings the entry held for the hand-back and takes none, so it is never answered with no space. The entry is linked into the new list, or, if that list's head was read since its literal's dispatch, the watch is handed back again with the same entry. Nothing is released, and ``BANK_FREE`` does not change
handed-back watch moves to another bank            an ordinary insert, which takes an entry of the target bank or is answered with no space; the held entry is freed in the second port cycle of the release that the visit sends when it retires
such a move and another insert, no free entry      the move is placed or handed back in its held entry; the other insert is answered with no space
held entry released as an insert needs one         the insert is answered with no space if it wins the port before the release's second cycle, and takes the entry otherwise
two relinks into one head row or entry row         serialized at the watch bank's port; both entries stay linked
load beat and command on one edge                  cannot meet: the two ports are never ready together
FLUSH and a FENCE queued before it                 the fence is answered by FENCE_FLUSHED
FLUSH while an earlier FLUSH drains                the later FLUSH acts at once and drops the commands between the two, and the earlier FLUSH is kept and sends its FLUSH_DONE first
APB write of RUN and a load beat in flight         RUN takes effect after the beat is written
APB access and a core reset                        ``pslverr``, nothing written
counter increment and CTRL.CLEAR in one cycle      the clear wins
================================================== =================================================================
