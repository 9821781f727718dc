route-final-4: the final revision's swap-only second ECO pass with its hold steps at the capture clock
=====================================================================================================

route-final-3's pass again, with the two hold steps that the swap pass now ends its hold part
with (flow/eco_vt.tcl, commit 8f7706f; see route-eco-5): the clock gates on the capture clock path
of each hold miss left go to SLVT, then the capturing registers try each other flavour, each swap
kept only where its endpoint improves and the worst hold and setup hold. route-final-3 had left
hold at -2.3 ps at the fast corner on six host write data inputs into the host write skid
register, all behind one RVT clock gate.

Run: ``make prefetch-eco2`` (variant prefetch_eco_eco, PTE_ECO_VT_ONLY=1) on the parasitics of
route-final-2's timing groups, 4 threads, with the scripts of commit 8f7706f but for the register
step, which came in while the pass ran and which it therefore did not run; then ``signoff run
signoff/pte_prefetch.toml -D layout=prefetch_eco_eco --only timing``, the views (``make views
PTE_FLOW_VARIANT=prefetch_eco_eco PTE_VIEW_NAME=pte_prefetch``) and the whole ``signoff run
signoff/pte_prefetch.toml -D layout=prefetch_eco_eco --record`` at 7 jobs, beside the base's whole
run at 7 jobs and the own checks at 2 threads. Its bench is the corrected one, in which each test
of a chained run takes its directed tests (commit c5b95dc).

The pass
--------

::

   ECO vt setup round 1: 53 endpoints under 0.0 ps, 214 cells to SLVT, 1 taken back for hold, worst setup 4.6 ps, worst hold -3.6 ps, SLVT 8.76%
   ECO vt hold round 1: 23 endpoints under 5.0 ps, 16 cells to RVT, 0 taken back for setup, worst setup 4.6 ps, worst hold -3.6 ps
   ECO vt hold round 2: 17 endpoints under 5.0 ps, 0 cells to RVT, 0 taken back for setup, worst setup 4.6 ps, worst hold -3.6 ps
   ECO vt hold gates: 9 hold endpoints under 0 ps, 9 clock gates on their capture clock paths
   ECO vt hold gate: _148266_ to SLVT for u_host_if.u_w_queue.skid_data[137]$_DFFE_PN_/D, its hold -3.6 to 0.9 ps
   ECO vt hold gates: 1 clock gates to SLVT, 0 taken back, worst setup 4.6 ps, worst hold 0.9 ps, SLVT 8.76%
   ECO vt slew: 3 drivers of nets over the slew limit to SLVT
   ECO: swap-only pass, left after the swaps: setup 4.55491202133016 hold 0.9361678136802896 slew 1 capacitance 0

235 cells changed flavour: route-final-3's 234 and the one gate, which clocks all nine endpoints
under 0 ps in the ECO's view. With no hold miss left the register step, had it run, would have had
nothing to do.

Sign-off, timing groups
-----------------------

``signoff run signoff/pte_prefetch.toml -j 4 -D layout=prefetch_eco_eco --only timing --out
build/signoff/pte_prefetch_eco3_timing``: every setup and hold item passes, and the group fails
only on the pending row pte_prefetch:slack:*, which then covers nothing and was taken out::

   slack setup/func/SS pass 0.004555 ns (at least 0), u_lookup.merge_a_ways[0]$_SDFF_PN0_/QN to _148415_/ENA
   slack hold/func/TT pass 0.009043 ns (at least 0), s_axi_wdata[184] to u_host_if.u_w_queue.skid_data[217]$_DFFE_PN_/D
   slack hold/func/FF pass 0.002048 ns (at least 0), s_axi_wdata[104] to u_host_if.u_w_queue.skid_data[137]$_DFFE_PN_/D
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _086407_/A1 0.3215 ns (at most 0.32)
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.097551 ns (at most 0.05), u_dram_if.u_w_port.skid_data[0]$_SDFFE_PN0N_/CLK at 0.4215, mean 0.3239; 68 of 2985 port registers over

Hold holds at every corner in both modes, by 2.0 ps at the fast corner (-2.3 ps in route-final-3).
The slew pin is the QN of a scan register (host_w_data[167], SDFHx1 in SLVT already) driving three
loads over a long wire, which only a larger register or a buffer takes.

