route-eco-4: a small second ECO pass on the base with an incremental route (stopped)
===================================================================================

A fourth attempt at the base's hold and slew misses, which only placed cells take: on route-eco-1's
layout and the parasitics of its whole run, ``make eco-repair`` then ``make eco-finish`` with
``PTE_FLOW_VARIANT=base_eco PTE_ECO_INCREMENTAL=1`` (scripts of commit 3795f38): the same
swaps as route-eco-3, then buffers where misses were left, the nets of every cell within 4 um of a
changed one freed, and flow/eco_route.tcl routing only those, with the rest of the wiring kept.

The repair
----------

::

   ECO after the threshold-voltage swaps: 64 cells swapped, setup 4.381051094979147 hold -5.272532431739715 slew 19 capacitance 0
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   ECO split: net net14519 with 85 loads into 3 groups
   [INFO RSZ-0046] Found 54 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 65 hold buffers.
   [INFO RSZ-0098] No setup violations found
   worst slack max 4.38
   worst slack min 10.01
   ECO: 71 cells added, 71 cells new, resized or moved
   ECO: 14553 nets to route again within 4.0 um of the changed cells

In its own view (the sign-off parasitics, new nets without them) the pass met setup (+4.4 ps) and
hold with its 10 ps margin, and left no pin over the slew limit.

The route
---------

::

   ECO: 14513 signal nets to route, every other wire kept
   [INFO DRT-0199]   Number of violations = 19742.
   [INFO DRT-0267] cpu time = 04:55:20, elapsed time = 00:39:26, memory = 34391.62 (MB), peak = 36870.61 (MB)

The router's first pass over the freed nets took 39 min (45 min with pin access) at eight threads,
peaked at 36.9 GB, and left 19,742 violations, about two thirds of what a route from the start
leaves (30,426 in route-eco-1). No DRT-1231 stop came. The run was stopped 10% into the second pass,
since at that rate it would have ended at about the time of a route from the start (2 h 09 min)
and held the machine's memory from the final revision's sign-off run. Nothing of it was signed
off. The reach of 4 um is what the route-base-5 stop called for (two register pins 3.2 um from the
nearest changed cell); with 71 changed cells it freed 16% of the design's nets. A smaller reach
was not tried. make signoff keeps the swap-only second pass (route-eco-3).
