Runs
====

One row a run that reached a stage. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, by ideal clocks before the tree. Area is the placed standard-cell area without the macros (8,427 um2). Stages not reached are left empty.

========== ======== ========= ============== ========= ======= ======== ========== ========= ====================
Run        Commit   NUM_VARS  Stage reached  WNS (ps)  TNS     Hold     Overflow   DRC       Cells, area (um2)
========== ======== ========= ============== ========= ======= ======== ========== ========= ====================
place-1    2117854  1,024     placement      +28.6     0       not run  not run    not run   127,178 synth, 13,880
place-2    a8345ff  640       placement      +43.0     0       not run  not run    not run   111,949 placed, 13,629
========== ======== ========= ============== ========= ======= ======== ========== ========= ====================

Records
-------

- ``area.rst``: the first synthesis at 1,024 variables, the choice of 640, and the cuts that took the block from 126,000 to 103,000 synthesized cells.
- ``place-2.rst``: the first placement of the merged RTL on the planned floorplan, with its worst paths.
- ``equivalence-640.rst``: why the proof of the placed netlist at 640 variables was undecided, the fix in the watch bank's record of head reads, and the proof times before and after.
