cts-base-3: the frozen RTL placed, with its tree, and globally routed
====================================================================

This is ``make grt`` at four threads from synthesis, at commit ee9fbb5 (the RTL frozen a second time, S = 268.1 um, SLVT clock buffers). It ran beside the sign-off run of route-base-4 and a CI dry run, so its stage times are not comparable with earlier records. Detailed routing was not started, because its 38 GB would not fit beside those runs and would not have ended within the session.

.. list-table::
   :header-rows: 1

   * - figure
     - route-base-4 (trial, S = 268.5 um)
     - cts-base-3 (frozen RTL, S = 268.1 um)
   * - cells at synthesis
     - 80,742
     - 81,161
   * - placed utilization of the L core
     - 50.92%
     - 51.23%
   * - func WNS at placement, flow's view
     - -9.6 ps
     - 0.0 ps
   * - setup / hold slack after the tree repair, placement parasitics
     - +0.3 / +1.2 ps
     - +0.2 / +4.1 ps
   * - hold buffers (scripts/hold_buffers.tcl): scan, macro, other inputs
     - 6,303: 1,055, 412, 4,836
     - 5,963: 1,126, 278, 4,559
   * - insertion delay, slow corner
     - 416.7 ps
     - 419.9 ps
   * - skew over registers and macro clock pins, slow corner
     - 124.8 ps
     - 135.4 ps
   * - farthest port register from the mean, slow corner (own bound 30 ps)
     - +71.6 ps, 294 outside
     - +82.0 ps, 655 outside
   * - global routing
     - no overflow, 1,000,501 um
     - no overflow, 1,001,572 um

::

   PASS floorplan and scan targets
   PASS utilization 51.23% (12790 um2 of cells, 224 of taps and end caps and 13398 of macros over 51551 um2 of L core)
   PASS SLVT 4258 of 81165 cells (5.2%), 442 of 12790 um2 of cell area (3.5%), bound 35%
   FAIL slow: clk reaches 17458 registers and 13 macro clock pins from 284.5 ps (replay_page[23]$_DFFE_PP_/CLK) to 419.9 ps (u_fetch_engine.u_buffer[0].u_macro/clk), skew 135.4 ps, register mean 332.5 ps
   FAIL slow: 2986 port registers of clk, the farthest u_fetch_engine.u_crc.term_q[23]$_SDFFE_PN0P_/CLK at +82.0 ps from the mean, bound 30 ps; 655 outside

The floorplan and scan check passes on the placed database, so every macro lies in its region of the plan at S = 268.1 um. The clock-tree slew passes at every corner in both modes. The late group is a different one from the trial's: here the flash read data registers and the fetch engine's CRC terms sit on a late leaf, beside the two fetch-buffer macros, where the trial had the DRAM write skid registers. In both, the late leaves sit behind the repeaters that the split hook adds on long branches, so the port-register skew follows the placement of the tree's long wires rather than any one group of registers. The tree class stays open, with hold buffers at 5,963 against the aim of 4,000.

Not run: detailed routing, the final stage, sign-off and the ECO of this database.
