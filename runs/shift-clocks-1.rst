shift-clocks-1: the two shift clocks timed as synchronous
=========================================================

Until this run the shift constraints declared ``clk`` and ``apb_pclk`` asynchronous in test: a
1 ns ``set_max_delay`` with a hold false path in each direction, as in the functional mode. With
``scan_en`` counted from both clocks (run scan-enable-1), each reference also made a copy of every
``scan_en`` path that crosses to the other clock, and two setup false paths through the loads of the
``scan_en`` net removed those copies. Sign-off left two items open on them, which stood in the
pending list as 'tool:' rows, with the project's own check ``make check-scan-enable`` in their
place.

The tester drives both shift clocks from one timing set, in phase, at 100 MHz, so the shift
constraints now time a path between the clocks as a synchronous 10 ns path: the two crossing bounds
and the two setup false paths on the ``scan_en`` copies are gone, and only the hold false path in
each direction stays (each chain lies within one clock, so no path between the clocks is captured
into a chain, and the registers off the chains are synchronizer stages; ``scan_en``'s hold to each
load is checked against that load's own clock through its two references). ``scan_en``'s copies
across the clocks are now timed for setup at 10 ns against the other clock.

Runs
----

``signoff run signoff/pte.toml --early build/flow/pte_ci_placed.odb`` (two jobs) on CI's placed
database (``make place`` in the variant ci, commit a32cf1d), once with the constraints of a32cf1d
and once with the new shift constraints; the placed database and the rest of the checkout were the
same.

Before, with the pending rows of a32cf1d::

   OPEN  exceptions   2 of 3 items passed, 270 s
           fail paths: 2 of 17 exceptions match no path in any mode: set_false_path at constraints/pte_shift.sdc:67, set_false_path at constraints/pte_shift.sdc:69
   OPEN  constrained  18 of 19 items passed, 270 s
           fail crossings/shift: clk to apb_pclk: no bound on the paths to apb_prdata[0]$_SDFFE_PN0P_/SE, apb_prdata[10]$_SDFFE_PN0P_/SE and 91 more; apb_pclk to clk: no bound on the paths to _141585_/SE, _141586_/SE and 17687 more
           note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups without -allow_paths override it
   figures: timed_endpoints=93675 exceptions=17 excepted_endpoints=35982 max_delays_ns=1

After, with the six 'tool:' rows (three items for each revision and CI's ``--early`` run) taken out
of the pending list::

   PASS  exceptions   3 of 3 items passed, 286 s
   PASS  constrained  19 of 19 items passed, 286 s
           note: timed by set_max_delay alone, with no port budget: apb_presetn, rst_n
   PASS  sdc          23 of 23 items passed, 289 s
   figures: timed_endpoints=93675 exceptions=13 excepted_endpoints=18099 max_delays_ns=1

Diagnosis
---------

The crossing item's complaint was that the copies had no bound at all, and the bound they lacked
was the one that the project's own setup false paths took away; the 1 ns bound that the pending rows
named was the project's own choice of declaring the shift clocks asynchronous. Neither item was a
fault of the sign-off command, so the rows' 'tool:' reasons were wrong. Why the exceptions item found
no path for the two setup false paths, which the timer showed removing 93 and 17,689 paths (run
scan-enable-1), was not settled; those exceptions are no longer in the constraints.

With nothing left for it to stand in for, the project's check of the ``scan_en`` paths
(scripts/check_scan_enable.tcl, its two cases and ``make check-scan-enable``) is taken out of the
tree, since sign-off's own shift-mode timing now covers those paths. It is in the tree up to commit
a32cf1d.

Routed base before its ECO
--------------------------

make signoff from a clean clone (record make-signoff-4, brought to 00c4f1d before any sign-off step)
routed the base again to the database of route-base-5 (0 violations). Its ``signoff run
--only parasitics`` timed both modes with the new shift constraints. Worst slack in shift, from the
run's own reports (timing/shift/SS and FF, setup.rpt and hold.rpt), every path met:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, group clk (ps)
     - setup, group apb_pclk (ps)
     - hold (ps)
   * - slow
     - +3,947.8 (``scan_en`` to table_r_resp[1]/SE)
     - +7,315.9 (apb_paddr[2] to u_apb_regs.hold_wdata_q[23])
     - +37.8
   * - fast
     - \-
     - +7,557.0 (``scan_en`` to u_apb_regs.hold_index_q[0]/SE)
     - +11.1 (apb_pwdata[29] to u_apb_regs.hold_wdata_q[29])

A scratch OpenROAD session on the same layout and fast-corner parasitics (not a project check, not
committed) reported the paths between the clocks and from ``scan_en`` by clock, with the committed
constraints and with the two hold false paths left out:

* with the committed constraints, the only setup paths between the clocks start at ``scan_en``
  (clk to apb_pclk +7,557.0 ps, apb_pclk to clk +5,713.5 ps); ``scan_en`` to the loads of ``clk``:
  setup +5,531.3 ps, hold +35.7 ps; to those of ``apb_pclk``: setup +7,557.0 ps, hold +24.0 ps.
* without the hold false paths, hold from apb_pclk to clk fails at -152.6 ps at
  u_apb_regs.u_request_sync.stage1_q/D (a synchronizer's first stage, off the chains) and at
  -124.5 ps on ``scan_en``'s copy counted from apb_pclk to the SE pins of ``clk``
  (u_apb_regs.flash_error_count_q[15]/SE), whose own-clock copy meets at +35.7 ps; clk to apb_pclk
  meets at +184.2 ps. These are the paths that the two hold false paths take out, and the reason
  that they stay.

Not run
-------

An early run judges no slack. Only the base's routed layout before its ECO was timed with these
constraints; the final revision's and the whole runs of both revisions' second-pass layouts were not
part of this run.
