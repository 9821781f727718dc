route-eco-1: the base's ECO layout routed and signed off
========================================================

This is the base at the frozen RTL (commit ee9fbb5, S = 268.1 um): the ECO's repair part of route-base-5 (``make eco-repair``: 710 cells to SLVT, 591 to RVT, 767 hold buffers, one slow net split among three buffers; its database 5_9_eco_grt.odb), routed again from the start by ``make eco-finish`` at eight threads with the scripts of commit 32ea95b (flow/eco_unroute.tcl, then the flow's global and detailed routing stages), then the whole ``signoff run signoff/pte.toml -D layout=base_eco --record`` at twelve jobs, the project's layout checks and the scan shift simulation. The layout picture is runs/route-eco-1/layout.png (``make layout-image PTE_FLOW_VARIANT=base_eco``), the VSS drop map runs/route-eco-1/ir_vss.png (scripts/ir_map.py on the sign-off's voltage report).

Routing
-------

Why from the start: route-base-5's incremental route of the same database took 37 and 35 minutes for its first two passes and stopped in its third on two registers that no changed cell lies within 3.2 um of (DRT-1231). flow/eco_unroute.tcl removed the wires of 88,165 signal nets and the guides of 92,907, and the flow's stages routed it.

::

   [INFO GRT-0018] Total wirelength: 1004324 um        (overflow 0 / 0 / 0)
   Elapsed time: 7:14.84 ...                           (global routing)
   [INFO DRT-0199]   Number of violations = 30426.
   [INFO DRT-0199]   Number of violations = 3473.
   [INFO DRT-0199]   Number of violations = 2108.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 2:08:55[h:]min:sec. ... Peak memory: 38863392KB.

Global routing ended without overflow and the router clean in 2 h 09 min at eight threads, peak 38.9 GB (route-base-5: 1 h 49 min, 39.0 GB). A first start with the allocator's arenas bounded to two (MALLOC_ARENA_MAX=2), tried to lower the router's peak, spent 13% of its time in the kernel and had done a third of pin access after 23 minutes (route-base-5: all of it in 3 min 41 s); it was stopped and the setting dropped.

Whole sign-off run
------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  crossings    8 of 8 items passed, 191 s
   PASS  parasitics   3 of 3 items passed, 347 s
   OPEN  electrical   9 of 13 items passed, 351 s
   PASS  corners      11 of 11 items passed, 359 s
   OPEN  slack        34 of 39 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 486 s
   PASS  grid         7 of 7 items passed, 487 s
   PASS  bench        16 of 16 items passed, 2662 s
   PASS  macros       11 of 11 items passed, 2702 s
   PASS  coverage     8 of 8 items passed, 2719 s
   PASS  power        4 of 4 items passed, 2821 s
   PASS  routing      6 of 6 items passed, 3096 s
   PASS  exceptions   3 of 3 items passed, 3276 s
   OPEN  clocks       13 of 16 items passed, 3278 s
   PASS  constrained  19 of 19 items passed, 3278 s
   PASS  sdc          23 of 23 items passed, 3281 s
   PASS  rtl          7 of 7 items passed, 3551 s
   PASS  ir           2 of 2 items passed, 3592 s
   PASS  drc          3 of 3 items passed, 3706 s
   PASS  mutants      2 of 2 items passed, 3894 s
   PASS  gatesim      24 of 24 items passed, 3990 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pte (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Twelve jobs, 66 minutes. It is the first whole run at the frozen RTL to reach its end. Everything passes except three groups, each on its pending row:

.. list-table::
   :header-rows: 1

   * - item
     - route-base-5 before its ECO (timing groups only)
     - route-eco-1 (whole run)
   * - setup, func, slow
     - -52.2 ps, 247 endpoints
     - -26.2 ps, 10 endpoints (u_mmt.u_failed.read_pointer[1] to release_pulse)
   * - setup, func, typical / fast; shift at every corner
     - passes
     - +144.2 / +208.5 ps; shift +435.9 / +601.5 / +694.0 ps
   * - hold, slow / typical / fast (both modes)
     - -15.9 / -22.6 / -24.4 ps
     - +4.4 / -3.3 / -4.8 ps (1 and 3 endpoints: s_axi_wdata[179] into a host write skid register)
   * - data slew over 320 ps, slow / fast
     - 93 / 98 pins, worst 380.3 ps
     - 8 / 22 pins, worst 366.5 ps (u_mmt.update_is_close/SI) and 335.9 ps
   * - port registers from the mean, slow / typical / fast
     - 86.6 / 71.6 / 63.5 ps
     - 87.1 / 72.3 / 64.2 ps (262 / 70 / 32 of 2,986 over 50 ps)
   * - static IR drop, VDD / VSS (estimate)
     - not run
     - 6.51 mV (0.93%) / 10.03 mV (1.43%), limit 2%
   * - power (estimate: macros typical only)
     - not run
     - 119.8 mW (macros 85.7, clock 17.1, leakage 1.9)
   * - placed cells, cell area
     - \-
     - 91,803 cells, 13,964 um2; wire 835,123 um, 998,666 vias
   * - DRC
     - passes (146 of 729 windows)
     - passes (146 of 729 windows; 80,771 markers in 18 rules that stock blocks break too, not judged)

Setup and hold moved by the new routing: the repair part had read +1.3 ps setup and +10.0 ps hold on route-base-5's parasitics, and the route from the start changed the wires around the ECO's endpoints. The VSS drop peaks at x 78 um, y 107 um, beside the east edge of the directory's second column of macros (runs/route-eco-1/ir_vss.png).

Own checks on the ECO layout
----------------------------

``make check-layout-final PTE_FLOW_VARIANT=base_eco`` (its own extraction, 6_final.spef) and ``make scan-shift`` with the tree stage's chain order:

::

   PASS utilization 53.51% (13964 um2 of cells, 224 of taps and end caps and 13398 of macros over 51551 um2 of L core), final ceiling 60.2%
   PASS SLVT 8163 of 91803 cells (8.9%), 1208 of 13964 um2 of cell area (8.6%), bound 35%
   PASS slow: insertion delay 410.2 ps at fetch_rd_data[65]$_SDFFE_PN0P_/CLK, bound 500 ps
   FAIL slow: clk reaches 17458 registers and 13 macro clock pins from 282.8 ps ... to 410.2 ps ..., skew 127.4 ps, register mean 323.1 ps
   FAIL slow: 2986 port registers of clk, the farthest fetch_rd_data[65]$_SDFFE_PN0P_/CLK at +87.1 ps from the mean, bound 30 ps; 522 outside
   PASS slow func: clk buffer pins 6260, worst slew 58.1 ps at clkbuf_leaf_13__077853_/A, limit 60 ps
   SCAN PASS (16 chains; both bad-input cases rejected)

The clock-path slew now passes at every corner and mode (worst 58.1 ps slow), where route-base-5 read 63.1 ps at one split repeater: the repeater's net was routed again. Skew is 127.4 / 103.2 / 90.3 ps at slow / typical / fast, and insertion 410.2 ps at the slow corner (aim 400 ps). Hold buffers by scripts/hold_buffers.tcl: 6,730 (1,225 at scan inputs, 282 at macro inputs, 5,223 at other inputs).

Not done: the ECO's remaining misses are taken by a swap-only second pass (route-eco-2); the outline comparison with the final revision's ECO layout, which was not routed.
