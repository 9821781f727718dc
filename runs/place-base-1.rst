place-base-1: the L floorplan placed
====================================

This run took the RTL of commit 5801f80 through synthesis, the L floorplan, macro and pin placement, the power grid, scan stitching and global and detailed placement, with the flow of the commit that added flow/ (8 threads, ``make place``). It decided the outline and showed which RTL paths set the clock.

Synthesis gave 85,405 cells (75,990 without buffers and ties), 18,623 flops and 800 clock gates, 12.0% of them SLVT. The side S is 274 um, above the plan's first estimate of 230 to 260 um, because the cell area is about 12,000 um2 rather than 7,500. Utilization over the L core (cells, taps and macros) was 50.32% at the floorplan and 51.10% after placement. All placement checks passed, in flow, func and shift.

::

   utilization 51.10% (27550 of 53913 um2 of the L core), target 50.5%
   chain 0 on clk: 1235 flops  ...  chain 14 on clk: 1235 flops
   chain 15 on apb_pclk: 86 flops
   PASS floorplan and scan targets
   wns max -334.92
   tns max -385051.34

Timing misses the -50 ps target by 285 ps, on 2,206 endpoints. Two RTL structures cause nearly all of it.

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ps)
     - cause
   * - ``u_mmt.e_valid`` to the replay, retry and fetch start registers
     - -334.9
     - a priority choice over 32 entries (about 450 ps) followed by a 32-to-1 mux of the page and frame
   * - ``alloc_fetch_page`` to the MMT entry registers and their clock-gate enables
     - -301.8
     - the cycle-3 compare-and-allocate, about 1.2 ns against the plan's 0.8 ns

The fix is in the RTL (register the chosen entry before the mux, and shorten the compare-and-allocate cone), as the next run records. The stage times at 8 threads were 2:38 for synthesis, 1:48 for the floorplan and 15:27 for placement.

Not run: ``repair_timing``, hold, global routing (so no overflow figure) and the check that port registers lie within 20 um of their pins. The placer's routability mode was off, and an earlier estimate on another netlist showed 21% of the tiles overflowed, which global routing must settle.
