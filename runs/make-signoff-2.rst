make-signoff-2: make signoff from a clean clone, second run
===========================================================

``make signoff`` in a fresh clone of ff1e3c1 with an empty build folder, in the environment that CI
uses (``env -i``, an empty HOME, the machine's PATH), started after the build cache of make-signoff-1
was lost. The clone was brought to 22f084d and then to a0ad076 while the layouts ran. Those commits
change the bench, the final revision's bench patch, the Makefiles and documents, and none of them
is an input of a layout stage, so the layouts are those of ff1e3c1's scripts. The run has not
reached its end, so it signs nothing off.

Repeatability
-------------

The base's detailed routing gives the same database as route-base-5 and make-signoff-1 (stage hash
``fac05de2d20bd52eded0``), with the same violation counts in each iteration::

   [INFO DRT-0199]   Number of violations = 30070.
   [INFO DRT-0199]   Number of violations = 3509.
   [INFO DRT-0199]   Number of violations = 2134.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   5_2_route                       7730          38348 fac05de2d20bd52eded0

The final revision's detailed routing gives the same database as route-final-1 and make-signoff-1
(stage hash ``e8136968cdeaa387f478``), from the same first pass::

   [INFO DRT-0199]   Number of violations = 31428.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   5_2_route                       8024          39923 e8136968cdeaa387f478

The base's first ECO pass, on the parasitics of this run's ``--only parasitics`` run, repeats
make-signoff-1's to the last digit: 1,198 cells swapped, 603 added, and the same slack in its own
view::

   ECO after the threshold-voltage swaps: 1198 cells swapped, setup 1.3441470212846234 hold -18.910165176033235 slew 99 capacitance 0
   ECO: 603 cells added, 603 cells new, resized or moved
   ECO after the repair: setup 1.3441470212846234 ps, hold 10.000361689846187 ps, 0 slew and 0 capacitance violations (new nets without parasitics)

Stage times
-----------

The two revisions ran side by side from the base's floorplan, at eight threads each. Each stage's
time is the flow's own (Elapsed time in its log).

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final revision
   * - synthesis (Yosys)
     - 3 min 57 s
     - 3 min 49 s
   * - timing-driven global placement
     - 20 min 2 s
     - 23 min 22 s
   * - electrical repair, legalization
     - 2 min 43 s
     - 3 min 37 s
   * - clock tree with its repair
     - 7 min 32 s
     - 13 min 2 s
   * - global routing with its repair
     - 8 min 2 s
     - 7 min 36 s
   * - detailed routing
     - 2 h 8 min 50 s, peak 39.3 GB
     - 2 h 13 min 44 s, peak 40.9 GB
   * - ECO's first pass (swaps, buffers, incremental global routing)
     - 7 min 24 s, peak 3.4 GB
     - \-

Both detailed routes took longer than in make-signoff-1 (1 h 31 min and 1 h 57 min), since CI dry
runs and bench builds ran beside them on the same cores.

A fault found by reading the chain
----------------------------------

The final revision's whole run reads its bench from build/prefetch/tb, which only ``make
prefetch-sources`` writes, and no step of make signoff made it: in this clone, build/prefetch held
the patched RTL alone. The whole run of ``pte_prefetch`` would have failed its design, bench,
coverage, mutants and gate-level checks on missing files. 22f084d makes the patched bench the first
step of the final revision's chain. This run's chain had started before that commit, so
``make prefetch-sources`` was run once by hand in the clone.

Not run yet
-----------

From the base's ECO routing from the start (started when the final revision's router released the
memory lock) and the final revision's final report on: the final revision's first ECO pass and its
routing, both revisions' second ECO passes, the
parasitics runs on the ECO layouts, views, the recorded whole runs, the own checks and the summary. A later ``make
signoff`` in the same clone goes on from the results and stamps.
