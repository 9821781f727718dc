route-base-5: the frozen base routed, its sign-off timing and the ECO
====================================================================

This is the base at the frozen RTL (commit ee9fbb5, S = 268.1 um) from the tree and global routing of cts-base-3 on, at commit 529c750 for the ECO scripts: ``make route final`` at eight threads, a sign-off run of the timing groups for the parasitics, then ``make eco``. The final revision's placement, tree and global routing (route-final-1) ran beside the detailed routing at four threads.

Detailed routing
----------------

::

   [INFO DRT-0199]   Number of violations = 30070.
   [INFO DRT-0199]   Number of violations = 3509.
   [INFO DRT-0199]   Number of violations = 2134.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:48:52[h:]min:sec. ... Peak memory: 38972508KB.

The router ended clean in 1 h 49 min with a peak of 39.0 GB at eight threads (route-base-4: 1 h 37 min, 38.4 GB). The first pass's 30,070 violations lie mostly on M2, the layer on which every standard-cell pin is reached from M1 (269,516 V1 cuts): 18,504 on M2 (7,938 end-of-line keep-out, 5,701 to be checked again, 2,807 shorts, 1,347 end-of-line, 711 spacing), 7,621 on M3, 2,132 on M4 and a few hundred above. The first pass's count is therefore set by pin access in the dense standard-cell rows rather than by the macros' pins, whose M4 layer holds 7%. The later passes take it down as on the trial. The router's memory grows in the first pass from 3.8 GB after pin access to 25 GB with the workers' state, so its peak follows the thread count and the first pass's violations more than the design's size.

Sign-off timing before the ECO
------------------------------

``signoff run signoff/pte.toml --only slack,electrical,clocks -j 2`` on the routed database (the rest of the groups left out, so the verdict is PARTIAL):