The whole run
-------------

``signoff run signoff/pte_prefetch.toml -j 7 -D layout=prefetch_eco_eco --record --out
build/signoff/pte_prefetch_eco4`` on the bench of commit c5b95dc, in 1 h 37 min beside the base's
whole run::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  frozen       5 of 5 items passed, 328 s
   PASS  grid         7 of 7 items passed, 369 s
   PASS  crossings    9 of 9 items passed, 425 s
   PASS  lvs          7 of 7 items passed, 550 s
   OPEN  electrical   11 of 13 items passed, 674 s
   PASS  parasitics   3 of 3 items passed, 676 s
   PASS  slack        39 of 39 items passed, 681 s
   PASS  corners      11 of 11 items passed, 681 s
   PASS  exceptions   3 of 3 items passed, 3321 s
   OPEN  clocks       13 of 16 items passed, 3322 s
   PASS  constrained  19 of 19 items passed, 3322 s
   PASS  sdc          23 of 23 items passed, 3323 s
   PASS  macros       11 of 11 items passed, 4653 s
   PASS  bench        16 of 16 items passed, 4782 s
   PASS  coverage     8 of 8 items passed, 4820 s
   PASS  power        4 of 4 items passed, 4850 s
   PASS  ir           2 of 2 items passed, 5196 s
   PASS  routing      6 of 6 items passed, 5256 s
   PASS  gatesim      24 of 24 items passed, 5321 s
   PASS  rtl          7 of 7 items passed, 5428 s
   PASS  drc          3 of 3 items passed, 5707 s
   PASS  mutants      2 of 2 items passed, 5841 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pte_prefetch (not signed off): 27 passed; open: clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

The final revision's first whole run that fails nothing: SIGNOFF OPEN, with clocks and electrical
on their pending rows (port registers up to 97.6 / 80.2 / 70.6 ps from the mean at slow / typical
/ fast against 50, and one pin at 321.5 ps of slew at the slow corner). Setup +4.6 ps at the slow
corner and hold +2.0 ps at the fast corner (+9.0 typical, +19.3 slow), in both modes. [frozen]
finds no change of ports, pins, pin order, outline or macro placement against the base's floorplan.
The bench passes its twelve runs in 24.2 s of simulation together, with the hit figures of the
goals (1,000 beats per 1,000 cycles, 5 cycles) and ``4 of 4 pages prefetched with 6 host misses
outstanding were then hit``; its ordering run now carries ``slot_reuse``, ``persistence_parked``
and ``parked_read_after_write`` ahead of the prefetch tests, and its misses run ``page_bits``,
``alternate_misses`` and ``writeback_positions``. Coverage 99.5% of lines (1,848 of 1,858) and
99.4% of branches (833 of 838). Mutants 26 of 30 over all modules (86.7%) and 17 of 20 in control
logic (85.0%): the slot mutant of route-final-3's draw is caught in the ordering run, and the four
survivors are the way-valid and close mutants, ``e_has_frame`` of entry 8 after a probe and the
RELEASE of a failed writeback in entry 15, the last two in entries that the allocation rules do
not give that role (Kairouan-PTE verification, section Mutants). Gate-level simulation passes all
twelve runs on both netlists from three random starts and all ones. IR drop VSS 1.16% (8.1 mV),
VDD 0.98%; power 121.0 mW on the workload at the typical corner (estimates: the macros' views are
typical only). DRC runs 258 rules clean; LVS and the RTL equivalence pass. The figures went to
runs/signoff.csv.

The own checks (``make own-checks``, 2 threads) ran on this layout: scan shift through all 16
chains passes, the outline comparison against route-eco-5 finds no difference (die and core, 15
blockages, 30 obstructions, 13 macros, 2,113 pins in the databases; size, 20 obstructions and
2,113 pins in the LEF views), and the layout check fails on the skew bound only (own_clock_skew,
pending): port registers up to +97.6 ps from the mean at the slow corner against 30 ps, skew
193.7 ps over registers and macro clock pins. Utilization of the L core 54.74%, SLVT 8.7% (8,420 of
96,409 cells).
