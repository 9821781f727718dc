make-signoff-3: make signoff from a clean clone, third run
=========================================================

``make signoff`` in a fresh clone of 0067376 (the shift mode with ``scan_en`` left free, counted from
``clk`` only) with an empty build folder, in CI's environment (``env -i``, an empty HOME, the
machine's PATH), started after the build cache of make-signoff-2 was lost with the machine. While
the base's ECO routed, the clone was brought to 56636b4, whose shift constraints count ``scan_en``
from both clocks. Before that commit constraints/pte_shift.sdc was a prerequisite of the placed
database and so of every later stage, although no layout stage reads it; now it is not, and none of
the commits in between changes an input of a layout stage. The run has not reached its end, so it
signs nothing off.

Reached
-------

The base's detailed routing gives the same database as route-base-5, make-signoff-1 and
make-signoff-2, with the same violation counts in each iteration::

   [INFO DRT-0199]   Number of violations = 30070.
   [INFO DRT-0199]   Number of violations = 3509.
   [INFO DRT-0199]   Number of violations = 2134.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   5_2_route                       6061          37157 fac05de2d20bd52eded0

Its first ECO pass repeats make-signoff-1's and make-signoff-2's to the last digit::

   ECO after the threshold-voltage swaps: 1198 cells swapped, setup 1.3441470212846234 hold -18.910165176033235 slew 99 capacitance 0
   ECO: 603 cells added, 603 cells new, resized or moved
   ECO after the repair: setup 1.3441470212846234 ps, hold 10.000361689846187 ps, 0 slew and 0 capacitance violations (new nets without parasitics)

The final revision's detailed routing, which started after the base's on the memory lock, gives the
same database as route-final-1 (0 violations)::

   5_2_route                       6510          38486 e8136968cdeaa387f478

The base's ECO routing from the start followed it on the lock, beside the final revision's
parasitics run and first ECO pass. The routed base before its ECO, with the parasitics of this run's
``--only parasitics`` step, is the layout of run scan-enable-1.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final revision
   * - synthesis (Yosys)
     - 2 min 38 s
     - 3 min 39 s
   * - timing-driven global placement
     - 17 min 39 s
     - 19 min 25 s
   * - clock tree with its repair
     - 5 min 37 s
     - 16 min 53 s
   * - global routing with its repair
     - 10 min 11 s
     - 8 min 39 s
   * - detailed routing
     - 1 h 41 min, peak 37.2 GB
     - 1 h 48 min, peak 38.5 GB
