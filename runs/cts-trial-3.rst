cts-trial-3: clock-net split and balance after the tree
=======================================================

The stock tree breaks the 60 ps clock-path limit because of its geometry, not its buffer count. The last H-tree level drives its leaf buffers over long wires (clknet_6_42__leaf_clk_regs runs 150 um from its BUFx12 to 24 leaf buffers, 32 fF of wire), and the macro hang adds up to 55 um of wire and 25 fF on a leaf net. We added flow/cts_split.tcl, a hook that runs after the macro hang and before the constraints are read again. It works on the built tree in three steps.

First, every tree net whose worst load slew is over 48 ps is repaired, root first. Loads that sit apart are split into location clusters by k-means, each behind a new BUFx12 at its centre. A compact group far from its driver gets a repeater 50 um along the wire, and a compact group close by gets its driver sized up to BUFx16f and then BUFx24. A net waits while its own driver's input is still slow, so the upper levels are settled before their loads are judged. Second, early sink groups (the registers and macro pins on one net) get a BUFx12 next to their driver, one stage a round for up to six rounds, until they reach the 99th percentile of the clock's sink latencies. Clock gates are left out of the groups. Third, the hook legalizes, re-times and stops with a Tcl error if any tree pin is still over 60 ps.

All runs start from the placed database of the base variant. The stock tree and the flow run are the ORFS tree stage in a scratch work home (four threads, no timing repair, about 3 and 6 minutes). The other attempts ran the hook in a plain slow-corner session on the stock tree after the macro hang (build/clk_split/hang.odb). Figures come from the project's clock-slew and clock checks (make check-layout-tree on each database), at the slow corner in func mode. Skew and insertion are over all registers and macro clock pins.

.. list-table::
   :header-rows: 1

   * - attempt (scratch database)
     - leaf buffer input (ps)
     - register pin (ps)
     - macro pin (ps)
     - skew (ps)
     - insertion (ps)
   * - stock tree after the macro hang (hang.odb)
     - 292.0
     - 122.7
     - 109.3
     - 159.9
     - 482.1
   * - split only (split1.odb)
     - 48.2
     - 48.0
     - 37.9
     - 158.1
     - 498.7
   * - split, balance with clock gates counted as sinks (split2.odb)
     - 48.4
     - 52.1
     - 36.7
     - 157.1
     - 600.9
   * - split and balance (split3.odb)
     - 48.4
     - 52.4
     - 36.7
     - 60.4
     - 498.6
   * - split and balance in the ORFS tree stage (flow_split.odb)
     - 48.4
     - 52.4
     - 36.7
     - 62.8
     - 498.6

The flow run passes every slew check at all three corners and in both modes. Its skew is 46.2 ps at the fast corner and 51.1 ps at the typical one, and every sink lies within 50 ps of the register mean at all corners. The port-register check still fails at the slow corner only::

   PASS slow: clk reaches 18785 registers and 13 macro clock pins from 435.8 ps (u_mmt.u_stream_out.storage[1][93]$_DFFE_PP_/CLK) to 498.6 ps (u_fetch_engine.u_buffer[1].u_macro/clk), skew 62.8 ps, register mean 454.2 ps, all within 50 ps of the mean
   FAIL slow: 3363 port registers of clk, the farthest u_dram_if.u_w_port.skid_data[23]$_SDFFE_PN0P_/CLK at +32.8 ps from the mean, bound 30 ps; 8 outside
   PASS slow func: clk buffer pins 17480, worst slew 48.4 ps at clock_split_18/A, limit 60 ps
   PASS fast func: clk register pins 18785, worst slew 48.3 ps at u_order.slot_page[0][19]$_DFFE_PP_/CLK, limit 60 ps

The price is in buffers. The stock tree has 2,448 BUFx12. The flow run adds 155 buffers for slew, sizes up 12 of the stock buffers, and adds 5,419 delay buffers for the balance, so that the tree ends with 8,022 buffers. Without timing repair, func mode with placement parasitics and one corner a session reads:

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree (hang.odb)
     - split and balance (flow_split.odb)
   * - setup WNS, slow
     - -187.1 ps
     - -261.3 ps
   * - hold WNS, slow
     - -109.2 ps
     - -67.0 ps
   * - setup WNS, fast
     - 107.1 ps
     - 64.3 ps
   * - hold WNS, fast
     - -120.0 ps
     - -53.8 ps

Hold improves by about 40 ps at slow and 66 ps at fast. The worst setup path is now a clock-gate enable (_156429_/ENA at -261.3 ps), because the balance delays the registers by about 70 ps on average and leaves the gates' own clock pins where they were. The gates already arrived early (cts-trial-1), so their enables lose what the registers gain.

Two attempts failed on the way. Reading slews right after the netlist edits returned the stock values on the new nets, and the split went on adding buffers to nets that were already fixed, so each pass now runs a full delay update first. Counting the clock gates as sinks padded them every round and moved all their registers with them (insertion 600.9 ps). A scratch tree with the characterization held to 50 ps and 40 fF (configure_cts_characterization ahead of the tree) built a deeper tree with the same long leaf wires, 232 ps at worst by our own net listing, so the stock tree options were kept.

Still open are the 8 port registers at +32.8 ps at the slow corner, the insertion delay 1.4 ps under its 500 ps bound, the gate-enable setup, and the hold-buffer count after repair, which was not run. With both corners loaded in the flow session, the balance reads a latency that mixes the fast early and the slow late arrival, and its target (371.0 ps in the flow log) is not the slow one (452.5 ps in the slow-only session). The result was still within 2.4 ps of the slow-only session's skew. Nothing here was routed.

The flow takes the split and leaves the padding off (PTE_CLOCK_BALANCE_ROUNDS = 0 in flow/config.mk). 5,419 clock buffers that toggle every cycle cost more clock power than the hold buffers they would save, and the gate enables cannot give up another 74 ps of setup. The split-only tree (split1.odb) meets the slew limit with skew unchanged at 158.1 ps, so hold repair still takes the spread, and the skew is to be worked on above the gate taps rather than at the leaves.
