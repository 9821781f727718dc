route-final-1: the final revision routed in the base's outline
==============================================================

The final revision (``pte_prefetch``: the frozen RTL of commit ee9fbb5 with the prefetch patch of eco/) built by ``make prefetch-synth prefetch-floorplan prefetch-place prefetch-cts prefetch-grt`` at four threads, beside the base's detailed routing, then ``make prefetch-route prefetch-final`` at eight threads, from a checkout of commit e797cbe (its flow scripts are those of ee9fbb5). The base's scripts give it the base's outline, pins and macro places; the whole sign-off run's [frozen] check compares them with the base's floorplan database.

Placement, tree and routing
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base (cts-base-3, route-base-5)
     - final revision (route-final-1)
   * - cells at synthesis
     - 81,161
     - 85,007
   * - placed utilization of the L core (own check, start)
     - 51.23%
     - 52.34%
   * - SLVT share at placement
     - 5.2%
     - 4.8%
   * - setup / hold slack after the tree repair, placement parasitics
     - +0.2 / +4.1 ps
     - +0.3 / +7.7 ps
   * - hold buffers in the routed database (scripts/hold_buffers.tcl): scan, macro, other inputs
     - 5,963: 1,126, 278, 4,559
     - 6,479: 1,161, 776, 4,542
   * - global routing
     - no overflow, 1,001,572 um
     - no overflow, 1,056,663 um
   * - detailed routing at eight threads: first pass, time, peak memory
     - 30,070 violations, 1 h 49 min, 39.0 GB
     - 31,428 violations, 2 h 08 min, 39.9 GB; 0 at the end
   * - stage times: timing-driven global placement, tree, global routing
     - 19 min 46 s, 8 min 21 s, 11 min 42 s
     - 21 min 21 s, 11 min 44 s, 11 min 40 s (four threads beside the base's router)

The first pass's violations lie on M2 and M3 as in the base (M2: 8,337 end-of-line keep-out, 5,836 to be checked again, 3,052 shorts).

Sign-off timing before the ECO
------------------------------

``signoff run signoff/pte_prefetch.toml --only slack,electrical -j 1`` (verdict FAIL, since the pending list holds rows for the base only):

* setup, func, slow: -39.2 ps, 243 of 37,814 endpoints, TNS -3.71 ns; the worst from the port fl_wr_ready to the flash write data registers (fl_wr_data[55]).
* hold, slow / typical / fast (same in shift): -22.6 / -19.0 / -22.2 ps, 68 / 106 / 201 endpoints; the worst from s_axi_wdata[86] to the host write queue's skid register, as in the base.
* data pins over 320 ps of slew, slow / typical / fast: 46 / 45 / 72, worst 337.7 ps slow and 357.2 ps fast.

The prefetch trackers sit beside the MMT, where the plan puts them, and are not on the worst paths. In a timing session of their own on the routed database (slow corner, the sign-off run's parasitics, the func constraints), their 311 registers end paths with at least +75.1 ps of setup slack (u_prefetch.event_next_q[27], from alloc_fetch_frame[5] through the next-page increment's 15 levels of OR gates), and the clock-gate enables that they drive meet setup by +53.5 ps. The revision's worst paths are the base's classes: the flash write data registers behind fl_wr_ready, which came back here at -39.2 ps against the base's MMT paths at -52.2 ps, and the host write inputs for hold.

ECO, first part
---------------

``make prefetch-eco-repair`` at four threads:

::

   ECO vt setup round 1: 219 endpoints under 0.0 ps, 735 cells to SLVT, 9 taken back for hold, worst setup 3.8 ps, worst hold -37.2 ps, SLVT 8.53%
   ECO vt hold round 1: 618 endpoints under 5.0 ps, 1156 cells to RVT, 17 taken back for setup, worst setup -1031.8 ps, worst hold -26.7 ps
   ECO vt hold round 2: 363 endpoints under 5.0 ps, 2 cells to RVT, 2 taken back for setup, worst setup -2.4 ps, worst hold -26.7 ps
   ECO after the threshold-voltage swaps: 1921 cells swapped, setup -2.37 hold -26.72 slew 72 capacitance 0
   [INFO RSZ-0032] Inserted 1609 hold buffers.
   ECO after the repair: setup 0.756 ps, hold 10.001 ps, 0 slew and 0 capacitance violations (new nets without parasitics)

The worst setup of -1031.8 ps after the first hold round is not understood: it came with the unchecked swaps of that round (those with more than 30 ps of setup slack at the cell), and was gone after the second round's two checked swaps were taken back. Whether it was a real path through a swapped cell or an artefact of the timer's incremental update was not traced. The setup repair at the end of the part reported no violation. The hold swaps also took 6 ps of setup from paths with several swapped cells, since each cell is judged by its own slack before the round; the setup repair after the hold buffers took it back.

Not run: the ECO's routing part and final stage (the router needs 36 GB and the base's ECO came first), the whole sign-off run of the ECO layout, its views.

Layout checks on the routed database
------------------------------------

``make check-layout-final PTE_FLOW_VARIANT=prefetch``:

