outline-final-1: the final revision's outline
=============================================

The final revision (prefetch patch applied to a copy of the RTL, eco/) was synthesized with the flow of commit 65f6d54 and taken through the floorplan stage at two sides, four threads each. Only the floorplan stage was run: macro placement by query, pins by interface, taps and the power grid. No cell of the final revision was placed.

.. list-table::
   :header-rows: 1

   * - figure
     - base (place-base-5)
     - final
   * - cells at synthesis
     - 89,409
     - 96,081
   * - area at synthesis, macros included
     - 25,600 um2
     - 26,387 um2
   * - start at S = 274 um (L core 53,913 um2)
     - 51.04%
     - \-
   * - start at S = 276 um (L core 54,749 um2)
     - \-
     - 51.78%
   * - start at S = 275.5 um (L core 54,530 um2)
     - 50.46%
     - 51.99%

::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 275.500 275.500 ) um
   [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 273.294 273.240 ) um
   PASS utilization 51.99% (14722 um2 of cells, 229 of taps and end caps and 13398 of macros over 54530 um2 of L core)
   PASS SLVT 12318 of 96426 cells (12.8%), 1108 of 14722 um2 of cell area (7.5%), bound 35%

At 275.5 um the 13 macros land in the plan's regions: the directory's two columns of four ways at x = 26 and 59 um, the parked-data macro at the hub, the writeback buffers at x = 142 um and the fetch buffers at x = 240 um in the south-east arm. The start figures are taken after synthesis, scan swap and tie insertion, before placement. The base's start at 275.5 um is computed from its floorplan-stage cell area at 274 um, which does not depend on S.
