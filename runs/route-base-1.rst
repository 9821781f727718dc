route-base-1: global and detailed routing of the first full pass
================================================================

This run took the tree of cts-base-1 (commit 39958b4, global routing settings of 4822f52) through global routing and into detailed routing, with ten threads. Global routing ran without repair.

Global routing took 8 min 45 s, 5 min of it in pin access, and ended with no overflow. Usage is highest on M2 and M3.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1086175        387239           35.65%             0 /  0 /  0
   M3             1485754        569262           38.31%             0 /  0 /  0
   M4             1140996        258177           22.63%             0 /  0 /  0
   M5             1228516        217758           17.73%             0 /  0 /  0
   M6              917837        183744           20.02%             0 /  0 /  0
   M7              925711         41852            4.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1151255 um

Detailed routing did not converge in the time we had. The first pass took 29.7 minutes and left 33,969 violations, two thirds of them on M2, and the router's memory rose to 40 GB of the machine's 47. The second pass had worked through 40% of the die in 16 minutes with 25,815 violations when it was stopped.

::

   [INFO DRT-0199]   Number of violations = 33969.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   1629      0    402      0    188      0     19      0      5      0      0
   Metal Spacing      153      0    848      0   2029      0    406      0    216      0      8      0      3
   Recheck             37      0   5659      0   3660      0    872      0    184      0     50      0      3
   Short                0      1   3327    149   1040     22    329     26    184     16    125      2     15
   eolKeepOut           0      0   9262      0   1409      0    874      0    111      0     18      0      0

The marker places were not read before the run was stopped, so the cause is not settled. Global routing used only a third of M2, which points at pin access in crowded rows rather than at routing demand. The rows were at 51% before the tree, and the tree and its repair added about 9,500 cells, 995 tree buffers and 8,466 hold buffers among them, which the repair put beside the registers it delays. The hold buffers follow from the spread of clock arrivals that cts-base-1 shows. The next pass needs a tree with less spread (cts-trial-2), so that far fewer hold buffers are needed, and a look at the marker places before detailed routing is started again.

To let the whole sign-off run once on this revision, the final stage was run on the globally routed database with detailed routing skipped (run signoff-base-1). That database has no signal wires, so its routing, parasitics, DRC and LVS results say nothing about the real layout.

The hold-buffer figure above is the repair's own count. The database holds 16,347 hold buffers (cts-base-1, counted later).
