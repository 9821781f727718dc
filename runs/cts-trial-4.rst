cts-trial-4: scan order by clock arrival, and three tree changes for the clock gates
==================================================================================

Every attempt starts from the placed database of cts-base-2 (synthesis of 771ba00, S = 275.5 um) and runs the ORFS tree stage of the flow at four threads in a variant of its own (t1 to t4). The tree stage of cts-base-2 left 13,059 hold buffers, 8,775 of them on paths into scan inputs, and its worst setup endpoint was a clock-gate enable.

Scan order (t1, kept)
---------------------

The chains were stitched by location before the tree, so a shift path often ran from a flop on an early leaf to one on a late leaf, and hold repair padded it. flow/scan_order.tcl now restitches each chain after the tree, with the same flops and ports. It reads the clock arrival of every flop, sorts the leaf groups into 10 ps bands from the latest to the earliest, and walks each band by nearest neighbour, so that along a chain the arrival falls or rises by less than one band. Electrical repair then buffers the longer scan wires, and the chain file of the tree stage (scan_chains_cts.txt) describes the new order::

   [INFO FLW-0946] Scan chains ordered by clock arrival in 10 ps bands: 10078 steps to a later flop, at most 9.7 ps, 37 buffers removed
   [INFO RSZ-0032] Inserted 5743 hold buffers.
   worst slack max 0.88
   worst slack min 7.75

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics
     - cts-base-2
     - t1, chains in clock order
   * - hold buffers in the database (scripts/hold_buffers.tcl)
     - 13,059
     - 5,743
   * - of them ending at a scan input
     - 8,775
     - 1,240
   * - worst setup / hold slack after repair (ps)
     - +0.4 / -33.6
     - +0.9 / +7.8

The scan shift simulation passes through all 16 chains on the t1 tree database with its new chain file (``make scan-shift PTE_SCAN_DB=.../t1/4_cts.odb PTE_SCAN_DESCRIPTION=.../t1/scan_chains_cts.txt``: SCAN PASS, after both bad-input cases were rejected). The first version of the hook also removed the tree's dummy loads, which are buffers without an output net. It now leaves buffers on clock nets alone.

Clock gates (t2 to t4, not kept)
--------------------------------

Clock arrivals by sink class in the tree of cts-base-2 (slow corner, placement parasitics, after repair) show where the enable paths lose their time::

   gate       n    253 min  243.8 mean  325.7 max  370.7
   reg        n  18850 min  100.6 mean  421.8 max  499.6
   macro      n     13 min  425.3 mean  455.2 max  501.7

The builder reports the gates as sinks of a tree of their own ("Clock net clk for macros has 874 sinks" in t4), apart from the register tree, and aligns that tree so that the registers behind each gate arrive with the ungated ones. A gate's clock pin thus arrives earlier than its registers by the gate and the buffers under it, 80 ps on average and 186 ps on the worst enable path (launch at 434.4 ps, gate at 247.9 ps), and the ICGx1 setup check takes another 69 ps.

* t2, the builder's level balancing with BUFx4, x8, x12 and x16f: before repair the worst setup slack was -219 ps against -203, the worst hold slack -134 ps against -90, and report_clock_skew 299 ps against 266. Stopped before repair.
* t3, gates cloned before the tree (flow/cts_clone.tcl, PTE_GATE_CLONES=1) so that each copy drives at most 16 registers within 25 um from their centre, 1,107 copies: the gates still arrived 80 ps early (gate mean 361.6 ps, registers 441.1 ps), because the builder still put a buffer level under nearly every copy, and each enable net now reached up to 16 copies, so the worst enable path fell to -259.6 ps before repair. Only 129 registers hung straight on a gate.
* t4, copies of at most 24 registers within 35 um (621 copies), with the gate nets left out of the builder so that each gate drives its registers directly: the split hook needed 3,169 buffers to bring the gate nets under 48 ps and still ended at 57.1 ps, and before repair the worst setup slack was -581 ps, the worst hold slack -283 ps and report_clock_skew 400 ps. Stopped before repair.

None of the three brings a gate's clock pin closer to its registers in this builder, so the flow keeps the tree of cts-base-2 with the scan order of t1, and the cloning hook stays off. The enable paths are left to the timing repair and the ECO, and the other way out is to compute the worst enables a cycle earlier from registers in the RTL.

Not run: none of t2 to t4 went through timing repair or global routing, and no attempt was routed.
