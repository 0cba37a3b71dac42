equivalence-640: the placed netlist at 640 variables
====================================================

The netlist after global placement was proved equal to the RTL at 640 variables (``make equivalence``) once the watch bank's record of head reads was read within its bounds. On commit 7c26694 the same proof had ended undecided after 519 s of its 600 s budget, while the flow at 1,024 variables was proved in 28 s. The job itself is unchanged: ``scan_en`` is held at 0, the scan outputs are left out on both sides, both clocks are named, and the budget stays at 600 s.

Cause
-----

A watch bank looks up its record of head reads one cycle ahead, with the 9-bit head of the insert that will lead its queue. The record holds ``NUM_VARS / 2`` entries, 320 at 640 variables, so heads 320 to 511 were read past its end. Such heads belong to variables at or above ``NUM_VARS``, which the interface excludes, but the proof takes every input value and the clause memories can be loaded with any literal. The reference therefore held an x on every bank's ``lookup_record``, which synthesis filled with values of its own, and the checker found no relation between the registers of the two designs within its budget. At 1,024 variables the record has 512 entries and the read stays in range.

Three observations point to this read. Synthesis warned of one read past an array's end, this one, and only at 640 variables. The unchanged netlist was proved in 21 s when the reference's x was taken as any value, a setting that weakens the claim and that the job does not use. The 58 registers of the reference without a partner are constant bits (among them bits of the trail's lane data) and number 58 at 1,024 variables too, where the proof passed. The open points of the report (``dec_ready``, ``imp_valid``, ``ld_ready`` and about 2,000 more) followed from the missing relation rather than from a fault at those outputs. The report's lines stand in Tools, section Notes.

Fix
---

The record is read through a 512-bit copy whose bits above the last head are 0, so a head past the last reads as never visited. The lookup is unchanged for every variable below ``NUM_VARS``, and at 1,024 variables the copy is the record itself. No flop is added.

================================================ ====================== ======================
Figure, 640 variables                            Before (7c26694)       After (6daf96e)
================================================ ====================== ======================
synthesized cells, registers                     104,604, 17,149        103,502, 17,149
worst setup slack of synthesis (ideal)           -210.7 ps              -302.5 ps
worst setup slack and TNS after placement repair +44.8 ps, 0            +50.1 ps, 0
placed area with the macros                      22,311 um2             22,318 um2
proof after global placement                     undecided after 519 s  proved in 18 to 24 s
proof after detailed placement                   not run                proved in 18 s
proof after global placement at 1,024 variables  proved in 28 s         proved in 23 s
flow from synthesis through the proof            about 11 min           66 s
testbench runs                                   12 of 12 pass          12 of 12 pass
four-state testbench runs                        not repeated           12 of 12 pass
mutants caught (all, control)                    27 of 30, 15 of 20     27 of 30, 15 of 20
================================================ ====================== ======================

Before repair, the lookup of bank 1 is now the worst endpoint of synthesis (-302.5 ps by ideal wires, from the relink crossbar's turn register). The placer's repair closes it, and the worst slack after repair is 5 ps better than before. The proof times were taken with four threads.

Not checked
-----------

No netlist has been routed yet, so the routed proof is still to come. The proof after detailed placement was run by hand with the same job, since no target runs it.
