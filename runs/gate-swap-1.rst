gate-swap-1: the base routed with the current flow, and a hold ECO at clock gates on the final revision
========================================================================================================

Both revisions in the clean clone of run grt-repair-1 (``env -i``, an empty HOME, the machine's
PATH), by make signoff's steps one by one, on the databases that run left: the base at its global
routes (5_1_grt.odb, hold and slew repaired on them), the final revision routed with its swap-only
ECO layout (prefetch_eco) and that layout's whole run. The layout stages ran at eight threads. The
base's chain ran at commit b625949 up to its swap-only pass, whose scripts are unchanged since
a428aa8; the hold ECO at single pins ran at c985ed6, the hold ECO at clock gates at c32238a (the
final revision) and a028db4 (the base), the whole runs with the pending list of b625949 and then of
c8a9ada.

The base: detailed routing and the swap-only pass
-------------------------------------------------

``make final`` from the global routes: the router's first pass left 29,971 violations and its last
0, in 1 h 52 min 12 s at a peak of 39.0 GB (the final revision in grt-repair-1: 2 h 01 min, 40.1
GB). The parasitics run (``--only parasitics``) took 14 min 28 s; the swap-only pass
(``make eco-repair eco-finish PTE_ECO_VT_ONLY=1``) 2 min 55 s and 5 min 47 s::

   ECO: port delays of clk at fetch_start_page[18]$_DFFE_PP_/CLK, whose register keeps its cell
   worst slack max -46.73
   worst slack min -15.21
   ECO vt setup round 1: 375 endpoints under 0.0 ps, 996 cells to SLVT, 19 taken back for hold, worst setup 0.7 ps, worst hold -15.2 ps, SLVT 9.29%
   ECO vt hold round 1: 117 endpoints under 5.0 ps, 230 cells to RVT, 0 taken back for setup, worst setup 0.7 ps, worst hold -8.8 ps
   ECO vt hold gates: 1 hold endpoints under 0 ps, 0 clock gates on their capture clock paths
   ECO vt hold registers: 0 of 1 registers swapped, worst setup 0.7 ps, worst hold -8.8 ps
   ECO: swap-only pass, left after the swaps: setup 0.6998845975202995 hold -8.758743765295382 slew 119 capacitance 0

The base's whole run
--------------------