::

   PASS utilization 54.64% (14544 um2 of cells, 224 of taps and end caps and 13398 of macros over 51551 um2 of L core), final ceiling 60.2%
   PASS SLVT 7398 of 95655 cells (7.7%), 1081 of 14544 um2 of cell area (7.4%), bound 35%
   PASS slow: insertion delay 430.3 ps at u_fetch_engine.u_buffer[1].u_macro/clk, bound 500 ps
   FAIL slow: ... skew 191.8 ps, register mean 324.1 ps
   FAIL slow: 2985 port registers of clk, the farthest u_dram_if.u_w_port.skid_data[0]$_SDFFE_PN0N_/CLK at +96.2 ps from the mean, bound 30 ps; 308 outside
   FAIL slow func: 1 clock-tree pins over the clock-path limit, worst u_lookup.stage2[13]$_SDFF_PP0_/CLK (register) 60.3 ps

The same tree scripts give this revision a wider spread than the base (191.8 against 133.1 ps): its earliest register (s_axi_rdata[88]) arrives at 238.5 ps against the base's 282.1 ps, and its late group is the DRAM write skid, as on the trial route-base-4, not the flash read data. The scan shift simulation passes through all 16 chains on this database in the tree stage's chain order, and rejects both of its bad-input cases.

Whole sign-off run, interrupted
-------------------------------

``signoff run signoff/pte_prefetch.toml -j 1 --record`` was started beside the base's ECO routing and was stopped by the kernel's out-of-memory handler 27 minutes in, when the router and the run together took the machine's 47 GB (the router is the handler's last choice). Before that it had passed lock, size, design (14 items), placement (4), equiv (6; compared with scan_en and test_mode at 0) and lvs (7; ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins), and failed structure on one item: the seven allowed unread APB write data bits 5 to 11 are read since RELEASE takes a page number (review R3-7). That allowance is taken out of both configurations. The run gave no verdict, so it is not a sign-off of this layout, and the whole run stays to be made.

Hand-off views and the outline comparison
-----------------------------------------

``make views`` and ``make prefetch-views`` (one OpenROAD session a corner for the Liberty models) wrote build/flow/views_base and build/flow/views_prefetch from the two routed databases before their ECO: GDS, abstract LEF (SIZE 268.1 BY 268.1), Liberty for the slow, typical and fast corners, netlist, SPEF and the two mode constraints. ``make check-outline`` on the two routed databases and these LEF views:

::

   PASS outline comparison: no difference (die and core, 15 blockages, 30 obstructions, 13 macros, 2113 pins in the databases; size, 20 obstructions and 2113 pins in the LEF views)

and ``make check-outline-cases`` rejected all five bad inputs on the routed base (a square die, a pin moved by one track and a pin on another layer, in the database and in the LEF). These views carry the open timing of the layouts before the ECO, so they serve floorplanning and the chip's early timing, not sign-off.

DRC and the frozen table
------------------------

``signoff run signoff/pte_prefetch.toml --only drc -j 8``: passes (146 of 729 windows; 79,895 markers in the 19 rules that stock blocks break too, not judged). ``--only frozen`` first failed its placement item on every cell of the base's netlist (81,698 "removed"), since the final revision is synthesised again and its cells have other names, and then on the 366 tie cells that the floorplan stage places at the core's corner. The frozen start is now the base's floorplan database with its macros and taps only (flow/frozen_start.tcl, ``make prefetch-frozen-start``), and the check passes all five items: ports, pins, pin order, outline, and the placement of the 13 macros and 7,677 taps.

Whole run on the layout before the ECO
--------------------------------------

``signoff run signoff/pte_prefetch.toml -j 4 --record`` on this layout, beside the base's runs of route-eco-2. A first start failed its crossings group on one unlisted crossing, the prefetch enable (u_apb_regs.ctrl_prefetch_q on apb_pclk into the two-flop pte_sync u_apb_regs.g_ctrl.u_prefetch_sync on clk); the configuration now lists it as a synchroniser, and the run was started again. It did not end within the session: it was stopped after 2 h 07 min, with its simulation builds for the remaining groups still compiling. Its group lines up to then:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 74 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 204 s
   PASS  frozen       5 of 5 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 430 s
   PASS  grid         7 of 7 items passed, 2329 s
   PASS  crossings    9 of 9 items passed, 3961 s
   PASS  equiv        6 of 6 items passed, 3966 s
   PASS  parasitics   3 of 3 items passed, 5934 s
   OPEN  electrical   7 of 13 items passed, 5934 s
   OPEN  slack        32 of 39 items passed, 5939 s
   PASS  corners      11 of 11 items passed, 5940 s

Slack and electrical are open on their pending rows with the figures above (setup -39.2 ps, hold -22.6 ps, slew 46 / 45 / 72 pins), the same as in the timing-group runs; the [frozen] check passes all five items, and LVS, equivalence with the RTL and the crossings pass. The groups left out (bench, macros, coverage, power, routing, exceptions, clocks, constrained, sdc, rtl, ir, drc, mutants, gatesim) were not run on this layout in a whole run; DRC passed alone (above), and the final revision's bench passed by ``make prefetch-bench`` at commit 066d9c9.
