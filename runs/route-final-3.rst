route-final-3: the final revision's swap-only second ECO pass, whole sign-off run
==================================================================================

The routed ECO layout of route-final-2 with a second ECO pass that only swaps threshold-voltage
flavours: ``make prefetch-eco2`` (variant prefetch_eco_eco, PTE_ECO_VT_ONLY=1) on the parasitics of
route-final-2's timing groups, scripts of commit f1aa5a0, then its views (``make views
PTE_FLOW_VARIANT=prefetch_eco_eco PTE_VIEW_NAME=pte_prefetch``), the whole ``signoff run
signoff/pte_prefetch.toml -D layout=prefetch_eco_eco --record`` at 14 jobs, alone on the machine but
for ``make own-checks`` at the same time, and the project's own checks (``make own-checks``).

The final revision's bench list (designs/pte_prefetch.json) had not followed the base's: it held
seven of the base's twelve runs, without the review-case and power-loss tests, plus the prefetch
runs. On that list a run of the function groups (``--only lock,design,bench,mutants,coverage`` on
the final revision's RTL) passed the bench and coverage and caught 24 of 30 mutants (80%, under the
85% bar; the survivors lie in the MMT's AW set hold, close, frame and writeback-failure logic, the
directory's way valid bits and the host port's descriptor count). The list now holds the base's
twelve runs, with the prefetch tests riding on two of them, since the design group bounds the runs
at twelve: a first whole run on route-final-2 with fourteen runs failed that group and was
stopped. This run's list put the merge and DR-05 prefetch tests behind the tables test (commit
ce81d9d), and the bench group failed on it (below); the list is corrected in commit 715a7c8.

The pass
--------

::

   ECO: port delays of clk at u_mmt.row_strobe[18][27]$_DFFE_PP_/CLK, whose register keeps its cell
   ECO: port delays of apb_pclk at u_apb_regs.hold_wdata_q[5]$_SDFFE_PN0P_/CLK, whose register keeps its cell
   worst slack max -20.11
   worst slack min -3.58
   ECO vt setup round 1: 53 endpoints under 0.0 ps, 214 cells to SLVT, 1 taken back for hold, worst setup 4.6 ps, worst hold -3.6 ps, SLVT 8.76%
   ECO vt hold round 1: 23 endpoints under 5.0 ps, 16 cells to RVT, 0 taken back for setup, worst setup 4.6 ps, worst hold -3.6 ps
   ECO vt hold round 2: 17 endpoints under 5.0 ps, 0 cells to RVT, 0 taken back for setup, worst setup 4.6 ps, worst hold -3.6 ps
   ECO vt slew: 3 drivers of nets over the slew limit to SLVT
   ECO: swap-only pass, left after the swaps: setup 4.55491202133016 hold -3.5717817735205735 slew 1 capacitance 0

234 cells changed flavour.
