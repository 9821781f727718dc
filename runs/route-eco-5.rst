route-eco-5: the base's swap-only second ECO pass with its hold steps at the capture clock
========================================================================================

A fifth attempt at the base's hold misses at input ports, which route-eco-3 left at -3.3 / -4.8 ps
(typical / fast) on s_axi_wdata[179] into u_host_if.u_w_queue.skid_data[212]. Its path holds only
the port, an RVT input buffer (BUFx2) and the RVT register, so the data side has nothing left to
swap, and its capture clock passes an RVT clock gate (_141588_, ICGx1, 19.1 ps at the fast corner)
that puts the register 25 ps after the mean arrival that the port delays hang on. The swap pass now
ends its hold part with two steps (flow/eco_vt.tcl, commit 8f7706f): the clock gates on the capture
clock path of each hold miss left go to SLVT, and the capturing registers try each other flavour;
a swap stands only where its endpoint improves, the worst hold does not get worse and the worst
setup stays at or above the lower of its value before and 0. The RTL's clock gates are on the
repair's dont-use list (ICG*), which keeps the tools from adding them, so the step names the
gate's SLVT master itself.

Run: ``make eco-repair eco-finish PTE_FLOW_VARIANT=base_eco PTE_ECO_VT_ONLY=1`` on the
parasitics of route-eco-1's whole sign-off run (the second pass of ``make signoff``), 4 threads,
then ``signoff run signoff/pte.toml -D layout=base_eco_eco --only timing``, then the views
(``make views PTE_FLOW_VARIANT=base_eco_eco``) and the whole ``signoff run signoff/pte.toml -D
layout=base_eco_eco --record`` at 7 jobs, beside the final revision's whole run at 7 jobs and the
own checks (``make own-checks``) at 2 threads.

The pass
--------

::

   ECO vt setup round 1: 10 endpoints under 0.0 ps, 55 cells to SLVT, 0 taken back for hold, worst setup -138.6 ps, worst hold -5.3 ps, SLVT 8.99%
   ECO vt hold round 1: 7 endpoints under 5.0 ps, 6 cells to RVT, 0 taken back for setup, worst setup 4.4 ps, worst hold -5.3 ps
   ECO vt hold round 2: 4 endpoints under 5.0 ps, 0 cells to RVT, 0 taken back for setup, worst setup 4.4 ps, worst hold -5.3 ps
   ECO vt hold gates: 2 hold endpoints under 0 ps, 2 clock gates on their capture clock paths
   ECO vt hold gate: _141588_ to SLVT for u_host_if.u_w_queue.skid_data[212]$_DFFE_PN_/D, its hold -5.3 to -4.4 ps
   ECO vt hold gates: 1 clock gates to SLVT, 0 taken back, worst setup 4.4 ps, worst hold -4.4 ps, SLVT 8.99%
   ECO vt hold registers: 0 of 2 registers swapped, worst setup 4.4 ps, worst hold -4.4 ps
   ECO vt slew: 3 drivers of nets over the slew limit to SLVT
   ECO: swap-only pass, left after the swaps: setup 4.381051094979147 hold -4.423780803810146 slew 19 capacitance 0

