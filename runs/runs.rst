Runs
====

Each row is one run of the flow on the full design. Timing is func mode at the slow corner (SS, 5% OCV, 10% on the macros, 30 ps setup uncertainty, ideal clocks, placement parasitics). Area is cells, taps and macros. A dash means the stage that measures the figure was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-base-1
     - f0e3642
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,151 (94,578 cells)
     - synth-base-1.rst
   * - place-base-1
     - 5801f80
     - detailed placement
     - -334.9
     - -385
     - not run
     - not run
     - \-
     - 27,550 (85,405 cells at synthesis)
     - place-base-1.rst
   * - place-base-2
     - 10247b5
     - detailed placement
     - -152.7
     - -1.3
     - not run
     - not run
     - \-
     - 27,206 (84,702 cells at synthesis)
     - place-base-2.rst
   * - place-base-3
     - 9b42afe
     - detailed placement
     - -63.9
     - -5.1
     - not run
     - not run
     - \-
     - 27,037 (83,797 cells at synthesis)
     - place-base-3.rst
   * - place-base-4
     - 70a4146
     - detailed placement
     - -142.5
     - -56.1
     - not run
     - not run
     - \-
     - \- (89,409 cells at synthesis)
     - place-base-4.rst
   * - place-base-5
     - 65f6d54
     - detailed placement
     - -6.9
     - -0.16
     - not run
     - not run
     - \-
     - 27,611 (89,409 cells at synthesis)
     - place-base-5.rst
   * - cts-base-1
     - 39958b4
     - clock tree and repair
     - -40.1
     - -0.10
     - -57.0 ps fast, 107 endpoints
     - not run
     - \-
     - \-
     - cts-base-1.rst
   * - route-base-1
     - 4822f52
     - global routing, detailed routing stopped in its second pass
     - not timed
     - not timed
     - not timed
     - 0 (global routing)
     - 33,969 after the first pass
     - \-
     - route-base-1.rst
   * - outline-final-1
     - 65f6d54 and the prefetch patch
     - floorplan of the final revision
     - \-
     - \-
     - \-
     - \-
     - \-
     - 28,349 (96,081 cells at synthesis)
     - outline-final-1.rst
   * - signoff-base-1
     - 65f1210
     - whole sign-off on the globally routed database, no signal wires
     - not timed
     - not timed
     - not timed
     - \-
     - passed (cells, grid and fill only)
     - \-
     - signoff-base-1.rst
   * - route-base-2
     - 4822f52 (tree of cts-base-1)
     - detailed routing, filler cells, final stage and GDS
     - see signoff-base-2
     - see signoff-base-2
     - see signoff-base-2
     - 0 (global routing)
     - 0 after 19 passes, no antenna violation
     - \-
     - route-base-2.rst
   * - signoff-base-2
     - 7810603 on the layout of route-base-2
     - whole sign-off, both modes, every corner, routed layout
     - -90.9 (extracted)
     - -6.0 (278 endpoints)
     - -42.7 ps fast, 238 endpoints
     - \-
     - 0 (drc and routing pass)
     - 29,256 (109,085 cells placed)
     - signoff-base-2.rst
   * - cts-base-2
     - d234d83
     - synthesis to global routing at S = 275.5 um, split clock tree
     - +0.4 (after the tree repair)
     - 0
     - -33.6 ps, 13,059 hold buffers
     - 0
     - \-
     - \- (90,517 cells at synthesis)
     - cts-base-2.rst
   * - eco-base-1
     - 40090cf on the layout of route-base-2
     - timing ECO, repair done; routing stopped on DRT-1231, then in its second pass
     - +0.08 (estimate before routing)
     - \-
     - +2.4 ps (estimate before routing)
     - \-
     - 3,096 when stopped
     - \-
     - eco-base-1.rst
   * - synth-base-2
     - 6944008
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24,385 (80,788 cells)
     - synth-base-2.rst
   * - cts-trial-4
     - 771ba00 (placement of cts-base-2)
     - tree, four trials (scan order kept; level balancing, gate cloning dropped)
     - +0.9 (scan order, after repair)
     - 0
     - +7.8 ps, 5,743 hold buffers
     - \-
     - \-
     - \-
     - cts-trial-4.rst
   * - route-base-3
     - 771ba00, flow of 00d2389, final stage of c1c7834
     - detailed routing and final
     - -0.0 (after the tree repair)
     - 0
     - +6.6 ps after the tree repair, 5,705 hold buffers
     - 0
     - 0 (router), 0 antenna
     - \- (90,517 cells at synthesis)
     - route-base-3.rst
   * - outline-final-2
     - bb3cc63
     - floorplan of both revisions
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,294 base, 26,830 final (81,161 and 85,007 cells)
     - outline-final-2.rst
   * - route-base-4
     - b752229 (trial, S = 268.5 um)
     - detailed routing, final and whole sign-off run
     - -43.2 (sign-off, slow)
     - -0.8 (sign-off)
     - -14.2 ps (sign-off, fast), 6,303 hold buffers
     - 0
     - 0 (router), 0 antenna
     - 27,498 (80,742 cells at synthesis)
     - route-base-4.rst
   * - cts-base-3
     - ee9fbb5 (frozen, S = 268.1 um)
     - global routing
     - +0.2 (after the tree repair)
     - 0
     - +4.1 ps after the tree repair, 5,963 hold buffers
     - 0
     - \-
     - 26,412 placed (81,161 cells at synthesis)
     - cts-base-3.rst
   * - route-base-5
     - ee9fbb5 (frozen, S = 268.1 um)
     - detailed routing, final, sign-off timing groups, ECO
     - -52.2 (sign-off, slow, before the ECO)
     - -4.0 (sign-off, before the ECO)
     - -24.4 ps (sign-off, fast, before the ECO), 5,963 hold buffers
     - 0
     - 0 (router)
     - 26,412 placed, 27,529 with the tree and repair (81,161 cells at synthesis)
     - route-base-5.rst
   * - route-final-1
     - ee9fbb5 with the prefetch patch
     - detailed routing, final, sign-off timing groups, ECO repair part
     - -39.2 (sign-off, slow, before the ECO)
     - -3.7 (sign-off, before the ECO)
     - -22.6 ps (sign-off, slow, before the ECO), 6,479 hold buffers
     - 0
     - 0 (router)
     - 28,166 with the tree and repair (85,007 cells at synthesis)
     - route-final-1.rst
   * - route-eco-1
     - ee9fbb5 (frozen, S = 268.1 um)
     - the base's ECO routed from the start, final, whole sign-off run (SIGNOFF OPEN: slack, clocks, electrical)
     - -26.2 (sign-off, slow)
     - -0.04 (sign-off)
     - -4.8 ps (sign-off, fast), 6,730 hold buffers
     - 0
     - 0 (router and sign-off DRC)
     - 27,586 (13,964 of cells, 224 of taps, 13,398 of macros; 91,803 cells placed)
     - route-eco-1.rst
   * - route-eco-2
     - ee9fbb5 (frozen, S = 268.1 um)
     - swap-only second ECO pass on route-eco-1 (33 cells), sign-off timing groups; its whole run stopped unfinished
     - -2.0 (sign-off, slow)
     - -0.01 (sign-off)
     - -4.8 ps (sign-off, fast), 6,730 hold buffers
     - 0
     - 0 (router)
     - 27,586 (91,803 cells placed)
     - route-eco-2.rst
   * - route-eco-3
     - ee9fbb5 (frozen, S = 268.1 um)
     - swap-only second ECO pass on route-eco-1 with the constraints evaluated on the routed layout (64 cells), sign-off timing groups
     - +4.4 (sign-off, slow)
     - 0 (sign-off)
     - -4.8 ps (sign-off, fast), 6,730 hold buffers
     - 0
     - 0 (router)
     - 27,586 (91,803 cells placed)
     - route-eco-3.rst
   * - route-eco-4
     - ee9fbb5 (frozen, S = 268.1 um)
     - second ECO pass on route-eco-1 with 71 placed cells and an incremental route of the 14,513 nets within 4 um; stopped in the router's second pass
     - +4.4 (ECO's own view)
     - \-
     - +10.0 ps (ECO's own view, new nets without parasitics)
     - \-
     - 19,742 after the first pass (stopped)
     - \-
     - route-eco-4.rst
   * - route-eco-5
     - ee9fbb5 (frozen, S = 268.1 um)
     - swap-only second ECO pass on route-eco-1 with the capture-clock hold steps (65 cells, one clock gate to SLVT), whole sign-off run: SIGNOFF OPEN, 26 groups pass; clocks, electrical open
     - +4.4 (sign-off, slow)
     - 0 (sign-off)
     - +0.2 ps (sign-off, fast), 6,730 hold buffers
     - 0
     - 0 (router and sign-off DRC)
     - 27,586 (91,803 cells placed)
     - route-eco-5.rst
   * - route-final-2
     - ee9fbb5 with the prefetch patch
     - the final revision's ECO (1,472 flavour swaps, 754 cells added) routed from the start, final, sign-off timing groups
     - -18.1 (sign-off, slow)
     - -0.33 (sign-off)
     - -2.3 ps (sign-off, fast)
     - 0
     - 0 (router)
     - \-
     - route-final-2.rst
   * - route-final-3
     - ee9fbb5 with the prefetch patch
     - swap-only second ECO pass on route-final-2 (234 cells), two whole sign-off runs: SIGNOFF FAIL on a chained bench run, then on the corrected list SIGNOFF FAIL on mutants only (83.3%, 25 of 30); slack, clocks, electrical open
     - +4.6 (sign-off, slow)
     - 0 (sign-off)
     - -2.3 ps (sign-off, fast), 7,232 hold buffers
     - 0
     - 0 (router and sign-off DRC)
     - 28,221 (14,599 of cells, 224 of taps, 13,398 of macros; 96,409 cells placed)
     - route-final-3.rst
   * - route-final-4
     - ee9fbb5 with the prefetch patch
     - swap-only second ECO pass on route-final-2 with the capture-clock hold steps (235 cells, one clock gate to SLVT), whole sign-off run: SIGNOFF OPEN, 27 groups pass (mutants 86.7%); clocks, electrical open
     - +4.6 (sign-off, slow)
     - 0 (sign-off)
     - +2.0 ps (sign-off, fast), 7,232 hold buffers
     - 0
     - 0 (router and sign-off DRC)
     - 28,221 (14,599 of cells, 224 of taps, 13,398 of macros; 96,409 cells placed)
     - route-final-4.rst
   * - make-signoff-1
     - ee9fbb5
     - make signoff from a clean clone of d3b8c81: both revisions to detailed routing (same databases as route-base-5 and route-final-1), the base's first ECO pass (603 cells added), its ECO routing (0 violations) and swap-only second pass (own view setup +11.7, hold +4.6 ps), the final revision's first ECO pass (754 cells); stopped by a full disk and a Makefile fault, resumed, then lost with the machine's build cache before its whole runs
     - +1.3 (the base's first ECO pass, its own view, slow)
     - 0 (same view)
     - +10.0 ps (ECO's own view, fast), 599 hold buffers added by the ECO
     - 0
     - 0 (router, both revisions)
     - \-
     - make-signoff-1.rst
   * - make-signoff-2
     - ee9fbb5
     - make signoff from a clean clone of ff1e3c1: both revisions routed in detail (same databases as route-base-5 and route-final-1, 0 violations), the base's first ECO pass (same as make-signoff-1's) and its ECO routing started; not yet at its end
     - \-
     - \-
     - \-
     - 0
     - 0 (router, both revisions)
     - \-
     - make-signoff-2.rst
   * - make-signoff-3
     - ee9fbb5
     - make signoff from a clean clone of 0067376: both revisions routed in detail (same databases as route-base-5 and route-final-1, 0 violations), the base through its first ECO pass (same as make-signoff-1's) and into its ECO routing; not at its end
     - \-
     - \-
     - \-
     - 0
     - 0 (router, both revisions)
     - \-
     - make-signoff-3.rst
   * - scan-enable-1
     - ee9fbb5
     - shift-mode paths from scan_en on make-signoff-3's routed base before its ECO, with its sign-off parasitics
     - +3,946.5 (shift, setup from scan_en)
     - 0.000
     - +23.9 ps (shift, from scan_en, fast)
     - \-
     - \-
     - \-
     - scan-enable-1.rst
   * - shift-clocks-1
     - ee9fbb5
     - signoff --early on CI's placed database, shift clocks asynchronous (a32cf1d) then synchronous: constrained and exceptions OPEN on their 'tool:' rows, then PASS without them
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - shift-clocks-1.rst
   * - make-signoff-4
     - ee9fbb5
     - make signoff from a clean clone of a32cf1d, brought to 00c4f1d: both revisions routed in detail (same databases as route-base-5 and route-final-1, 0 violations), the base's parasitics run with the new shift constraints, the base's ECO routing started; not at its end
     - +3,947.8 (shift, base before its ECO)
     - \-
     - +11.1 ps (shift, base before its ECO, fast)
     - 0
     - 0 (router, both revisions)
     - \-
     - make-signoff-4.rst
   * - grt-repair-1
     - ee9fbb5
     - both revisions through global routing with hold and slew repaired on the global routes (5 ps hold margin), the final revision routed, one swap-only ECO pass and its whole run (SIGNOFF FAIL on hold at the fast corner); the base not routed
     - +0.4
     - 0.000
     - -2.9 ps (final revision, fast, 7 endpoints)
     - 0
     - 0 (router, final revision)
     - 28,189.4 (final revision: cells, taps and macros)
     - grt-repair-1.rst
   * - gate-swap-1
     - ee9fbb5
     - the base routed with the current flow (0 violations), its swap-only ECO and whole run (SIGNOFF FAIL on hold at the fast corner, one scan input); the final revision's hold ECO at single pins (stopped in its route) and hold ECO at clock gates, with its whole runs (hold met)
     - +0.7 (base), +0.4 (final revision)
     - 0.000
     - -7.8 ps (base, fast, 1 endpoint); +0.6 ps (final revision, fast)
     - 0
     - 0 (router, base)
     - 27,965.8 (final revision: cells and macros, sign-off figures)
     - gate-swap-1.rst
   * - grt-mend-1
     - ee9fbb5
     - the base's global routing with wide nets split and port hold margin; detailed routing not finished (first pass 30,253 violations in 1 h 01 min)
     - -52.9 (global routes)
     - \-
     - +5.0 ps (global routes, 5 ps margin, ports 20 ps)
     - 0
     - \-
     - \-
     - grt-mend-1.rst
   * - clock-slew-1
     - ee9fbb5
     - the final revision routed with clock-path slew repaired on the global routes (19 tree drivers sized up, 4 split buffers; 0 router violations); ECO passes and whole run not run; one register clock pin stays at 60.04 ps against 60 at the slow corner
     - -39.4 (global routes); -49.2 at sign-off before the ECO passes
     - \-
     - +5.1 ps (global routes); -5.9 ps at sign-off before the ECO passes
     - 0
     - 0 (router)
     - \-
     - clock-slew-1.rst
   * - make-signoff-5
     - ee9fbb5
     - make signoff at commit cd805a5: the final revision's chain on the layout of clock-slew-1 to its recorded whole run (SIGNOFF OPEN, clocks open on port skew); the base's global routing stopped in the clock-path slew repair; mended, its global routes end with 0 overflow and hold +5.0 ps on the flow's view; its detailed routing stopped in its fourth pass (2,165 violations after the third)
     - +0.8 (final revision)
     - 0.000
     - +0.2 ps (final revision, fast)
     - 0
     - 0 (final revision, router and sign-off)
     - 14,691.9 cells, 13,398.4 macros (final revision, sign-off figures)
     - make-signoff-5.rst
