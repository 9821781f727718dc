make-signoff-5: make signoff at commit cd805a5, the final revision to its verdict
=================================================================================

``make signoff`` in this checkout at commit cd805a5, with build/ a link to a scratch folder that
held the final revision's routed layout of run clock-slew-1 (synthesis to the final stage, the
same scripts) and the base's floorplan of the same build. The final revision's chain ran from its
first parasitics run to its recorded whole run. The base's chain ran placement and the tree and
stopped in global routing; its cause was mended (commits 86d0f4f and 363be50) and the base's chain
was started again with ``make signoff-base`` (below).

Final revision: the chain of make signoff
-----------------------------------------

Parasitics run (``--only parasitics``, one job): 15 min, SS.spef and FF.spef written.

Swap-only ECO pass (``make prefetch-eco-repair prefetch-eco-finish PTE_ECO_VT_ONLY=1``), 9 min::

   ECO vt setup round 1: 267 endpoints under 0.0 ps, 866 cells to SLVT, 4 taken back for hold, worst setup 1.0 ps, worst hold -5.9 ps, SLVT 8.57%
   ECO vt hold round 1: 63 endpoints under 5.0 ps, 128 cells to RVT, 0 taken back for setup, worst setup 0.8 ps, worst hold 0.2 ps
   ECO after the threshold-voltage swaps: 1000 cells swapped, setup 0.7679412692017626 hold 0.23284152476989978 slew 0 capacitance 0
   ECO: no violation left, so no cell is added or moved and no wire is routed again

Timing run (``--only parasitics,timing``, 7 jobs), 30 min: slack 39 of 39 items pass,
electrical 13 of 13, clocks open on port skew only (SIGNOFF PARTIAL).

Second pass (``make eco-gate-swap PTE_FLOW_VARIANT=prefetch_eco``) on that run's facts::

   gate swap: 0 register inputs under 0.0 ps at the fast corner, 0 clock gates on their clock paths
   hold pins: 0 register inputs to buffer, 0 left for setup
   slew split: 0 pins over the slew limit on 0 nets
   hold and slew ECO: no cell added; the layout is written without a new route

So prefetch_eco_eco is the swap-only layout, and no incremental route ran. Views: 9 min.

