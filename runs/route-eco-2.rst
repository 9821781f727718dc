route-eco-2: the swap-only second ECO pass on the base
======================================================

This is the routed ECO layout of route-eco-1 with a second ECO pass that only swaps threshold-voltage flavours, which needs no routing since ASAP7's RVT, LVT and SLVT cells share their layout: ``make eco-repair eco-finish PTE_FLOW_VARIANT=base_eco PTE_ECO_VT_ONLY=1`` on the parasitics of route-eco-1's whole sign-off run, with the scripts of commit 32ea95b (the pass ended its session with a Tcl error after writing its database, and the route stage's constraints were copied by hand for the final stage; both are fixed in the scripts since, and both fixes act only after the database was written), then the whole ``signoff run signoff/pte.toml -D layout=base_eco_eco --record`` at four jobs beside the final revision's whole run (not ended, see below), and the project's layout checks and scan shift simulation.

The pass
--------

::

   worst slack max -26.21
   worst slack min -10.06
   ECO vt setup round 1: 1 endpoints under 0.0 ps, 13 cells to SLVT, 0 taken back for hold, worst setup -4687.9 ps, worst hold -10.1 ps, SLVT 8.94%
   ECO vt hold round 1: 16 endpoints under 5.0 ps, 17 cells to RVT, 0 taken back for setup, worst setup 4.4 ps, worst hold -10.0 ps
   ECO vt hold round 2: 9 endpoints under 5.0 ps, 0 cells to RVT, 0 taken back for setup, worst setup 4.4 ps, worst hold -10.0 ps
   ECO vt slew: 3 drivers of nets over the slew limit to SLVT
   ECO: swap-only pass, left after the swaps: setup 4.381051094979147 hold -10.046352678825054 slew 19 capacitance 0

33 cells changed flavour. The setup figure printed after the first round (-4,687.9 ps) is not a path of the design: the next line, after the hold round, reads +4.4 ps on the same cells, and the sign-off run below reads -2.0 ps. Its cause was not traced.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - item
     - route-eco-1
     - route-eco-2
   * - setup, func, slow
     - -26.2 ps, 10 endpoints
     - -2.0 ps, 9 endpoints (fl_rd_valid into the flash read skid register u_flash_if.rd_skid_q[63])
   * - hold, typical / fast (both modes)
     - -3.3 / -4.8 ps (1 / 3 endpoints)
     - -3.3 / -4.8 ps (1 / 2 endpoints; s_axi_wdata[179] through its input buffer into u_host_if.u_w_queue.skid_data[212])
   * - data slew over 320 ps, slow / fast
     - 8 / 22 pins, worst 366.5 ps
     - 1 / 18 pins, worst 335.4 ps (u_host_if.u_w_queue.skid_data[195]/SI) and 334.5 ps
   * - port registers from the mean, slow
     - 87.1 ps
     - 87.1 ps (the tree is unchanged)
   * - SLVT share (own check)
     - 8.9%
     - 8.9% (8,179 of 91,803 cells)

The whole run did not end within the session: it was stopped after 1 h 48 min, with its simulation builds for the remaining groups still compiling. Its group lines up to then:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  crossings    8 of 8 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 469 s
   PASS  parasitics   3 of 3 items passed, 2979 s
   OPEN  electrical   9 of 13 items passed, 2979 s
   OPEN  slack        34 of 39 items passed, 2986 s
   PASS  corners      11 of 11 items passed, 2986 s
   PASS  grid         7 of 7 items passed, 4131 s
   PASS  bench        16 of 16 items passed, 5454 s

The groups left out (macros, coverage, power, routing, exceptions, clocks, constrained, sdc, rtl, ir, drc, mutants, gatesim) passed, or were open on pending, in route-eco-1's whole run, on the same routing and the same cells but for 33 flavours; they were not run on this layout. The slack and electrical figures above were read again by ``signoff run --only slack,electrical`` on this layout (the table of each revision in the README).

Why the pass left setup and hold open: the remaining endpoints are all on input ports into skid registers. The hold paths hold only the port's input buffer, already RVT, the slowest flavour the kit has, so only a delay cell (a placed and routed change) can take them. The setup endpoints were not among those that the pass saw failing: the ECO reads the constraints that the flow wrote (6_final.sdc), in which the port delays are fixed to the clock pin that had the mean arrival when the flow wrote them (u_mmt.d_data_done[32]), while sign-off places them at the routed layout's mean arrival. A next pass should evaluate the sign-off modes' constraints (constraints/pte_func.sdc) on the routed layout instead.

Own checks: utilization 53.51%, SLVT 8.9%, insertion 410.2 ps, skew 127.4 ps, farthest port register +87.1 ps at the slow corner (the tree and its figures are route-eco-1's), clock-path slew passes; scan shift passes through all 16 chains; 6,730 hold buffers.

Outline: ``make check-outline PTE_OUTLINE_FINAL_DB=.../prefetch/6_final.odb PTE_OUTLINE_FINAL_LEF=.../views_prefetch/pte_prefetch.lef`` against this layout and its views (``make views PTE_FLOW_VARIANT=base_eco_eco``):

::

   PASS outline comparison: no difference (die and core, 15 blockages, 30 obstructions, 13 macros, 2113 pins in the databases; size, 20 obstructions and 2113 pins in the LEF views)
