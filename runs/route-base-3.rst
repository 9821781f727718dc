route-base-3: the base rebuilt with the scan order, the fed macro rails and the electrical margins
=================================================================================================

This is ``make final`` at eight threads from synthesis, at commit 00d2389 (the RTL of 771ba00 with 32 MMT entries, S = 275.5 um). Against cts-base-2 the flow now restitches the scan chains in clock order after the tree (cts-trial-4), buffers each scan_out port at stitching, repairs slew and capacitance with 20% margin, and lets the core straps reach 1 um into the macro halo. The stages took 4.5 minutes for synthesis, 1.5 for the floorplan, 27.3 for global placement, 3.7 for repair and legalization, 14.5 for the tree and 8.1 for global routing.

Floorplan and placement
-----------------------

The rows just above a macro are now fed from the straps over their whole width. scripts/rail_straps.tcl counts the core M5 straps across the first rail above and below each macro: on the floorplan of route-base-2, 12 of those rails had none (they were fed from their ends only, which made the 14.8 mV row of signoff-base-2, map in runs/signoff-base-2/ir_vdd.png), and on this floorplan every one has at least one. The floorplan and scan check passes at 50.87% of the L core, and the placed func timing at the slow corner reads WNS -3.5 ps and TNS -0.03 ns (place-base-5 -6.9 ps, cts-base-2 -8.6 ps).

Tree
----

::

   Clock split: 191 buffers added or sized for slew, 0 for balance, worst tree slew 47.7 ps
   [INFO FLW-0946] Scan chains ordered by clock arrival in 10 ps bands: 10113 steps to a later flop, at most 9.7 ps, 28 buffers removed
   [INFO RSZ-0032] Inserted 4273 hold buffers.
   worst slack max -0.00
   worst slack min 6.61

scripts/hold_buffers.tcl counts 5,705 hold buffers in the tree stage's database: 1,244 end at a scan input, 291 at a macro input and 4,170 at other functional inputs (cts-base-2: 13,059, of them 8,775 at scan inputs). The target of fewer than 4,000 is not met. The functional ones follow the clock spread, which the scan order does not touch.

The project's clock checks on the tree (``make check-layout-tree``, placement parasitics, one corner a session) pass the 60 ps clock-path slew at every corner in both modes (worst 47.7 ps at the slow corner) and the 500 ps insertion bound, and fail the skew:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - skew over registers and macro pins
     - 144.1 ps
     - 114.0 ps
     - 96.1 ps
   * - farthest port register from the mean (bound 30 ps)
     - +85.6 ps (571 outside)
     - +69.8 ps (69 outside)
     - +60.3 ps (67 outside)
   * - insertion delay
     - 494.3 ps
     - 374.4 ps
     - 305.2 ps

The port registers outside the bound are mostly one late group, the DRAM write skid registers (u_dram_if.u_w_port.skid_data), which sit on a leaf 85.6 ps behind the register mean at the slow corner, and the latest macro clock pin (u_fetch_engine.u_buffer[1]) is 98.2 ps behind. Pulling late leaf groups forward onto earlier branches is the next step for the clocks class. The tree design's aim of less than 400 ps of insertion delay at the slow corner is missed too.

Global routing ended without overflow, with 1,149,009 um of wire (M2 36.0%, M3 38.0%).

Detailed routing
----------------

The router ran at eight threads, so that its peak stays near the machine's free memory beside the other work (route-base-2 peaked at 43.2 GB with ten)::

   [INFO DRT-0199]   Number of violations = 33870.
   [INFO DRT-0267] cpu time = 04:33:53, elapsed time = 00:36:48, memory = 35991.97 (MB), peak = 37742.20 (MB)
   [INFO DRT-0199]   Number of violations = 4420.
   [INFO DRT-0267] cpu time = 06:12:05, elapsed time = 00:49:51, memory = 37372.29 (MB), peak = 40224.09 (MB)
   [INFO DRT-0199]   Number of violations = 3039.

The first pass leaves about the same count as route-base-2 (33,969), with the same make-up: on M2, 9,285 end-of-line keep-out, 6,138 recheck and 3,301 short violations, and on M3 3,904 recheck and 1,921 spacing. These are the pin-access and end-of-line rules of the lowest signal layers among dense standard cells, and the router clears them in its next passes as it did before. The report of the first pass is not written by the flow, so where on the die they sit was not mapped.

After the next passes (4,420, then 3,039, then 35 and 25) the router ended with no violation in 2 h 14 min, and antenna repair found no violation::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:12:04, elapsed time = 02:13:35, memory = 36986.03 (MB), peak = 40224.09 (MB)

The router's own peak was 40.2 GB in its second pass (43.2 GB at ten threads in route-base-2), so eight threads keep it near, not under, the 38 GB we aimed at.

Final stage
-----------

The sign-off's netlist reader stopped on the first written netlist: the clock split hook had named 174 nets like their buffers (clock_split_N), and Verilog gives nets and instances one name space. The hook now names its nets apart, and the final stage renames any such net (commit c1c7834, "Renamed 174 nets that shared an instance's name"), so the final stage of this layout was run again from its filled database at that commit.

Sign-off items on this layout
-----------------------------

There was no time for a whole run before the end of the session, so three groups ran on their own (``signoff run signoff/pte.toml --only ...`` from a checkout of commit 9b337fc, whose RTL is the one this layout was built from), with the pending list of signoff-base-2. Against signoff-base-2:

.. list-table::
   :header-rows: 1

   * - item
     - signoff-base-2
     - route-base-3
   * - setup, func, slow corner
     - -90.9 ps, 278 endpoints
     - -61.7 ps, 117 endpoints (worst fl_wr_ready to u_flash_if.wr_skid_q[241])
   * - hold, slow / typical / fast (same in shift)
     - -10.9 / -30.5 / -42.7 ps, 10 / 52 / 238 endpoints
     - -10.9 / -13.7 / -17.2 ps, 9 / 30 / 93 endpoints
   * - data pins over 320 ps of slew, slow / typical / fast
     - 155 / \- / 165
     - 15 / 4 / 25
   * - static IR drop, VDD / VSS
     - 2.11% / 1.15%
     - 0.99% / 1.05% (passes)
   * - power
     - passes
     - passes
   * - port registers over 50 ps from the mean, slow / typical / fast
     - 752 at the slow corner (78.7 ps)
     - 17 / 13 / 1 (worst 88.7 ps, u_mmt.stream_last_q)
   * - clock-path slew
     - 107.3 ps (fails)
     - passes
   * - comparison with the RTL (outputs, registers, macro inputs)
     - fails (register-array names)
     - passes (65 of 59,554 compare points rest on 20,000 random cycles, scan_out ports not compared)

The IR and rtl items fail only on the pending rows that they no longer need, and those rows are removed. The drop map (scripts/ir_map.py on the sign-off's voltage report) is runs/route-base-3/ir_vdd.png, against runs/signoff-base-2/ir_vdd.png, where the single hot row above the writeback buffer is gone. IR and power are estimates, since the macros' power comes from the typical-only SRAM models.

The project's scan shift simulation passes through all 16 chains on the final database in the chain order of the tree stage (SCAN PASS, both bad-input cases rejected).

Not run on this layout: the whole sign-off run with --record, the ECO, the views, and the project's layout checks on the final database (utilization, SLVT, skew and slew after routing).
