cts-trial-1: the stock tree with synthesis clock gates
======================================================

These were scratch sessions on the placed database of place-base-3 (RTL 00d6e3b), three threads each, timed in func mode at the slow corner with propagated clocks and placement parasitics. Nothing was repaired after the tree, so the slack only shows where the tree leaves the paths.

The stock tree builder put the 802 clock gates that synthesis had made (every enable of four flops or more) on a macro tree of their own and the 4,402 ungated registers on a register tree, then added 110 delay buffers to balance the two. The gates' clock pins came out 130 to 160 ps ahead of the registers that launch their enables, and the gating check of ICGx1 needs 60 to 80 ps of setup on top. 594 of the 1,460 failing endpoints were gate enables, with the worst at -243.7 ps, while the worst register input was at -59.5 ps.

::

   Clock clk
    480.79 source latency u_dram_if.u_read_order.storage[13][22]$_DFFE_PP_/CLK ^
   -193.17 target latency _144573_/CLK ^
    295.48 setup skew

   ICGs by registers below: <8 516, 8-15 33, 16-31 116, 32-63 119, >=64 18
   failing enables by registers below: <8 371, 8-15 32, 16-31 87, 32-63 96, >=64 8

.. list-table::
   :header-rows: 1

   * - tree
     - gated registers, p5 / p50 / p95 latency (ps)
     - ungated registers (ps)
     - result
   * - stock
     - 369 / 406 / 448
     - 410 / 422 / 436
     - setup skew 295 ps, WNS -243.7 ps
   * - stock with -balance_levels
     - same
     - same
     - no change
   * - gates taken off, register tree, second tree run on the 802 gated nets
     - \-
     - \-
     - the second run stops with CTS-0065 or a segmentation fault
   * - gates taken off, hung one level above the leaves, sized and given one buffer level by script
     - 337 / 401 / 541
     - 273 / 291 / 342
     - gated registers 110 ps late, WNS -293.6 ps

We kept the stock tree and changed synthesis instead. Enables of fewer than 16 flops now keep their muxes, which removes 549 of the 802 gates and 371 of the 594 failing enables, for about 5,600 more cells. A gate's own clock pin still arrives about 80 ps ahead of the registers (place-base-4 netlist, 253 gates, 217 of their enables failing before repair, worst -215.9 ps), and closing them is left to the repair after the tree.