Whole run (``signoff run signoff/pte_prefetch.toml -D layout=prefetch_eco_eco --record -j 7``),
59 min, beside four study sessions of three threads each (below)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.096853 ns (at most 0.05), u_dram_if.u_w_port.skid_data[0]$_SDFFE_PN0N_/CLK at 0.4227, mean 0.3259; 53 of 2985 port registers over
           fail port_skew/func/TT/clk: 0.079502 ns (at most 0.05), ...; 43 of 2985 port registers over
           fail port_skew/func/FF/clk: 0.069926 ns (at most 0.05), ...; 41 of 2985 port registers over
   PASS  ir           2 of 2 items passed      (VSS 1.177 %, 8.24 mV; VDD 0.98029 %)
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN pte_prefetch (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

The pending row of that item carried the figures of the layout this one replaces (96.2 / 79.1 /
70.4 ps, gate-swap-1) while the run ran; it now carries these. The port skew at the slow corner is
0.7 ps worse than on that layout; the layouts differ in the clock-path slew repair on the global
routes, which sized 19 tree drivers and split 4 nets (clock-slew-1). Its figures, from report.json
(``scripts/revision_table.py "final revision (make-signoff-5)=build/signoff/pte_prefetch_hold:build/checks_prefetch_eco_eco"``)::

   | setup WNS (ps) / TNS (ns), func, slow | +0.8 / 0.000 |
   | setup WNS (ps) / TNS (ns), func, typical | +124.3 / 0.000 |
   | setup WNS (ps) / TNS (ns), func, fast | +186.7 / 0.000 |
   | setup WNS (ps) / TNS (ns), shift, slow | +3931.9 / 0.000 |
   | hold WNS (ps) / TNS (ns), func, slow | +21.2 / 0.000 |
   | hold WNS (ps) / TNS (ns), func, typical | +10.9 / 0.000 |
   | hold WNS (ps) / TNS (ns), func, fast | +0.2 / 0.000 |
   | hold WNS (ps) / TNS (ns), shift, fast | +0.2 / 0.000 |
   | final utilization of the L core | 54.92% |
   | placed instances, sign-off count | 97,183 |
   | SLVT share of cells | 8.5% |
   | skew over registers and macro clock pins, slow | 174.0 ps |
   | insertion delay, slow | 432.8 ps |
   | farthest port register from the mean, slow | 96.9 ps |
   | static IR drop, worst rail | 1.18% |
   | power (estimate: macros typical only) | 121.3 mW |

Data slew: 0 pins over 320 ps, worst 291.7 ps (slow). Clock-pin slew at the typical corner
52.186 ps at u_lookup.stage2[13] (sign-off's clocks check).

Own checks on prefetch_eco_eco (make own-checks)::

   SCAN PASS
   PASS utilization 54.92% (14692 um2 of cells, 224 of taps and end caps and 13398 of macros over 51551 um2 of L core), final ceiling 60.2%
   PASS SLVT 8297 of 97183 cells (8.5%), 1248 of 14692 um2 of cell area (8.5%), bound 35%
   FAIL slow: 2985 port registers of clk, the farthest u_dram_if.u_w_port.skid_data[0]$_SDFFE_PN0N_/CLK at +96.9 ps from the mean, bound 30 ps; 318 outside
   FAIL slow func: 1 clock-tree pins over the clock-path limit, worst u_lookup.stage2[13]$_SDFF_PP0_/CLK (register) 60.0 ps
   FAIL slow shift: 1 clock-tree pins over the clock-path limit, worst u_lookup.stage2[13]$_SDFF_PP0_/CLK (register) 60.0 ps
   PASS typical func: clk register pins 17891, worst slew 52.2 ps at u_lookup.stage2[13]$_SDFF_PP0_/CLK, limit 60 ps
   PASS fast func: clk register pins 17891, worst slew 48.6 ps at u_lookup.stage2[13]$_SDFF_PP0_/CLK, limit 60 ps

The clock pin of u_lookup.stage2[13] stays over the clock-path limit at the slow corner, as on the
routed layout before the ECO (clock-slew-1). Picture: runs/make-signoff-5/layout.png (``make
layout-image PTE_FLOW_VARIANT=prefetch_eco_eco``).

The base: global routing stopped in the clock-path slew repair
--------------------------------------------------------------

Placement (3_3 18 min, checks pass in the modes flow, func and shift) and the tree (6 min; after
its repair worst setup +0.16 ps and hold +4.14 ps on the flow's view) ran. Global routing then
stopped after 9 min 47 s::

   GRT fanout: 86 data nets over 64 loads, 173 buffers
   GRT repair after the electrical repair: 98934 instances, worst setup -52.9 ps, worst hold -23.9 ps, 2 slew and 0 capacitance violations
   GRT clock slew, round 1: worst tree pin 66.9 ps, 21 tree nets over 80% under the limit
   GRT clock slew, round 2: worst tree pin 66.9 ps, 21 tree nets over 80% under the limit
   [ERROR EST-0104] inconsistent parasitics state

Round 2 read the same 21 nets at the same slews after their drivers were sized up, and its first
``replace_cell`` stopped the stage. The final revision's global routes of clock-slew-1 show the
same stale reading (17 nets at 58.6 ps in each of the three rounds, so 17 drivers were sized twice
and the third round split nets that round 1 had already mended) but not the stop.

Studies on the base's tree database (4_cts.odb, the repair alone after global routing, no
electrical repair, three threads each; not project checks):

- V1, the repair as it was: round 2 reads the same slews, the repair stops with EST-0104, and so
  do an ``insert_buffer`` and a hold repair after it.
- V4, no estimate at the end of a round: the same.
- V2 and V5, ``sta::network_changed`` after or before the two estimates: no stop, and the buffer
  and hold repair after it run; but round 2 reads 0.0 ps on every tree pin, so the repair sees
  nothing left.

On the flow's gcd example, ``sta::network_changed``, both estimates and ``report_worst_slack``
read the resized drivers' slews as the repair without the rebuild does there (8.83 ps after,
against 11.31 before), and the hold repair after it runs. Commit 86d0f4f put that sequence at
the end of each round, with a guard that stops the repair when the timer gives no slew on any
clock-tree pin; the guard rejects a rebuilt timer with no update on the gcd example
(tests/cases/grt/clock_slew_no_reading.tcl)::

   good: 12.201903
   bad: FAIL as expected: GRT clock slew: the timer gives no slew on any clock-tree pin

Started again at commit 86d0f4f, the base's global routing stopped on that guard after its first
round (``worst slack max INF``): the rebuild drops the constraints, so no clock was left. Commit
363be50 read the flow's constraints again after the rebuild, which the gcd example took; on the
base the stage then stopped in the constraints themselves, since the signoff command's SDC helper
refuses a second input delay on a port whose delay hangs on a register clock pin under a clock
that the rebuild had replaced::

   Error: pte_flow.sdc, 1 s_axi_aruser already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

The timer also has a rebuild that keeps the constraints (``sta::network_changed_non_sdc``). On
the gcd example it keeps the clock (finite worst slack after each round), reads the same slews as
above, and the hold repair after it runs. On the base, with it in place of the rebuild and the
second read, round 2 read fresh slews for the first time, and stopped all the same::

   GRT clock slew, round 1: worst tree pin 66.9 ps, 21 tree nets over 80% under the limit
   worst slack max -52.86
   GRT clock slew, round 2: worst tree pin 66.1 ps, 8 tree nets over 80% under the limit
   [ERROR EST-0104] inconsistent parasitics state

Three studies of the whole hook on the base's tree database (four threads each) changed only the
end of a round or the sizing: the rebuild without the placement estimate (E1), the placement
estimate ahead of the rebuild (E2), and sizing by the database's swapMaster in place of
replace_cell (E3). All three stopped in round 2 with EST-0104, E3 too, where the sizing is no
command of the resizer or the timer. Round 2 is the first round on the base that both sizes
drivers and splits nets, and the split is the resizer's ``insert_buffer``: it starts while the
drivers sized just before it in the same round are still marked as changed, which only a
placement estimate clears. In clock-slew-1 the one round with splits (its third) sized nothing.
Commit af891f4 splits before it sizes within a round, and ends each round with the placement
estimate, the rebuild that keeps the constraints, the global-routing estimate and a full timing
update.

The base's global routing at commit af891f4
--------------------------------------------

``make signoff-base`` from the tree database (the tree as above), global routing 25 min 43 s at a
peak of 4.2 GB, 0 overflow (excerpt of 5_1_grt.log)::

   GRT fanout: 86 data nets over 64 loads, 173 buffers
   GRT repair after the electrical repair: 98934 instances, worst setup -52.9 ps, worst hold -23.9 ps, 2 slew and 0 capacitance violations
   GRT clock slew, round 1: worst tree pin 66.9 ps, 21 tree nets over 80% under the limit
   GRT clock slew, round 2: worst tree pin 66.1 ps, 8 tree nets over 80% under the limit
   GRT clock slew, round 3: worst tree pin 52.4 ps, 3 tree nets over 80% under the limit
   GRT clock slew: 27 drivers sized up, 10 split buffers, worst tree pin 47.9 ps, 0 tree nets left over the bound
   GRT repair with the port margin: 98944 instances, worst setup -52.7 ps, worst hold -21.2 ps, 2 slew and 0 capacitance violations
   GRT repair after the hold repair: 99897 instances, worst setup -52.7 ps, worst hold 0.7 ps, 2 slew and 0 capacitance violations
   GRT hold pins, round 1: 12 endpoints under 5 ps, 12 delay buffers, 0 left
   GRT repair with the constraints again: 99909 instances, worst setup -52.7 ps, worst hold 5.0 ps, 2 slew and 0 capacitance violations

The wide nets are split (the base's delivered layout has a placement buffer with 133 loads), and
the hold repair works with the port margin; whether the fast-corner hold miss of scan_in[1] and
the data slew are gone can only be read on the routed layout at sign-off, which this run did not
reach. The two slew violations left are not named in the stage's log and were not read.

Detailed routing of these global routes started under the build's memory lock and was stopped
unfinished after 1 h 37 min, early in its fourth pass, at about 37 GB, since it could not
end within the session::

   [INFO DRT-0199]   Number of violations = 30512.    (first pass, 27 min)
   [INFO DRT-0199]   Number of violations = 3578.
   [INFO DRT-0199]   Number of violations = 2165.

The base's layout of gate-swap-1 (flow of a028db4) took 1 h 52 min to 0 violations.

Not run
-------

The base's parasitics run, ECO passes, views, whole run and own checks; the final revision's
layout with the current flow; ``make check-outline`` on the delivered layouts (the base's
delivered layout of gate-swap-1 is not in this build). After the router was stopped, a CI dry run
from a clean clone of c9b4d5a in CI's environment passed in 1,155 s.