65 cells changed flavour: route-eco-3's 64 and the one gate. The ECO's own view loads the slow and
the fast corner in one session, and its hold figure (-4.4 ps) is not sign-off's, which times one
corner at a time (route-eco-3: -5.3 ps in the ECO's view against -4.8 ps at sign-off). A first
version of the gate step swapped nothing, since it looked the SLVT master up through the dont-use
list; that run was stopped before its final stage.

Sign-off, timing groups
-----------------------

``signoff run signoff/pte.toml -j 4 -D layout=base_eco_eco --only timing --out
build/signoff/pte_eco4_timing``: every setup and hold item passes (40 of 40 but the pending row),
and the group fails only because the pending row pte:slack:* then covers nothing, so the row was
taken out::

   slack setup/func/SS pass 0.004381 ns (at least 0), u_mmt.e_valid[4]$_SDFF_PP0_/QN to u_mmt.pick_vector_q[10]$_DFF_P_/D
   slack hold/func/TT pass 0.005035 ns (at least 0), s_axi_wdata[179] to u_host_if.u_w_queue.skid_data[212]$_DFFE_PN_/D
   slack hold/func/FF pass 0.000168 ns (at least 0), s_axi_wdata[179] to u_host_if.u_w_queue.skid_data[212]$_DFFE_PN_/D
   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_host_if.u_w_queue.skid_data[195]$_DFFE_PN_/SI 0.3354 ns (at most 0.32)
           fail slew/func/FF: 18 pins over; worst _100457_/B 0.3345 ns (at most 0.32), _100458_/A2 0.3342 ns (at most 0.32)
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.087332 ns (at most 0.05), fetch_rd_data[65]$_SDFFE_PN0P_/CLK at 0.4102, mean 0.3228; 262 of 2986 port registers over

Hold now holds at every corner in both modes, by 0.2 ps at the fast corner: the gate gave about 5.0 ps at
that endpoint in sign-off's view (-4.8 ps in route-eco-3). Shift mode reads the same hold figures. Slew and port skew are as
in route-eco-3: the 18 pins at the fast corner are the loads of one placement buffer (BUFx24,
86 loads, net14519), which only a split takes, and the slow pin is a scan link from the smallest
scan register.

The whole run
-------------

``signoff run signoff/pte.toml -j 7 -D layout=base_eco_eco --record --out build/signoff/pte_eco5``
on the bench of commit c5b95dc, in 1 h 18 min beside the final revision's whole run::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  placement    4 of 4 items passed, 58 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  grid         7 of 7 items passed, 444 s
   PASS  lvs          7 of 7 items passed, 473 s
   PASS  crossings    8 of 8 items passed, 1731 s
   PASS  parasitics   3 of 3 items passed, 1776 s
   OPEN  electrical   9 of 13 items passed, 1776 s
   PASS  slack        39 of 39 items passed, 1780 s
   PASS  corners      11 of 11 items passed, 1780 s
   PASS  power        4 of 4 items passed, 2471 s
   PASS  bench        16 of 16 items passed, 3434 s
   PASS  coverage     8 of 8 items passed, 3563 s
   PASS  rtl          7 of 7 items passed, 3992 s
   PASS  routing      6 of 6 items passed, 4016 s
   PASS  ir           2 of 2 items passed, 4112 s
   PASS  macros       11 of 11 items passed, 4180 s
   PASS  gatesim      24 of 24 items passed, 4257 s
   PASS  constrained  19 of 19 items passed, 4556 s
   OPEN  clocks       13 of 16 items passed, 4557 s
   PASS  exceptions   3 of 3 items passed, 4557 s
   PASS  sdc          23 of 23 items passed, 4558 s
   PASS  drc          3 of 3 items passed, 4605 s
   PASS  mutants      2 of 2 items passed, 4698 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pte (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the base's first whole run with no slack item open: setup +4.4 ps at the slow corner and
hold +0.2 ps at the fast corner (+5.0 typical, +18.9 slow), in both modes. What is open stands on
its pending rows: the port registers' skew (87.3 / 72.5 / 64.3 ps at slow / typical / fast against
50) and the data slew (1 pin at the slow corner, 18 at the fast one, up to 335.4 ps). The bench
passes its twelve runs with the hit figures of the goals (1,000 beats per 1,000 cycles, 5 cycles);
coverage 99.4% of lines (1,720 of 1,730) and 99.4% of branches (794 of 799); mutants 26 of 30 over
all modules (86.7%) and 18 of 20 in control logic (90.0%), the survivors those of route-eco-1's
draw (way_valid[6], e_valid[1] in close_direct_vector, the RELEASE of a failed writeback in entry
15, wait_failed); gate-level simulation passes all twelve runs on the synthesis and the final
netlists from three random starts and all ones; IR drop VSS 1.43% (10.0 mV), VDD 0.93%; power
119.8 mW on the workload at the typical corner (estimates: the macros' views are typical only);
DRC runs 258 rules clean, LVS and the RTL equivalence pass. The figures went to runs/signoff.csv.

The own checks (``make own-checks``, 2 threads) ran on this layout: scan shift through all 16
chains, the four-state reset check and the outline comparison pass, and every bad input of the
layout, flow, scan and outline cases is rejected; the layout check fails on the clock-tree skew
bound only (own_clock_skew, pending): port registers up to +87.3 ps from the register mean at the
slow corner against 30 ps, skew 131.9 ps over registers and macro clock pins.
