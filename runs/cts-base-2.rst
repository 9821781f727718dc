cts-base-2: the rebuilt base through global routing
===================================================

This is the flow of commit d234d83 from synthesis to global routing, eight threads, in a variant of its own (``make grt PTE_FLOW_VARIANT=next``). Three things changed against the layout of signoff-base-2: synthesis maps register arrays word by word (771ba00), the outline is the frozen S = 275.5 um, and the clock tree goes through the split hook of cts-trial-3 without padding. The stages took 3.8 minutes for synthesis, 1.2 for the floorplan, 25.3 for global placement, 3.3 for placement repair and legalization, 6.3 for the placement checks and picture, 16.1 for the tree and 6.7 for global routing (make flow-times).

Placement is as before. Synthesis gave 90,517 cells, the floorplan check passes at the new outline with 16 chains (15 of 1,250 or 1,251 flops on clk, 86 on apb_pclk), and the placed func timing at the slow corner reads WNS -8.6 ps, TNS -0.22 ns, against -6.9 ps and -0.16 ns for place-base-5.

The tree stage::

   Took 13 macro clock pins off the clock ahead of the tree
   Clock split pass 1: 72 nets over 48.0 ps, 7 behind a slow driver, 159 buffers so far
   Clock split pass 4: 0 nets over 48.0 ps, 0 behind a slow driver, 198 buffers so far
   Clock split: 198 buffers added or sized for slew, 0 for balance, worst tree slew 47.7 ps
   worst slack max -203.38
   worst slack min -90.14
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12473 hold buffers.
   worst slack max 0.44
   worst slack min -33.56

The first try of this stage stopped in the split hook, which found a clock gate (ICGx1) driving its branch's first buffer with 77 ps of slew and could neither size a gate nor buffer a single load close to its driver. Commit d234d83 sizes the gate up in its own Vt, or buffers the load at the gate, and the second try met the slew limit with 198 new or sized buffers.

After the repair the flow reads setup met (+0.4 ps) on placement parasitics, two corners in one session, and hold 33.6 ps short at scan inputs (m_axi_wstrb[8]$_SDFFE_PN0P_/SI). The repair's own count (RSZ-0032) is 12,473 hold buffers against 8,466 in cts-base-1, but that count understates the cells. Counted in the databases by scripts/hold_buffers.tcl (instances named hold*, all BUFx2_ASAP7_75t_R), the tree stage of this run left 13,059 hold buffers, and cts-base-1 left 16,347, which the routed layout of route-base-2 still carries. The split tree and the new netlist thus need a fifth fewer hold buffers, although the skew is unchanged (158.1 ps in cts-trial-3).

Most hold buffers serve the scan chains. Following each hold buffer's output through further hold buffers to its first other load, 8,775 of the 13,059 (67%) end at a scan input here, and 9,461 of the 16,347 (58%) in cts-base-1. The chains are stitched by location before the tree exists, so that a chain often crosses from an early leaf to a late one, where a flop-to-flop scan path has almost no delay to set against the skew. Ordering each chain by clock leaf after the tree is the next step to try, together with moving the gate taps lower in the tree.

The project's clock checks on the tree stage's database (``make check-layout-tree PTE_FLOW_VARIANT=next``, placement parasitics, one corner a session) pass the clock-path slew at every corner and in both modes, and still fail the skew:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - worst clock-tree slew
     - 47.7 ps
     - under 60 ps
     - under 60 ps
   * - skew over registers and macro pins
     - 122.1 ps
     - 98.2 ps
     - 84.4 ps
   * - farthest port register from the mean (bound 30 ps)
     - 62.7 ps (217 outside)
     - 53.9 ps (91 outside)
     - 48.8 ps (50 outside)
   * - insertion delay (bound 500 ps)
     - 471.5 ps
     - 358.5 ps
     - 293.6 ps

Global routing ended without overflow::

   M2             1100808        388689           35.31%             0 /  0 /  0
   M3             1507544        559913           37.14%             0 /  0 /  0
   M4             1155958        256398           22.18%             0 /  0 /  0
   M5             1242097        199242           16.04%             0 /  0 /  0
   M6              926536        179161           19.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1126688 um

This variant was not routed in detail. The detailed router needs about 43 GB and two hours at this size (route-base-2), which did not fit beside the ECO run and the CI run of the same session.
