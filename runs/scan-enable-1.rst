scan-enable-1: timing the scan enable in shift mode
===================================================

Until commit 0067376 both sign-off modes held ``scan_en`` constant (0 in func, 1 in shift), so no
path from it was timed at sign-off, neither to the SE pins of the scan flops nor to the test enables
of the clock gates. The shift mode now leaves it free. This record gives the timing of its paths on
the base revision's routed layout before the ECO, as make signoff built it from a clean clone of
0067376 (make-signoff-3: the same routed database as route-base-5, stage hash ``fac05de2d20bd52eded0``), with the parasitics of that run's ``signoff run --only parasitics``.

Held at 1, then free
--------------------

With ``scan_en`` held at 1 the timer reports no path from it at either corner (case
tests/cases/scan_enable/scan_enable_held.tcl of the own check below: ``FAIL slow setup to clk: no
path from scan_en is timed``). Left free and counted from ``clk`` only (0067376), the sign-off's own
shift-mode report of the parasitics run (timing/shift/SS/setup.rpt) lists paths from it, and the
first 93 fail::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_apb_regs.hold_index_q[1]$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by apb_pclk)
   Path Group: path delay
   ...
                             2.0000    2.3438 v input external delay
                                       2.6258   data arrival time
                             1.0000    1.0000   max_delay
                                      -1.6940   slack (VIOLATED)

These are the 93 registers of chain 15, clocked by ``apb_pclk``. Counted from ``clk``, their SE
paths are crossings, and the one-period crossing bound cannot hold the shift mode's 2 ns port
budget. Every other path from ``scan_en`` met: setup +3,947.8 ps and hold +59.6 ps (slow), hold
+35.7 ps (fast), over 17,689 SE pins and test enables of ``clk``.

Fix
---

The tester drives ``scan_en`` in step with both shift clocks, so the shift constraints now count it
from both clocks' mean arrivals (2 ns budget each), and each load is timed against its own clock at
10 ns. The copies that each reference makes across the clocks carry setup false paths, through the
loads of the ``scan_en`` net (their hold is already cut between the asynchronous clocks).
``make check-scan-enable`` (scripts/check_scan_enable.tcl) times every path from ``scan_en`` to
each clock at the slow and fast corners and fails on a clock with no path or on any negative
slack. On the same layout and parasitics:

.. list-table::
   :header-rows: 1

   * - check, capture clock
     - endpoints
     - slow (ps)
     - fast (ps)
   * - setup, clk
     - 17,689
     - +3,946.5
     - +5,530.4
   * - setup, apb_pclk
     - 93
     - +7,610.1
     - +7,739.3
   * - hold, clk
     - 17,689
     - +57.6
     - +36.2
   * - hold, apb_pclk
     - 93
     - +60.5
     - +23.9

Both bad-input cases are rejected: with the false paths removed
(tests/cases/scan_enable/crossing_bound.tcl) ``FAIL slow setup to clk: 17689 endpoints with negative
slack, worst -5022.42 ps``, and with ``scan_en`` held at 1 ``no path from scan_en is timed``. On
make-signoff-3's placed database (ideal clocks, placement parasitics) the check passes too (worst
setup +4,250.6 ps, hold +25.9 ps fast). On CI's placed database, which is legalized without
electrical repair, ``scan_en`` drives its loads unbuffered and the check fails every setup path (worst
-106,293 ps slow), so CI does not run it.

Open and unchecked
------------------

The sign-off's own checks do not accept the cross-clock copies. ``signoff run --early`` on the
placed database reports ``constrained``, item ``crossings/shift`` (no bound on the copies, which it
asks to be at most the 1 ns that the limits allow for any set_max_delay; a 10 ns bound failed the
``sdc`` check with ``set_max_delay: 10 (at most 1)``), and ``exceptions``, item ``paths`` (the two
false paths match no path, although the table above shows what they remove). Both stand as 'tool:'
rows in signoff/pending, with ``make check-scan-enable`` in their place. A set_false_path or
set_max_delay through the ``scan_en`` net object itself crashed OpenROAD's timer (signal 11 in
ExceptionThru::matches), so the exceptions name the net's load pins.

The ``scan_en`` net reaches its loads through a chain of about 30 placement buffers in series, with
an arrival of 6.2 ns at the far end at the slow corner. It meets the 10 ns shift period with 3.9 ns
to spare, but a tree would be faster.

The final revision
------------------

make-signoff-3 then routed the final revision (the same database as route-final-1, stage hash
``e8136968cdeaa387f478``, 0 violations). Its sign-off parasitics run, with ``scan_en`` counted from
``clk`` only, failed the crossing bound at the 94 SE pins of its chain 15, and with the fix the own
check passes on the same layout and parasitics:

.. list-table::
   :header-rows: 1

   * - check, capture clock
     - endpoints
     - slow (ps)
     - fast (ps)
   * - setup, clk
     - 18,131
     - +3,932.6
     - +5,528.5
   * - setup, apb_pclk
     - 94
     - +7,546.8
     - +7,721.0
   * - hold, clk
     - 18,131
     - +44.1
     - +21.6
   * - hold, apb_pclk
     - 94
     - +65.5
     - +29.2

Both cases are rejected there too. No whole run of either revision's ECO layouts has been made with
these constraints yet.
