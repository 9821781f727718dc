signoff-base-2: the first whole sign-off run on a routed layout
===============================================================

This is ``signoff run signoff/pte.toml --record`` with every check, both modes and every corner, six jobs, on the routed layout of route-base-2 (its GDS, database and netlist copied into the base results). The configuration, constraints, RTL and bench are those of commit 7810603. The layout itself was built by the flow of 4822f52 with the tree of cts-base-1, and its synthesized netlist is from before the register-name fix of 771ba00. The run took 59 minutes and ended in SIGNOFF OPEN: 23 checks pass, and the five that fail are all under rows of signoff/pending.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  crossings    8 of 8 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 460 s
   PASS  grid         7 of 7 items passed, 478 s
   PASS  bench        16 of 16 items passed, 623 s
   OPEN  electrical   6 of 13 items passed, 686 s
   PASS  parasitics   3 of 3 items passed, 688 s
   OPEN  slack        32 of 39 items passed, 694 s
   PASS  corners      11 of 11 items passed, 694 s
   PASS  coverage     8 of 8 items passed, 845 s
   PASS  macros       11 of 11 items passed, 1443 s
   PASS  power        4 of 4 items passed, 1815 s
   OPEN  ir           1 of 2 items passed, 2375 s
   PASS  gatesim      24 of 24 items passed, 2383 s
   PASS  routing      6 of 6 items passed, 2648 s
   PASS  exceptions   3 of 3 items passed, 3232 s
   OPEN  clocks       11 of 16 items passed, 3232 s
   PASS  constrained  19 of 19 items passed, 3232 s
   PASS  sdc          23 of 23 items passed, 3235 s
   OPEN  rtl          3 of 6 items passed, 3321 s
   PASS  drc          3 of 3 items passed, 3385 s
   PASS  mutants      2 of 2 items passed, 3550 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pte (not signed off): 23 passed; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, LVS, DRC, the grid, parasitics and power pass on a real layout for the first time. The DRC deck ran on 157 of the die's 784 windows, and 85,627 markers in 19 rules that stock blocks also break were not judged. LVS on ASAP7 traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck. Power is 114.9 mW on the workload at the typical corner, 85.7 mW of it in the macros, whose figures rest on the typical-only SRAM models and are estimates.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 109,085 (89,396 at synthesis)
   * - cell area, macro area
     - 15,858 um2, 13,398 um2
   * - utilization of the core bounding box
     - 40.6%
   * - wire length, vias
     - 954,048 um, 1,165,105
   * - setup WNS func, slow / typical / fast
     - -90.9 ps / 91.9 ps / 174.6 ps
   * - hold WNS func, slow / typical / fast
     - -10.9 ps / -30.5 ps / -42.7 ps
   * - setup WNS shift, slow
     - 314.7 ps
   * - static drop VDD / VSS
     - 2.11% / 1.15%
   * - power (typical, workload)
     - 114.9 mW, of which clock 13.1 mW and leakage 1.9 mW
   * - line and branch coverage
     - 99.73% / 99.70%
   * - mutants caught, all / control
     - 90% / 90%

The open checks
---------------

slack. At the slow corner 278 of 39,583 func endpoints miss setup, by 6 ns in all. The worst is a clock-gate enable::

   Startpoint: u_lookup.merge_a_ways[7]$_SDFF_PN0_
   Endpoint: _156493_ (rising clock gating-check end-point clocked by clk)
      0.0003    0.3819 ^ u_lookup.merge_a_ways[7]$_SDFF_PN0_/CLK (SDFHx2_ASAP7_75t_R)
      0.0168    1.2700 ^ _156493_/ENA (ICGx1_ASAP7_75t_R)
      0.0002    1.3023 ^ _156493_/CLK (ICGx1_ASAP7_75t_R)
                                        -0.0909   slack (VIOLATED)

The gate's clock pin arrives 80 ps before the register that launches its enable, because the tree builder put the gates on a shallow tree of their own and padded the register tree's root with three delay buffers. Hold misses at every corner, 238 endpoints at fast with -42.7 ps at worst, the worst of them a scan-in path from one flop to the next (m_axi_wdata[252] to m_axi_wstrb[19]/SI). Both are for the ECO stage on the routed database (make eco) and for a tree with the gates tapped lower.

clocks. The clk port registers spread up to 78.7 ps from their mean against the 50 ps of the limits (752 of 3,363 at the slow corner), and 27 register clock pins see 107.3 ps of slew at the typical corner against the SDC's 60 ps. This is the stock tree of cts-base-1. The split hook of cts-trial-3 meets the slew at the tree stage but is not in this layout.

electrical. 155 data pins at the slow corner see more than the Liberty's 320 ps of slew, the worst 411.9 ps, after the flow's last repair at placement. The 16 scan_out ports are driven straight from their last flops, because the chains are stitched after the ports are buffered.

ir. VDD drops 2.11% (14.8 mV at _090730_, x 158.5 um, y 108.8 um) against the 2% of the limits, with VSS at 1.15%. The grid is fed over its 13 pin shapes on M9. The drop is within 0.12 points, and rests on the estimated macro power.

rtl. The netlist of this layout fails the comparison with the RTL in 4 outputs, 12,482 register next states and 18 macro inputs, and 929 RTL registers have no partner. The cause is in synthesis, not the design. Coarse synthesis merged the words of register arrays into wider ones, and the flops took the merged word's name, so that the RTL's u_mmt.e_close_timer[9][1] came out as u_mmt.e_close_timer[1][9] and was paired with the wrong register. Everything that depends on a wrongly paired register then differs. Commit 771ba00 maps register arrays to flops one word at a time before coarse synthesis. A scratch run of the rtl check alone on that commit's synthesized netlist (rtl-synth-2, ``signoff run --only rtl`` with files pointed at it, 707 s) passes every output, register, clock, reset and macro item, with 64 of 59,554 compare points, the CRC terms, resting on 20,000 random cycles. The cell count rose from 89,396 to 90,517 and the area by 0.5%. The layout has not been rebuilt from it yet.

The project's own checks
------------------------

The own checks of ``make signoff`` were run one by one on the same layout, with the sign-off's parasitics for the clock checks (``make scan-shift PTE_SCAN_DB=.../6_final.odb``, ``make xcheck``, ``make check-layout-final PTE_LAYOUT_SPEF=...``, ``make check-layout-cases``). ``make signoff`` itself was not run end to end, because its first step would now rebuild the base from synthesis with the flow of 771ba00 and d6acfde.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all 16 chains
     - pass, and both bad-input cases rejected
   * - four-state reset check
     - pass, and its bad-input case rejected
   * - final utilization over the L core
     - pass, 54.69% against the 59.9% ceiling (21,076 um2 of filler and decap cells left out)
   * - SLVT share
     - pass, 6.3% of cells, 4.4% of cell area
   * - insertion delay
     - pass, 469.6 ps at the slow corner against 500 ps
   * - clock skew over registers and macro pins
     - fail, 167.8 ps at the slow corner; port registers up to 78.7 ps from the mean against 30 ps
   * - clock-tree slew, every corner and mode
     - fail, 251.1 ps at the slow corner (287 pins over 60 ps), leaf buffer inputs worst
   * - bad-input cases of the layout checks
     - all seven rejected

The record check wrote runs/signoff.csv and compared nothing, as it does on a first run.
