synth-base-2: the base at 16 MMT entries
========================================

We set ``MMT_DEPTH`` to 16 (commit 6944008) and synthesized the base with the project's flow (``make synth``, four threads). For the comparison the RTL of the parent commit, still at 32 entries, went through the same flow into its own work folder. Nothing else differs between the two runs.

::

      80788 2.44E+04 cells
      Chip area for module '\pte': 24385.336640
      of which used for sequential elements: 5058.735120 (20.74%)

.. list-table::
   :header-rows: 1

   * - figure
     - 32 entries
     - 16 entries
     - change
   * - cells
     - 90,517
     - 80,788
     - -9,729 (-10.7%)
   * - flops
     - 18,850
     - 17,347
     - -1,503
   * - area with the 13 macros (um2)
     - 25,709
     - 24,385
     - -1,324
   * - standard-cell area (um2)
     - 12,618
     - 11,294
     - -1,324 (-10.5%)

Each entry costs about 610 cells, a little more than the 520 of the plain trial in synth-base-1, because scan flops and clock gates come with it here. The count is still 1.7 times the plan's 48,000 cells and within the locked planned size of 96,000.

The final revision at 16 entries (``make prefetch-synth``, the patch of this commit) gives 84,276 cells and 24,861 um2 with the macros, 4.3% more cells than the base.

The 32-entry figure matches the 90,517 cells that cts-base-2 synthesized from the same RTL. Only synthesis was run. The outline of outline-final-1 was derived from the final revision at 32 entries, so at 16 entries the final revision no longer starts at 52% in it, and the outline has to be derived again from the final revision's new area before the next floorplan.
