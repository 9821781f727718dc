cts-base-1: the clock tree and its repair
=========================================

This is the tree stage of commit 39958b4 on the placed database of place-base-5, eight threads, 22 minutes. The 13 macro clock pins were taken off before the tree and hung on register leaves after it. The tree builder put the 253 synthesis clock gates on a gate tree (5 buffer levels) and the 7,774 ungated registers on a register tree (7 to 8 levels), with 995 BUFx12 in all. The repair that followed worked on the worst 5% of the 1,733 failing endpoints and then on hold, and inserted 8,466 hold buffers.

.. list-table:: After the repair, func mode, placement parasitics, one corner a session
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - setup WNS
     - -40.1 ps
     - 179.3 ps
   * - setup TNS
     - -0.10 ns
     - 0
   * - hold WNS
     - -30.4 ps
     - -57.0 ps (107 endpoints)

::

   Clock clk (fast corner)
    304.21 source latency u_dram_if.u_w_port.skid_valid$_SDFFE_PP0P_/CLK ^
   -109.67 target latency _156432_/CLK ^
    224.54 setup skew
   clk gated n=11011 min=189.4 p5=195.9 p50=228.3 p95=247.0 max=254.0
   clk free n=7787 min=223.2 p5=226.3 p50=236.6 p95=284.3 max=328.6

The skew report's worst pair is a clock gate's own clock pin against a register, which is the early gate pin that cts-trial-1 describes. Between registers the latencies at the fast corner spread from 189 to 329 ps, and 90% of them lie within 195 to 285 ps. The first repair after the tree went at about 20 endpoints a minute over all failing endpoints and was stopped after 12 minutes, so the repair now stops at the worst 5%. The repair after global routing is left out of this first pass for the same reason.

The 8,466 above is the repair's own count (RSZ-0032). Counted in the database, the tree stage left 16,347 hold buffers (instances named hold*, all BUFx2_ASAP7_75t_R), 9,461 of them on paths into scan inputs (cts-base-2 gives the method).
