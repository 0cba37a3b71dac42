power-3: no hold branch behind a gate
=====================================

Run power-1's coverage check left 37 branches uncovered, against 3 at release 1.0, and branch coverage fell from 99.5% to 94.5%. All but two of them (35) were the hold branch of a gated register that still carried its own write condition, for example::

    rtl/bcp_walker.sv:233   else   if (handback_valid && handback_write == HANDBACK_BITS'(entry)) begin
    rtl/bcp_clause_bank.sv:439   else   end else if (read_pending) begin

The gate's enable was exactly that condition, so the register was clocked only when the condition held and the hold branch could never be taken. Synthesis still built a hold multiplexer for each such flop, which never selects. Commit fdbb3b6 drops these conditions, 35 sites in six files: each of those registers loads on every edge of its gated clock, and where several writers share a register the selection between them stays. Registers whose enable leaves a late term out keep that term as their write condition (the slot's replacement literal, the insert, clause request and event registers, and the list and chase registers of the walker). The plan's and the Microarchitecture document's sections on clock gates say so. Every bench run again printed release 1.0's figures (12 of 12 runs, each log equal to release 1.0's but for the simulator's own lines).

The coverage check alone (``signoff run --only coverage``) on this RTL gave::

    lines     99.937 % (at least 90), 1584 of 1585 covered; not rtl/bcp_trail.sv:435
    branches  99.666 % (at least 90), 597 of 599 covered; not rtl/bcp_trail.sv:435 (case), rtl/bcp_trail.sv:589 (else)

The two branches left are the default item of the trail's opcode case and a second ERROR lane in one cycle, both uncovered at release 1.0 too. The fifth-lane branch of the output queue that release 1.0 left uncovered is now covered, which the case ``five_lanes_after_stall``, added after release 1.0's run, reaches. The bench holds ``scan_en`` low in every run, so no gate is opened by the test enable in these figures. The layout of this RTL is the release layout, and its sign-off is in the record of run release-1.1.
