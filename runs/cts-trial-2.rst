cts-trial-2: clock-tree slew
============================

The project's clock-slew check (scripts/check_clock_slew.tcl) found 292 clock-tree pins of cts-base-1 over the 60 ps limit at the slow corner. The worst were the inputs of 24 leaf buffers on one net, driven by a single BUFx12 from up to 125 um away (292 ps), register clock pins behind an overloaded leaf (123 ps), and the two writeback page buffers' clock pins, both hung on one leaf net, the second 50 um from its driver (113 ps).

These were scratch sessions on the placed database of place-base-5, two threads each, with the tree builder's options changed and no repair. Skew and insertion are over all registers and macro clock pins, and slews are the worst at the slow corner in func mode (typical slews are within a few picoseconds of them).

.. list-table::
   :header-rows: 1

   * - tree options beside the stock ones
     - leaf buffer input (ps)
     - register pin (ps)
     - macro pin (ps)
     - skew (ps)
     - insertion (ps)
   * - none (cts-base-1, after repair)
     - 292.0
     - 122.7
     - 112.6
     - 159.9
     - 482.1
   * - clusters of 12 within 30 um, buffers every 40 um
     - 216.7
     - 211.9
     - 122.2
     - 186.2
     - 495.3
   * - buffers every 30 um, branch buffers every 20 um
     - 185.3
     - 106.5
     - 112.6
     - 144.3
     - 608.9
   * - BUFx24 at the root and on the trunk
     - 136.8
     - 132.8
     - 109.5
     - 153.6
     - 481.9
   * - clusters of 10 within 40 um, BUFx12 and BUFx24, obstruction aware
     - 160.8
     - 143.9
     - 106.6
     - 170.6
     - 508.7

No option meets the limit. A BUFx24 trunk halves the worst leaf-buffer slew, but every tree still leaves overloaded leaves and long macro clock wires. The next pass needs a scripted clock-net repair after the tree, which splits a clock net whose driver sees more than its slew allows into clusters, each with a buffer of its own. The macro hang now takes one leaf per macro (flow/cts_hang.tcl), which is not yet in a routed run. The routed run of this revision (route-base-1) carries the stock tree of cts-base-1.
