route-eco-3: the swap-only second ECO pass on the base, with the constraints evaluated on the routed layout
=========================================================================================================

This repeats route-eco-2 with the ECO reading the flow's constraints (constraints/pte_flow.sdc, which
sources the functional mode's) after the sign-off parasitics, so that every port delay hangs on the
routed layout's mean clock arrival as in sign-off, instead of the constraints that the flow wrote at
its final stage, whose port delays hang on the register chosen at the clock-tree stage. Run:
``make eco-repair eco-finish PTE_FLOW_VARIANT=base_eco PTE_ECO_VT_ONLY=1`` on the parasitics of
route-eco-1's whole sign-off run, scripts of commit 7ca7d12 without the reference register's keep
mark (added in that commit after this pass; the pass swapped no register of the kind), then
``signoff run signoff/pte.toml -D layout=base_eco_eco --only timing`` (the groups parasitics,
electrical, slack, corners, exceptions, clocks, constrained and sdc). The whole run was not made on
this layout: the small second pass (route-eco-4) replaces it.

The pass
--------

::

   ECO: port delays of clk at {clk,u_host_if.u_w_queue.skid_data[174]$_DFFE_PN_/CLK}
   ECO: port delays of apb_pclk at {apb_pclk,u_apb_regs.u_irq_sync[0].stage1_q$_SDFF_PN0_/CLK}
   worst slack max -26.21
   worst slack min -5.28
   ECO vt setup round 1: 10 endpoints under 0.0 ps, 55 cells to SLVT, 0 taken back for hold, worst setup -138.6 ps, worst hold -5.3 ps, SLVT 8.99%
   ECO vt hold round 1: 7 endpoints under 5.0 ps, 6 cells to RVT, 0 taken back for setup, worst setup 4.4 ps, worst hold -5.3 ps
   ECO vt hold round 2: 4 endpoints under 5.0 ps, 0 cells to RVT, 0 taken back for setup, worst setup 4.4 ps, worst hold -5.3 ps
   ECO vt slew: 3 drivers of nets over the slew limit to SLVT
   ECO: swap-only pass, left after the swaps: setup 4.381051094979147 hold -5.272532431739715 slew 19 capacitance 0

64 cells changed flavour. The ECO's own view now reads what sign-off reads: setup +4.38 ps against
sign-off's +4.381 ps, where route-eco-2's view read +4.4 ps against -2.0 ps. The worst hold in the
ECO's view (-5.3 ps) is that of the two corners it loads together. As in route-eco-2, the setup
figure printed after the first round (-138.6 ps) is not a path of the design (the next line reads
+4.4 ps on the same cells); its cause was not traced.

Sign-off, timing groups
-----------------------

::

   PASS  parasitics   3 of 3 items passed, 504 s
   OPEN  electrical   9 of 13 items passed, 504 s
           fail slew/func/SS: 1 pins over; worst u_host_if.u_w_queue.skid_data[195]$_DFFE_PN_/SI 0.3354 ns (at most 0.32)
           fail slew/func/FF: 18 pins over; worst _100457_/B 0.3345 ns (at most 0.32), _100458_/A2 0.3342 ns (at most 0.32)
   OPEN  slack        35 of 39 items passed, 506 s
           fail hold/func/TT: -0.003263 ns (at least 0), s_axi_wdata[179] to u_host_if.u_w_queue.skid_data[212]$_DFFE_PN_/D; 1 of 36927 endpoints miss
           fail hold/func/FF: -0.004793 ns (at least 0), s_axi_wdata[179] to u_host_if.u_w_queue.skid_data[212]$_DFFE_PN_/D; 2 of 36927 endpoints miss
   PASS  corners      11 of 11 items passed, 506 s
   PASS  exceptions   3 of 3 items passed, 2336 s
   OPEN  clocks       13 of 16 items passed, 2336 s
           fail port_skew/func/SS/clk: 0.087113 ns (at most 0.05), fetch_rd_data[65]$_SDFFE_PN0P_/CLK at 0.4102, mean 0.3231; 262 of 2986 port registers over
   PASS  constrained  19 of 19 items passed, 2336 s
   PASS  sdc          23 of 23 items passed, 2340 s
   figures: setup_slack_ns=0.004381 hold_slack_ns=-0.004793 (shift: the same hold; setup +435.9 ps at 10 ns)

(the slew, hold and port-skew lines of shift mode and of the other corners are the same items and
figures as in route-eco-2; the full lines are in the run's report.json.)

Setup is met in both modes at every corner: +4.4 ps at the slow corner in func. What is left is
route-eco-2's: hold at one input port through its RVT input buffer, 19 pin slews, and the port
registers' skew, which no swap can take. The next pass places delay cells and buffers there and
routes only the nets around them (route-eco-4).
