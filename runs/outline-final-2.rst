outline-final-2: the outline at the second RTL freeze
=====================================================

The RTL of commit bb3cc63 (16 MMT entries, the frame table with its error handling, review fixes R3-3 to R3-7 and R3-16, the skid registers that load whenever empty) was synthesized with the flow of the same commit, the base with ``make synth`` and the final revision from the patched copy of ``make prefetch-rtl``. Both were taken through the floorplan stage only (macros by query, pins, taps, power grid), first at S = 268.5 um for the final revision's area and then at the derived side.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - cells at synthesis
     - 81,161
     - 85,007
   * - cell area at the floorplan stage
     - 12,672 um2
     - 13,208 um2
   * - start at S = 268.5 um (L core 51,742 um2)
     - \-
     - 51.85%
   * - start at S = 268.1 um (L core 51,551 um2)
     - 51.01%
     - 52.05%

::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 268.100 268.100 ) um
   [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 265.896 265.680 ) um
   utilization 51.01% (26294 of 51551 um2 of the L core), target 50.5%     (base)
   utilization 52.05% (26830 of 51551 um2 of the L core), target 50.5%     (final)

The final revision needs an L core of 26,830 / 0.52 = 51,600 um2, and the core area grows by about 394 um2 for each micrometre of S here, so S = 268.1 um gives 52.05%. Taps and end caps (224 um2) do not change between the two sides. The die's bounding box, 71,878 um2, lies inside the ceiling of the first outline (S = 275.5 um, 75,901 um2).

Whether every macro lands in its region of the plan is checked on the placed database by ``make check-floorplan``, whose result is in the record of the base layout built at this outline. Not run here: placement of the final revision at S = 268.1 um.
