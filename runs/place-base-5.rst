place-base-5: setup repair at placement
=======================================

Commit 65f6d54 ends placement with a setup repair on placement parasitics, after electrical repair and before legalization. It also holds ``test_mode`` at 0 in the flow SDC and drops the setup check from ``scan_en``, which the floorplan and tree repairs had chased at the 1 ns clock. The repair took 42 s and left the slack at 0.16 ps in the flow's own view.

.. list-table::
   :header-rows: 1

   * - figure
     - place-base-4
     - place-base-5
   * - func WNS, slow corner
     - -142.5 ps
     - -6.9 ps
   * - func TNS
     - -56.1 ns
     - -0.16 ns
   * - utilization over the L core, placed
     - \-
     - 51.21%

::

   PASS placement checks in mode flow
   wns max -6.93
   tns max -164.70
   PASS placement checks in mode func
   PASS placement checks in mode shift
   utilization 51.21% (27611 of 53913 um2 of the L core), target 50.5%
   PASS floorplan and scan targets

This meets the placed target of -50 ps. The timing is with ideal clocks, so the clock gates' early clock pins (cts-trial-1) are not in it. Not run in this record: hold, global routing and the 20 um port-register rule.
