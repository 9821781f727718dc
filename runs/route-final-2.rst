route-final-2: the final revision's ECO, routed from the start
==============================================================

The ECO on the routed final revision of route-final-1: ``make prefetch-eco-repair`` then
``make prefetch-eco-finish`` (variant prefetch_eco), scripts of commit 7ca7d12, on the parasitics of
route-final-1's whole sign-off run, at eight threads and alone on the machine for the router. The
repair reads the flow's constraints evaluated on the routed layout (port delays at its mean clock
arrival, as in sign-off), which route-final-1's first trial of the repair did not.

The repair
----------

::

   ECO: port delays of clk at u_mmt.e_page[1][4]$_DFFE_PP_/CLK, whose register keeps its cell
   ECO: port delays of apb_pclk at u_apb_regs.hold_write_q$_SDFFE_PN0P_/CLK, whose register keeps its cell
   worst slack max -38.52
   worst slack min -22.74
   ECO vt setup round 1: 241 endpoints under 0.0 ps, 803 cells to SLVT, 4 taken back for hold, worst setup 3.8 ps, worst hold -22.7 ps, SLVT 8.60%
   ECO vt hold round 1: 327 endpoints under 5.0 ps, 660 cells to RVT, 1 taken back for setup, worst setup -1058.4 ps, worst hold -1.8 ps
   ECO vt hold round 2: 175 endpoints under 5.0 ps, 2 cells to RVT, 0 taken back for setup, worst setup -1058.4 ps, worst hold 0.1 ps
   ECO vt slew: 2 drivers of nets over the slew limit to SLVT
   ECO after the threshold-voltage swaps: 1472 cells swapped, setup -1058.399039310135 hold 0.07724376724694612 slew 72 capacitance 0
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 753 hold buffers.
   [INFO RSZ-0098] No setup violations found
   ECO: 754 cells added, 754 cells new, resized or moved
   ECO after the repair: setup 0.7562839273966181 ps, hold 10.00025066754328 ps, 0 slew and 0 capacitance violations (new nets without parasitics)

The setup figure of -1,058.4 ps after the hold rounds is not a path of the design: the repair's own
timer, after one buffer on the net over the slew limit, found no setup violation. Its cause was not
traced (route-eco-2 and route-eco-3 show the same kind of figure). The first trial of this repair,
with the flow's written constraints, added 1,610 cells; this one adds 754.

Routing
-------

Every signal wire removed (92,651 nets), then the flow's global and detailed routing stages:

.. list-table::
   :header-rows: 1

   * - figure
     - route-final-1 (the flow)
     - route-final-2 (the ECO)
   * - global routing
     - no overflow, 1,056,663 um
     - no overflow, 1,062,188 um, 9 min 29 s
   * - detailed routing at eight threads: first pass, time, peak memory
     - 31,428 violations, 2 h 08 min, 39.9 GB
     - 32,211 violations, 2 h 44 min, 40.0 GB; 0 at the end (884,167 um, 1,060,434 vias)

Picture
-------

runs/route-final-2/layout.png (``make layout-image PTE_FLOW_VARIANT=prefetch_eco``): the final
revision after its ECO, drawn as the base's picture in the README. The prefetch unit's cells (near
black) lie at the west edge, left of the directory's first column, about 50 to 70 um above the
south edge, with a few beside that column; the MMT (red) fills the space around and above the two
directory columns, as on the base.

Sign-off, timing groups
-----------------------

``signoff run signoff/pte_prefetch.toml -D layout=prefetch_eco --only slack,electrical`` at two jobs:

::

   OPEN  electrical   11 of 13 items passed, 680 s
           fail slew/func/SS: 6 pins over; worst _086407_/A1 0.3716 ns (at most 0.32), u_order.slot_page[26][19]$_DFFE_PP_/SI 0.368 ns (at most 0.32)
   OPEN  slack        36 of 39 items passed, 682 s
           fail setup/func/SS: -0.018083 ns (at least 0), fl_rd_valid to u_flash_if.rd_skid_q[231]$_SDFFE_PN0P_/D; 48 of 37814 endpoints miss, by 0.3257 ns in all
           fail hold/func/FF: -0.002322 ns (at least 0), s_axi_wdata[104] to u_host_if.u_w_queue.skid_data[137]$_DFFE_PN_/D; 7 of 37812 endpoints miss, by 0.00998 ns in all

(shift mode: the same slew and hold items; its setup passes at the 10 ns shift clock.)

.. list-table::
   :header-rows: 1

   * - item
     - route-final-1, before the ECO
     - route-final-2
   * - setup, func, slow
     - -39.2 ps, 243 endpoints (fl_wr_ready to the flash write data)
     - -18.1 ps, 48 endpoints (fl_rd_valid into the flash read skid register)
   * - hold, worst corner
     - -22.6 ps slow, -22.2 ps fast (201 endpoints)
     - -2.3 ps fast (7 endpoints, host write data into the host write skid); slow +9.1 ps, typical +2.3 ps
   * - data slew over 320 ps, slow / typical / fast
     - 46 / 45 / 72 pins
     - 6 / 0 / 0 pins, worst 371.6 ps

What is left is the kind that the base's first ECO left (route-eco-1): input ports into skid
registers that the tree clocks late, and nets whose routed load the repair could not see before
the route from the start. On the base, the swap-only second pass took the setup part
(route-eco-3); that pass was not run on the final revision.