.. list-table::
   :header-rows: 1

   * - item
     - route-base-4 (trial)
     - route-base-5 (frozen RTL)
   * - setup, func, slow corner
     - -43.2 ps, 64 endpoints
     - -52.2 ps, 247 of 36,929 endpoints, TNS -3.98 ns (worst u_mmt.e_is_wb[15] to u_mmt.e_page[5][5])
   * - output setup, func, slow
     - passes
     - -6.9 ps at s_axi_awready
   * - hold, slow / typical / fast (same in shift)
     - -7.2 / -7.4 / -14.2 ps
     - -15.9 / -22.6 / -24.4 ps, 7 / 24 / 131 endpoints (worst s_axi_wstrb[28] to the host write queue's skid register)
   * - data pins over 320 ps of slew, slow / typical / fast
     - 17 / - / 17, worst 326 ps
     - 93 / 75 / 98, worst 380.3 ps slow (one placement buffer, BUFx10, driving 133 loads over 7 by 35 um)
   * - port registers over 50 ps of the mean, slow / typical / fast
     - 62 / 9 / 2, worst 69.2 ps
     - 361 / 262 / 53, worst 86.6 ps slow (u_fetch_engine.u_crc.term_q[23]), 71.6 ps typical and 63.5 ps fast (fetch_rd_data[86])

The late port registers are the flash read data registers and the fetch engine's CRC terms, which sit on a leaf behind the repeaters that the split hook adds on the long branch to the south-east arm, as at the tree stage (cts-base-3: +82.0 ps). The hold misses are at the host write inputs, whose registers the tree clocks late, and at macro inputs.

ECO, first part
---------------

``make eco-repair`` (flow/eco_timing.tcl) reads the sign-off run's extracted parasitics for the slow and fast corners. Its own view matches the sign-off run's (setup -52.23 ps, TNS -3.84 ns in func; hold -28.7 ps over func and shift). In order:

::

   ECO vt setup round 1: 233 endpoints under 0.0 ps, 710 cells to SLVT, 5 taken back for hold, worst setup 1.3 ps, worst hold -28.7 ps, SLVT 9.00%
   ECO vt hold round 1: 327 endpoints under 5.0 ps, 591 cells to RVT, 0 taken back for setup, worst setup 1.3 ps, worst hold -26.9 ps
   ECO vt hold round 2: 174 endpoints under 5.0 ps, 0 cells to RVT, 0 taken back for setup, worst setup 1.3 ps, worst hold -26.9 ps
   ECO vt slew: 6 drivers of nets over the slew limit to SLVT
   ECO after the threshold-voltage swaps: 1310 cells swapped, setup 1.344 hold -26.94 slew 98 capacitance 0
   ECO split: net net15269 with 99 loads into 3 groups
   [INFO RSZ-0032] Inserted 767 hold buffers.
   ECO: 771 cells added, 771 cells new, resized or moved
   ECO: 4742 nets to route again within 0.25 um of the changed cells

The threshold-voltage swaps need no routing, since an ASAP7 cell's RVT, LVT and SLVT versions share their layout apart from the implant layers: 710 cells to SLVT closed setup, from -52.2 to +1.3 ps. The hold misses are not on cells that a slower flavour can mend (the worst are port inputs into late-clocked registers), so they take buffers. repair_design judges a routed net by its placement estimate and found 2 slew violations where the extracted parasitics show 98; the net over the limit that remained is split among three buffers by its loads' positions.

Layout checks on the routed database before the ECO
---------------------------------------------------

``make check-layout-final`` (own checks, the flow's extraction, one corner a session):

::

   PASS utilization 53.40% (13907 um2 of cells, 224 of taps and end caps and 13398 of macros over 51551 um2 of L core), final ceiling 60.2%
   PASS SLVT 7450 of 91032 cells (8.2%), 1075 of 13907 um2 of cell area (7.7%), bound 35%
   PASS slow: insertion delay 415.2 ps at u_fetch_engine.u_buffer[0].u_macro/clk, bound 500 ps
   FAIL slow: ... skew 133.1 ps, register mean 322.9 ps
   FAIL slow: 2986 port registers of clk, the farthest u_fetch_engine.u_crc.term_q[23]$_SDFFE_PN0P_/CLK at +86.6 ps from the mean, bound 30 ps; 635 outside
   FAIL slow func: 1 clock-tree pins over the clock-path limit, worst clock_split_77/A (buffer) 63.1 ps

Skew is 106.6 ps at the typical corner and 96.0 ps at the fast one, and the farthest port register +71.6 and +63.5 ps. The clock-path slew passes at the typical (58.8 ps) and fast (57.2 ps) corners, and at the slow corner one repeater input of the split hook reads 63.1 ps against 60 ps, in both modes. The sign-off run's clocks check judges clock-pin slew at the typical corner and passed it. The insertion delay (415.2 ps) is over the tree's aim of 400 ps and inside the own check's 500 ps bound.

ECO, second part
----------------

``make eco-finish`` (flow/eco_route.tcl, eight threads) routed the 4,742 nets that the first part had opened: the first pass left 11,753 violations after 37 minutes at a peak of 37.7 GB, the second 1,986. In the third pass the router stopped with DRT-1231 on two pins that the ECO had not touched (u_order.slot_page[6][5]/D and u_directory.way_tag[41]/SI, each without an access point), after 57 minutes. The nearest changed cell lies 3.2 um from either register (a query of 5_9_eco_grt.odb), so no new neighbour closed their access; the likely cause is the kept wires of other nets over their pins, which the router's incremental mode treats as fixed when it searches access points. The script's retry opened the nets within 0.5 um of every changed cell (7,206) and started the router again from its first pass; that run was stopped at its start, since it would not have ended within the session. A first attempt of this part had been stopped by the kernel's out-of-memory handler 40 minutes in, when a sign-off run beside it took the last free memory and no process other than the router was yet marked as the handler's first choice.

So the ECO layout was not completed, and the ECO's effect on the routed base stands as its own view above (setup +1.3 ps, hold +10.0 ps, slew violations only on new nets without parasitics), not as a sign-off figure. The retry reopens every net near every changed cell and routes from scratch, which costs as much as the first attempt. Since the incremental mode saved no time per iteration (37 and 35 minutes against 28 and 36 for the route from the start) and its stop could not be foreseen from the changed cells, the ECO's second part now removes every signal wire and routes with the flow's own global and detailed routing stages (flow/eco_unroute.tcl); see route-eco-1.

DRC at the frozen outline
-------------------------

``signoff run signoff/pte.toml --only drc -j 8`` on the routed base before its ECO (14 minutes): the deck ran on 146 of the die's 729 windows and found nothing outside the 18 rules that stock blocks break too (80,960 such markers, not judged). The only failed item was the pending row for the M6 spacing markers of route-base-4, which nothing fails under any more, and the row is removed. The frozen side has no signal pin beside a strap end (see route-base-4).