``signoff run signoff/pte.toml -j 7 -D layout=base_eco --record`` (make signoff's earlier whole-run
step; it waited on the build's memory lock while the final revision's ECO route ran and then took
43 min)::

   OPEN  electrical   7 of 13 items passed, 236 s
   FAIL  slack        37 of 39 items passed, 243 s
   OPEN  clocks       13 of 16 items passed, 1909 s
   SIGNOFF FAIL pte (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passes: lock, size, placement, structure, crossings, design, parasitics, corners,
equiv, lvs, bench, coverage, power, grid, macros, routing, rtl, exceptions, constrained, sdc, ir,
gatesim, drc, mutants and goals.

- slack: hold at the fast corner -7.8 ps in both modes, scan_in[1] into
  u_fetch_engine.u_crc.term_q[23]/SI, 1 of 36,927 endpoints (func) and of 54,699 (shift); +4.3 ps
  typical, +13.1 ps slow. The path holds the scan input's buffers and two wire repeaters, all RVT,
  and the register tree clocks the register 95 ps after the register that the port delays hang on.
  No clock gate lies on its clock path. It stands on two new pending rows.
- electrical (open): data slew over 320 ps at 81 / 96 / 119 pins at slow / typical / fast, worst
  375.6 / 384.0 / 410.8 ps at _104993_/A1. All are loads of one placement buffer (place16100,
  BUFx10 at SLVT, 133 loads over 7.0 by 34.6 um), which the repair on the global routes left by its
  own estimate and which the swap-only pass cannot split. The pending row takes these figures.
- clocks (open): port skew of clk 88.2 / 73.0 / 64.8 ps (361 / 262 / 55 of 2,986 port registers
  over 50 ps); clock-pin slew 48.7 ps at the typical corner.

Setup passes in both modes: func +0.7 ps at the slow corner (u_lookup.update_q_ways[2] to
u_mmt.e_retry[6]), +142.4 typical, +186.3 fast; shift +3,956.8 ps slow, +5,061.1 typical, +5,552.8
fast, each from scan_en to a scan register's SE pin. Bench: the twelve runs pass; coverage 99.42% of
lines (1,720 of 1,730) and 99.37% of branches (794 of 799); mutants 26 of 30 (86.7%) and 18 of 20 in
control (90.0%); IR drop VSS 1.57% (11 mV), VDD 0.93% (6.51 mV); 119.8 mW on the workload at the
typical corner (estimates: the macros' views are typical only).

The hold ECO at clock gates on the base (``make eco-gate-swap PTE_FLOW_VARIANT=base_eco
PTE_GATE_SWAP_RUN=pte_eco``, on that run's timing facts) finds no gate to swap and writes the layout
unchanged as base_eco_eco::

   gate swap: left, no clock gate on the clock path: u_fetch_engine.u_crc.term_q[23]$_SDFFE_PN0P_/SI (hold -7.8 ps)
   gate swap: no clock gate swapped; the layout is written unchanged

So the base's make signoff layout is the one judged above; no whole run of base_eco_eco was made.

The final revision: the hold ECO at single pins, stopped
--------------------------------------------------------

``make eco-hold-pins PTE_FLOW_VARIANT=prefetch_eco PTE_HOLD_PIN_RUN=pte_prefetch_eco`` on the
timing facts of grt-repair-1's whole run: 18 register inputs under 3 ps of hold at the fast corner
(the 7 misses and 11 others, 16 host write skid registers and two scan inputs), each with 268 ps or
more of setup at the slow corner, got one BUFx2 (RVT) in front; the legalizer moved them 0.7 um at
most, and 535 nets within 1 um of them were freed. The routing part (flow/eco_route.tcl) waited on
the memory lock for the base's router, then swept the whole die in each iteration::

   [INFO DRT-0199]   Number of violations = 2585.      (first pass, 26 min 53 s)
   [INFO DRT-0199]   Number of violations = 1518.      (second)
   [ERROR DRT-1231] Pin u_mmt.row_strobe\[20\]\[18\]$_DFFE_PP_/D does not have access point
   ECO: detailed routing stopped (DRT-1231) on 1 pins without access point: ...; 4 nets of their cells freed, attempt 2

The stop came in the third iteration, about 50 min in, on a register that the pass had not freed;
the retry started the router from its first pass again and was stopped by hand, since it could not
end within the session. The pass stays in the tree, outside make signoff.

Why the swap-only pass had kept the misses
------------------------------------------

Sign-off hangs the port delays on the register nearest the mean clock arrival of the one corner it
loads: at the fast corner u_mmt.row_strobe[3][9] (197.4 ps). The swap-only pass loads both corners
in one session, where that register is chosen over both: u_mmt.e_page[8][26]. Its later fast-corner
arrival made the pass read the host write inputs' hold at +0.7 ps where sign-off reads -2.9 ps. A
scratch timing session on the prefetch_eco layout with one corner, sign-off's parasitics and the
mode's constraints (a study, not a project check) read sign-off's -2.95 ps, and with the clock gate
of the skid register (_148266_, ICGx1 at RVT) at SLVT: hold at the fast corner +0.64 ps in both
modes (the worst then a scan input of u_mmt.update_entry_index[2], unchanged), +12.2 ps typical,
and the slow corner's setup unchanged (+0.36 ps func, +3,930.6 ps shift).

The hold ECO at clock gates
---------------------------

``make eco-gate-swap PTE_FLOW_VARIANT=prefetch_eco PTE_GATE_SWAP_RUN=pte_prefetch_eco``
(flow/eco_gate_swap.tcl), on the same timing facts::

   gate swap: 7 register inputs under 0.0 ps at the fast corner, 1 clock gates on their clock paths
   gate swap: _148266_ ICGx1_ASAP7_75t_R to SLVT: 289 registers, worst setup among them 230.3 ps, 7 inputs under the margin (worst u_host_if.u_w_queue.skid_data[120]$_DFFE_PN_/D at -2.9 ps)

No cell moved and no wire was routed again; the pass and the final stage took 6 min. Views:
``make views PTE_FLOW_VARIANT=prefetch_eco_eco PTE_VIEW_NAME=pte_prefetch`` (6 min).

The final revision's whole runs
-------------------------------

``signoff run signoff/pte_prefetch.toml -j 7 -D layout=prefetch_eco_eco --record`` (make signoff's
whole-run step), beside the base's whole run, 50 min::

   PASS  electrical   13 of 13 items passed, 530 s
   FAIL  slack        39 of 41 items passed, 538 s
   OPEN  clocks       13 of 16 items passed, 2556 s
   SIGNOFF FAIL pte_prefetch (not signed off): 27 passed; failed: slack; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

The slack group fails only on the two pending rows of the hold miss, under which nothing fails any
more ("remove the row"); every timing item passes. Hold: +0.6 ps fast (u_wb_engine.u_crc.term_q[15]
to u_mmt.update_entry_index[2]/SI), +11.8 ps typical (s_axi_wdata[157] into skid_data[190]), +20.7 ps
slow, in both modes. Setup: func +0.4 ps slow (u_dram_if.u_read_order.read_pointer[0] to
s_axi_rdata[29]), +129.6 typical, +191.0 fast; shift +3,931.4 ps slow, +5,032.4 typical, +5,516.9
fast, from scan_en to a clock gate's SE pin. Data slew: 0 pins over 320 ps, worst 304.9 ps. Port
skew of clk, open on its row: 96.2 / 79.1 / 70.4 ps (66 / 43 / 43 of 2,985 port registers over 50
ps, the DRAM write skid); clock-pin slew 47.8 ps typical. Coverage 99.46% of lines (1,848 of 1,858)
and 99.40% of branches (833 of 838); mutants 26 of 30 (86.7%) and 17 of 20 in control (85.0%); IR
drop VSS 1.16% (8.14 mV), VDD 0.98% (6.86 mV); 120.9 mW (estimates). frozen, equiv, lvs, drc,
routing, gatesim, bench, crossings and the rest pass.

With the two rows removed (commit c8a9ada), the same command with ``--out
build/signoff/pte_prefetch_hold2`` and ``-j 10`` was started again. The machine and its build folder
were replaced before that run's verdict was read, so no result of it exists; the verdict expected
from the figures above, SIGNOFF OPEN on port skew alone, was not seen.

Own checks
----------

On the base's layout (base_eco_eco, the same as base_eco): ``make scan-shift`` passed (16 chains
shift, and the bad-input cases are rejected); ``make check-layout-final`` exited 2: utilization
53.45%, SLVT 9.3% and insertion delay 417.2 ps pass, the own skew bound fails (port registers
+88.2 ps from the mean against 30, skew 135.0 ps), as on its pending row. On the final revision's
layout, ``make scan-shift`` exited 0; its ``check-layout-final``, ``check-outline`` and the picture
(``make layout-image PTE_FLOW_VARIANT=prefetch_eco_eco``) were started, and their results were lost
with the build folder before they were read. No picture of these layouts is committed.

Hold buffers
------------

A scratch count on prefetch_eco (a study, not a project check): 6,694 cells named by the hold repair
(6,686 BUFx2 at RVT, 8 at SLVT), against the tree's design aim of 4,000.

Time
----

The base from its global routes to its verdict: 3 h 45 min, of which 1 h 52 min detailed routing and
about 16 min waiting for the memory lock behind the final revision's ECO route. make signoff's chain
now adds to grt-repair-1's steps a timing run (``--only parasitics,timing``) and the hold ECO at
clock gates, about 20 min a revision; the timing run was not run here, since the whole runs of the
swap layouts gave the same timing facts.
