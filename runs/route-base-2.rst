route-base-2: detailed routing to a clean layout and the GDS
===========================================================

This run took the globally routed database of route-base-1 (tree of cts-base-1, commit 39958b4, global routing settings of 4822f52) through detailed routing, filler cells, the final stage and the GDS stream with ten threads. Nothing in the database or the router's settings changed from route-base-1. The only difference is that the router was left to finish this time.

The router cleared its violations in 19 passes and 1 h 51 min. The first pass gives the same 33,969 violations as before, and the second already brings them down to 4,773. route-base-1 was stopped in that second pass, so its count did not show that the router was converging. The passes after the third are short and work on a handful of markers in a few tiles.

.. list-table:: Violations after each pass (5_2_route.log)
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 33,969
     - 32 min 48 s
   * - 1
     - 4,773
     - 37 min 19 s
   * - 2
     - 3,133
     - 22 min 43 s
   * - 3
     - 75
     - 9 min 26 s
   * - 4 to 18
     - 12 falling to 1
     - about 8 min in all
   * - 19
     - 0
     - seconds

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 954048 um.
   Total number of vias = 1165105.
   [INFO DRT-0267] cpu time = 15:54:13, elapsed time = 01:51:07, memory = 38157.79 (MB), peak = 43208.71 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Wire length by layer is M2 190,903 um, M3 337,443 um, M4 175,627 um, M5 120,918 um, M6 105,336 um and M7 23,817 um. Nothing is routed above M7. The antenna check after routing found no violation, so no repair round was needed. The final stage took about six minutes, with the GDS merge.

The router's memory rose to 43.2 GB of the machine's 47 GB at ten threads, and the stage peaked at 44.2 GB. Nothing else of size can run beside it. The next run of this size should use eight threads, which the flow's default already is.

The picture (routed.png, made by scripts/gds_image.py from the GDS) shows M2 to M7. The whole sign-off run on this layout is signoff-base-2.
