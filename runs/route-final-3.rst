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

The whole run
-------------

``SIGNOFF FAIL pte_prefetch (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim;
open: slack, clocks, electrical``, in 1 h 19 min at 14 jobs. Its group lines:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 75 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  grid         7 of 7 items passed, 238 s
   PASS  frozen       5 of 5 items passed, 341 s
   PASS  crossings    9 of 9 items passed, 388 s
   PASS  parasitics   3 of 3 items passed, 533 s
   OPEN  electrical   11 of 13 items passed, 538 s
   OPEN  slack        37 of 39 items passed, 554 s
   PASS  corners      11 of 11 items passed, 559 s
   PASS  lvs          7 of 7 items passed, 619 s
   PASS  macros       11 of 11 items passed, 2363 s
   PASS  equiv        6 of 6 items passed, 2457 s
   ERROR coverage     1 of 2 items passed, 3026 s
   FAIL  bench        15 of 16 items passed, 3342 s
   ERROR mutants      0 of 1 items passed, 3393 s
   PASS  routing      6 of 6 items passed, 3884 s
   FAIL  gatesim      22 of 24 items passed, 4373 s
   PASS  drc          3 of 3 items passed, 4380 s
   PASS  exceptions   3 of 3 items passed, 4382 s
   OPEN  clocks       13 of 16 items passed, 4383 s
   PASS  constrained  19 of 19 items passed, 4383 s
   PASS  sdc          23 of 23 items passed, 4386 s
   PASS  power        4 of 4 items passed, 4454 s
   PASS  ir           2 of 2 items passed, 4706 s
   PASS  rtl          7 of 7 items passed, 4735 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The failed and open items:

::

   fail run/test=tables,prefetch_merge,dr05_evicted_before_probe,dr05_hit_never_parks: BENCH FAIL: 245334.5 ns cycle 245334: evicted 12 cycles after the stream: page 000076e was read 4 times from flash, expected 2
   (coverage and mutants stop on the same run, which must pass before they count; gatesim fails the same run on the synthesised and the final netlist)
   fail slew/func/SS: 1 pins over; worst _086407_/A1 0.3215 ns (at most 0.32)
   fail hold/func/FF: -0.002314 ns (at least 0), s_axi_wdata[104] to u_host_if.u_w_queue.skid_data[137]$_DFFE_PN_/D; 6 of 37812 endpoints miss, by 0.007703 ns in all
   fail port_skew/func/SS/clk: 0.09737 ns (at most 0.05), u_dram_if.u_w_port.skid_data[0]$_SDFFE_PN0N_/CLK at 0.4215, mean 0.3241; 72 of 2985 port registers over
   fail port_skew/func/TT/clk: 0.080089 ns (at most 0.05); 45 of 2985 over
   fail port_skew/func/FF/clk: 0.070524 ns (at most 0.05); 42 of 2985 over
   figures: bench_hit_beats_per_kcycle=1000 bench_hit_ar_latency_cycles=5 synth_cells=84939 die_area_um2=71878 core_area_um2=69500 cell_area_um2=14599 wire_length_um=8.8417e+05 power_mw=121.02 period_ns=1 setup_slack_ns=0.004555 hold_slack_ns=-0.002314

(shift mode: the same slew and hold items.) The failing bench run is a fault of the run list, not
of the design: the DR-05 tests count flash reads of their pages over the whole run, and the tables
test before them had read the same pages. On this run's own bench build (the binary of the bench
group, run by hand with the group's plusargs), the merge and DR-05 tests pass behind the ordering
test and ahead of the tables test, and fail behind the errors test as well; the list now puts them
behind the ordering test. The DR-05 tests' dependence on what ran before them in a run is a
weakness of those tests. The other eleven bench runs passed, the workload run with 1,000 hit beats per 1,000 cycles
and a hit latency of 5 cycles. IR drop: VSS 1.16% (8.1 mV at a clock buffer), VDD 0.98%; power
121.0 mW, 85.7 mW of it the macros (estimates: macros typical only).

Against route-final-2, the second pass met setup (-18.1 to +4.6 ps at the slow corner) and took
five of the six pins over the slew limit; hold at the six host write data endpoints (-2.3 ps) is
what a swap cannot take.

Own checks (``make own-checks``): utilization 54.74%, SLVT 8.7% (8,419 of 96,409 cells), insertion
431.4 ps, skew 193.7 ps and the farthest port register +97.4 ps at the slow corner (the own bound
of 30 ps fails, as pending), clock-path slew passes at every corner and mode (worst 56.8 ps); scan
shift passes through all 16 chains; the outline comparison with the base's second-pass layout
(route-eco-3) and their LEF views finds no difference. Hold buffers (scripts/hold_buffers.tcl on
route-final-2, the same cells): 7,232, of them 1,291 at scan inputs, 777 at macro inputs and 5,164
at other inputs.

The whole run on the corrected list
-----------------------------------

``signoff run signoff/pte_prefetch.toml -D layout=prefetch_eco_eco --record`` again, with the list
of commit 715a7c8, at 14 jobs, started while the first run ended: ``SIGNOFF FAIL pte_prefetch (not
signed off): 25 passed; failed: mutants; open: slack, clocks, electrical``, in 1 h 14 min. Bench
(16 of 16), coverage (99.46% of lines, 99.40% of branches) and gate-level simulation (24 of 24) now
pass; slack, electrical, clocks and every layout group read as in the first run. The workload run
prints 1,000 hit beats per 1,000 cycles and a hit latency of 5 cycles, and the prefetch run under
misses prints ``4 of 4 pages prefetched with 6 host misses outstanding were then hit``.

::

   FAIL  mutants      1 of 2 items passed, 4318 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 2 (all): pte_directory.sv:96: u_directory.way_valid[6] stuck at 0 in 'end else if (read_q) begin', in the logic of u_directory.way_valid
           note: survivor 21 (all): pte_mmt.sv:534: u_mmt.e_valid[1] stuck at 1 in 'e_valid[i] && e_closing[i]', in the logic of u_mmt.close_direct_vector
           note: survivor 27 (all): pte_mmt.sv:927: the value after 'e_valid[i] <= 1'b0;' inverted, in the logic of u_mmt.e_has_frame
           note: survivor 28 (all): pte_mmt.sv:1005: 'release_pulse && failed_valid && failed_head == 6'(i)' inverted as the condition of 'if (...) begin', in the logic of u_mmt.e_wb_failed
           note: survivor 29 (all): u_order.slot_valid[10] stuck at 1 in 'and', in the logic of u_order.slot_valid (Yosys's $and, pin A, bit 10 of 32)
   (control: 85%, 17 of 20 caught, at least 70)

The final revision's bench catches 25 of the 30 mutants that sign-off draws from its RTL, one short
of the 85% bar; the base's bench caught 26 of the 30 drawn from the base's RTL (route-eco-1). The
five survivors stand as a listed miss of the bench: each needs a test that sees it (a directory way
left valid after a read, an MMT entry closing while invalid, an entry's frame flag after it is
freed, the release of a failed writeback's entry, an order slot held valid), and none was written
in this run's session.
