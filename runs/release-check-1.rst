release-check-1: the release bars on both second-pass layouts
===============================================================

``signoff run signoff/pte.toml -j 7 -D layout=base_eco_eco --release --out build/signoff/pte_release`` and
``signoff run signoff/pte_prefetch.toml -j 7 -D layout=prefetch_eco_eco --release --out
build/signoff/pte_prefetch_release``, on the layouts of route-eco-5 and route-final-4, beside each other,
each after its revision's recorded whole run (the command writes no record in a release run). Under
the release bars an item on the pending list fails instead of standing open, and the figures are
compared with runs/signoff.csv. Release 1.0 is not declared on these runs.

Base::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  lvs          7 of 7 items passed, 219 s
   FAIL  electrical   9 of 13 items passed, 283 s
           fail slew/func/SS: 1 pins over; worst u_host_if.u_w_queue.skid_data[195]$_DFFE_PN_/SI 0.3354 ns (at most 0.32) [open: data slew over the Liberty's 320 ps after the swap-only second ECO pass (r
           fail slew/func/FF: 18 pins over; worst _100457_/B 0.3345 ns (at most 0.32), _100458_/A2 0.3342 ns (at most 0.32) [open: data slew over the Liberty's 320 ps after the swap-only second ECO pass 
           fail slew/shift/SS: 1 pins over; worst u_host_if.u_w_queue.skid_data[195]$_DFFE_PN_/SI 0.3354 ns (at most 0.32) [open: data slew over the Liberty's 320 ps after the swap-only second ECO pass (
           fail slew/shift/FF: 18 pins over; worst _100457_/B 0.3345 ns (at most 0.32), _100458_/A2 0.3342 ns (at most 0.32) [open: data slew over the Liberty's 320 ps after the swap-only second ECO pass
   PASS  parasitics   3 of 3 items passed, 284 s
   PASS  slack        39 of 39 items passed, 287 s
   PASS  corners      11 of 11 items passed, 287 s
   PASS  grid         7 of 7 items passed, 1114 s
   PASS  equiv        6 of 6 items passed, 2054 s
   PASS  crossings    8 of 8 items passed, 2121 s
   PASS  exceptions   3 of 3 items passed, 2222 s
   PASS  constrained  19 of 19 items passed, 2222 s
   FAIL  clocks       13 of 16 items passed, 2223 s
           fail port_skew/func/SS/clk: 0.087332 ns (at most 0.05), fetch_rd_data[65]$_SDFFE_PN0P_/CLK at 0.4102, mean 0.3228; 262 of 2986 port registers over [open: port registers of clk up to 86.6 ps fr
           fail port_skew/func/TT/clk: 0.072455 ns (at most 0.05), fetch_rd_data[89]$_SDFFE_PN0P_/CLK at 0.3232, mean 0.2507; 74 of 2986 port registers over [open: port registers of clk up to 86.6 ps fro
           fail port_skew/func/FF/clk: 0.064307 ns (at most 0.05), fetch_rd_data[89]$_SDFFE_PN0P_/CLK at 0.275, mean 0.2107; 32 of 2986 port registers over [open: port registers of clk up to 86.6 ps from
   PASS  sdc          23 of 23 items passed, 2225 s
   PASS  power        4 of 4 items passed, 2271 s
   PASS  bench        16 of 16 items passed, 2433 s
   PASS  macros       11 of 11 items passed, 2462 s
   PASS  coverage     8 of 8 items passed, 2473 s
   PASS  ir           2 of 2 items passed, 2913 s
   PASS  gatesim      24 of 24 items passed, 3567 s
   PASS  rtl          7 of 7 items passed, 3707 s
   PASS  routing      6 of 6 items passed, 3796 s
   PASS  drc          3 of 3 items passed, 4000 s
   PASS  mutants      2 of 2 items passed, 4120 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pte (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Final revision::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  frozen       5 of 5 items passed, 180 s
   PASS  grid         7 of 7 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 306 s
   PASS  parasitics   3 of 3 items passed, 331 s
   FAIL  electrical   11 of 13 items passed, 332 s
           fail slew/func/SS: 1 pins over; worst _086407_/A1 0.3215 ns (at most 0.32) [open: data slew over the Liberty's 320 ps after the swap-only second ECO pass (route-final-3, whole run, and route-f
           fail slew/shift/SS: 1 pins over; worst _086407_/A1 0.3215 ns (at most 0.32) [open: data slew over the Liberty's 320 ps after the swap-only second ECO pass (route-final-3, whole run, and route-
   PASS  slack        39 of 39 items passed, 336 s
   PASS  corners      11 of 11 items passed, 336 s
   PASS  crossings    9 of 9 items passed, 1299 s
   PASS  equiv        6 of 6 items passed, 1845 s
   PASS  exceptions   3 of 3 items passed, 3771 s
   PASS  constrained  19 of 19 items passed, 3772 s
   FAIL  clocks       13 of 16 items passed, 3772 s
           fail port_skew/func/SS/clk: 0.097551 ns (at most 0.05), u_dram_if.u_w_port.skid_data[0]$_SDFFE_PN0N_/CLK at 0.4215, mean 0.3239; 68 of 2985 port registers over [open: port registers of clk up 
           fail port_skew/func/TT/clk: 0.080195 ns (at most 0.05), u_dram_if.u_w_port.skid_data[0]$_SDFFE_PN0N_/CLK at 0.3316, mean 0.2514; 44 of 2985 port registers over [open: port registers of clk up 
           fail port_skew/func/FF/clk: 0.070591 ns (at most 0.05), u_dram_if.u_w_port.skid_data[0]$_SDFFE_PN0N_/CLK at 0.2819, mean 0.2113; 42 of 2985 port registers over [open: port registers of clk up 
   PASS  sdc          23 of 23 items passed, 3778 s
   PASS  bench        16 of 16 items passed, 3921 s
   PASS  macros       11 of 11 items passed, 4004 s
   PASS  power        4 of 4 items passed, 4078 s
   PASS  ir           2 of 2 items passed, 4322 s
   PASS  rtl          7 of 7 items passed, 4638 s
   PASS  routing      6 of 6 items passed, 4643 s
   PASS  coverage     8 of 8 items passed, 4711 s
   PASS  gatesim      24 of 24 items passed, 4787 s
   PASS  drc          3 of 3 items passed, 5174 s
   PASS  mutants      2 of 2 items passed, 5310 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pte_prefetch (not signed off): 28 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, levels, faults

Both fail only on the two items that stand open on the pending list in the recorded runs: the port
registers' clock skew and the data slew. Every other group passes, the record comparison among them
(17 of 17 figures within their tolerance on each).
