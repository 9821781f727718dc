signoff-base-1: the first whole sign-off run
============================================

This is ``signoff run signoff/pte.toml`` with every check, both modes and every corner, six jobs, on commit 65f1210. Detailed routing had not converged (route-base-1), so the final stage was run on the globally routed database with ``SKIP_DETAILED_ROUTE=1`` given on the command line. The database, netlist and GDS that the run read therefore have every cell, the clock tree, the power grid and the fill cells, but no signal wires. The run took 34 minutes and ended in SIGNOFF FAIL with 13 checks passed.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 64 s
   FAIL  structure    4 of 6 items passed, 83 s
   FAIL  crossings    1 of 2 items passed, 151 s
   FAIL  routing      4 of 6 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 237 s
   FAIL  lvs          6 of 7 items passed, 239 s
   PASS  grid         7 of 7 items passed, 291 s
   PASS  bench        16 of 16 items passed, 530 s
   PASS  coverage     8 of 8 items passed, 540 s
   PASS  macros       11 of 11 items passed, 703 s
   PASS  gatesim      24 of 24 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 1828 s
   PASS  mutants      2 of 2 items passed, 1977 s
   FAIL  rtl          3 of 6 items passed, 2061 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL pte (not signed off): 13 passed; failed: rtl, structure, crossings, routing, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record

The failures fall into four classes.

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - figure
     - what follows
   * - no signal wires in this layout
     - routing, lvs, and through the missing extraction power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - 110,132 of 110,461 signal nets open; every timing check stops at "extraction found no routed net"
     - pending until detailed routing converges; sdc, constrained and exceptions passed on the placed database (``signoff --early``)
   * - final netlist against the RTL
     - rtl
     - 4 of 1,034 outputs, 12,482 of 18,091 register next states and 18 of 1,925 macro inputs differ; 929 RTL registers have no partner
     - pending; the bench passes on the synthesized and final netlists from random starts (gatesim 24 of 24) and equiv proves the final netlist equal to the synthesized one
   * - lists missing from the configuration
     - structure, crossings
     - 26 constant outputs and 9 unread inputs not allowed; 329 crossings in 8 groups not listed
     - mended: each now has an entry with its reason, and ``--only structure,crossings`` passes (7 of 7 and 8 of 8)
   * - no recorded figures
     - record
     - runs/signoff.csv has no row
     - pending until a whole run on a routed layout is made with ``--record``

The register mismatch is the one finding here that the layout does not explain. The outputs that differ include ``m_axi_arsize[2]`` and ``m_axi_awsize[2]``, bits that only ever load a 1 into output registers without reset. Synthesis folds such a register into a constant, while the RTL starts it at a random value, so the two differ until the first burst. The 929 RTL registers without a partner (``u_mmt.e_close_timer[*][1]`` first) are registers that synthesis merged or removed, and their neighbours' next states then differ in the random comparison. The cause of the remaining register differences was not traced in this run.

DRC passed on cells, power grid and fill, but without signal wires it says nothing about routing. The run's own figures (placement, size, equivalence) are in build/signoff/pte/report.json and are not committed, since most of them describe an unrouted layout.
