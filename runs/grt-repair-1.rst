grt-repair-1: hold and slew repaired on the global routes, and one swap-only ECO pass
===================================================================================

Both revisions from a clean clone in CI's environment (``env -i``, an empty HOME, the machine's
PATH), by make signoff's steps one by one, at commit a428aa8 for the layout stages: the flow now
repairs slew, capacitance and hold on the global routes (flow/grt_post.tcl), so that make signoff's
ECO is one swap-only pass and no revision is routed in detail a second time from the start. The
stages ran at eight threads; the final revision was routed first, and the base's detailed routing
was not started, since its two hours and the final revision's whole run cannot share the machine's
memory and did not both fit the session.

Why
---

On the routed base of route-base-5, sign-off read hold down to -24.4 ps at the fast corner on 131
endpoints, after the tree stage had met hold with 10 ps of margin on placement parasitics. Mending
that after detailed routing took 767 buffers, and buffers on a routed layout took a second detailed
route from the start (route-eco-1: 2 h 09 min; route-final-2: 2 h 44 min), which kept make signoff
at about 13 hours.

Global routing
--------------

The hook reads the flow's constraints again once the global-routing parasitics are estimated, so
that the port delays hang on the layout's mean clock arrival, then runs ``repair_design`` (the
placement stage's 20% margins) and a hold-only ``repair_timing``, each followed by legalization and
incremental global routing::

   base:
   GRT repair before: 98722 instances, worst setup -58.6 ps, worst hold -23.9 ps, 15 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 42 buffers in 25 nets.
   [INFO RSZ-0046] Found 266 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 221 hold buffers.
   GRT repair after the hold repair: 98985 instances, worst setup -58.9 ps, worst hold 3.9 ps, 2 slew and 0 capacitance violations
   final revision:
   GRT repair before: 103345 instances, worst setup -40.0 ps, worst hold -11.0 ps, 7 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 42 buffers in 27 nets.
   [INFO RSZ-0046] Found 212 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 215 hold buffers.
   GRT repair after the hold repair: 103602 instances, worst setup -40.0 ps, worst hold 5.1 ps, 2 slew and 0 capacitance violations

The global routes read the base's hold at -23.9 ps at the host write skid register, where sign-off
read -24.4 ps on the routed layout of route-base-5, and setup at -58.6 ps against -52.2 ps: these
parasitics are close to the extracted ones, so the hold margin is the ECO's own 5 ps. A first start
with 25 ps found 18,388 endpoints under the margin (the scan links among them) and mended about ten a
minute; it was stopped after 40 endpoints. Global routing with the hook took 15 min 31 s (base) and
14 min 13 s (final revision), with no overflow on any layer. Synthesis took about 5 minutes,
placement 34 to 37 minutes and the tree 7 to 13 minutes.

Detailed routing and final stage of the final revision
------------------------------------------------------

::

   [INFO DRT-0199]   Number of violations = 31996.
   [INFO DRT-0199]   Number of violations = 4165.
   [INFO DRT-0199]   Number of violations = 2737.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 2:01:29[h:]min:sec. ... Peak memory: 40101512KB.

The router ended clean in 2 h 01 min at eight threads with a peak of 40.1 GB (route-final-1: 2 h 08
min, 39.9 GB); the 257 cells that the hook added did not change its first pass (31,996 violations
against 31,428). Fill and the final stage took 6 min 05 s.

The ECO's swap-only pass
------------------------

``make prefetch-eco-repair prefetch-eco-finish PTE_ECO_VT_ONLY=1`` on the parasitics of the sign-off
run ``signoff run signoff/pte_prefetch.toml -D layout=prefetch --only parasitics`` (16 min)::

   ECO vt setup round 1: 357 endpoints under 0.0 ps, 1152 cells to SLVT, 9 taken back for hold, worst setup 0.4 ps, worst hold -12.1 ps, SLVT 8.95%
   ECO vt hold round 1: 193 endpoints under 5.0 ps, 391 cells to RVT, 2 taken back for setup, worst setup -1003.8 ps, worst hold 0.7 ps
   ECO vt hold round 2: 41 endpoints under 5.0 ps, 3 cells to RVT, 0 taken back for setup, worst setup -1003.8 ps, worst hold 0.7 ps
   ECO vt hold round 3: 39 endpoints under 5.0 ps, 0 cells to RVT, 0 taken back for setup, worst setup -1003.8 ps, worst hold 0.7 ps
   ECO vt hold gates: 7 hold endpoints under 0 ps, 7 clock gates on their capture clock paths
   ECO vt hold gates: 0 clock gates to SLVT, 1 taken back, worst setup -1003.8 ps, worst hold 0.7 ps, SLVT 8.95%
   ECO vt hold registers: 0 of 7 registers swapped, worst setup -1003.8 ps, worst hold 0.7 ps
   ECO: swap-only pass, left after the swaps: setup -1003.8305782310417 hold 0.7027156662444061 slew 0 capacitance 0

The pass took 3 min 44 s and the final stage 5 min 26 s. From the first hold round on, the ECO's
session read the worst setup a period short (-1,003.8 ps). A new session on the written database
with the same parasitics and constraints (a scratch script, not a project check) reads +0.4 ps, and
sign-off reads +0.4 ps, so the figure is one of the session, not of the layout; its cause was not
found. While it stood, the setup guard of the later hold steps (worst setup not below the lower of
its value before and 0) could not have taken a swap back for setup. The whole run below shows that
no setup path fails.

The whole run
-------------

``signoff run signoff/pte_prefetch.toml -j 12 -D layout=prefetch_eco --record`` (make signoff's
whole-run step), alone on the machine, 38 min::

   PASS  frozen       5 of 5 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 314 s
   FAIL  electrical   13 of 14 items passed, 425 s
   FAIL  slack        37 of 39 items passed, 431 s
   PASS  crossings    11 of 11 items passed, 432 s
   PASS  lvs          7 of 7 items passed, 484 s
   PASS  bench        16 of 16 items passed, 663 s
   PASS  coverage     8 of 8 items passed, 907 s
   PASS  power        4 of 4 items passed, 1146 s
   PASS  gatesim      24 of 24 items passed, 1380 s
   PASS  ir           2 of 2 items passed, 1433 s
   PASS  routing      6 of 6 items passed, 1664 s
   PASS  drc          3 of 3 items passed, 1716 s
   PASS  mutants      2 of 2 items passed, 1860 s
   OPEN  clocks       13 of 16 items passed, 2257 s
   PASS  constrained  19 of 19 items passed, 2258 s
   PASS  sdc          23 of 23 items passed, 2259 s
   SIGNOFF FAIL pte_prefetch (not signed off): 26 passed; failed: slack, electrical; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

(lock, placement, size, structure, design, grid, parasitics, corners, macros, rtl, exceptions and
goals pass too.) The two failures:

- slack: hold at the fast corner -2.9 ps in both modes, s_axi_wdata[87] into
  u_host_if.u_w_queue.skid_data[120], 7 of 37,812 endpoints, 11.9 ps in all; +4.9 ps typical and
  +15.5 ps slow. These are host write skid registers, as in route-final-3, which the tree clocks late
  and whose hold paths hold only the input buffer and the register. The ECO's view, with both
  corners in one session, read +0.7 ps after its swaps; sign-off, one corner a session, reads 3.6 ps
  lower. The pass cannot mend them (its last hold round swapped nothing), so they stand as a miss on
  two pending rows.
- electrical: only the pending row of the data slew, which nothing fails under any more: 0 pins over
  320 ps at every corner and mode, worst 304.9 ps at the fast corner (route-final-4: 1 pin at
  321.5 ps). The row is removed.

Every setup item passes: func +0.4 ps at the slow corner (u_dram_if.u_read_order.read_pointer[0] to
s_axi_rdata[29]), +129.8 typical, +190.4 fast. Shift mode, with the current constraints (the scan
enable timed against both in-phase shift clocks): setup +3,930.6 ps slow, +5,032.6 typical, +5,516.3
fast, each on a path from scan_en to a scan register's SE pin; hold as in func mode. Port skew of
clk, open on its pending row: 96.1 / 79.0 / 70.3 ps at slow / typical / fast (66 / 43 / 43 of 2,985
port registers over 50 ps, the DRAM write skid); clock-pin slew 47.8 ps at the typical corner.
Bench: the twelve runs pass; coverage 99.46% of lines (1,848 of 1,858) and 99.40% of branches (833
of 838); mutants 26 of 30 (86.7%) and 17 of 20 in control (85.0%); gate-level simulation passes;
IR drop VSS 1.16% (8.14 mV), VDD 0.98% (6.86 mV), and 120.9 mW on the workload at the typical
corner (estimates: the macros' views are typical only). The figures went to runs/signoff.csv.

Own checks on the ECO layout
----------------------------

``make scan-shift`` passes through all 16 chains and rejects its bad-input cases. ``make
check-layout-final`` passes utilization (54.68% of the L core), SLVT (8,551 of 95,912 cells, 8.9%),
insertion (429.8 ps slow) and clock-tree slew (54.2 ps worst), and fails only the clock skew bound
of the own check (pending own_clock_skew): port registers up to +96.1 ps from the mean at the slow
corner against 30 ps, skew 191.9 ps. The picture is runs/grt-repair-1/layout.png (``make
layout-image PTE_FLOW_VARIANT=prefetch_eco``).

Not run
-------

The base's detailed routing, ECO and whole run: the base stops at its global routes (hold +3.9 ps,
2 slew violations in the flow's view). The final revision's views were written (``make views
PTE_FLOW_VARIANT=prefetch_eco PTE_VIEW_NAME=pte_prefetch``) but not read. ``make check-outline``
was not run, since the base has no ECO layout of this flow.

Time
----

From an empty build to the final revision's verdict: 4 h 01 min (16:27 to 21:18), of which 2 h 01
min detailed routing. With the base routed after it (about 2 h, its final stage, parasitics run
and ECO beside nothing) and the two whole runs, make signoff would need about 6 h 30 min.

Pending rows
------------

With the final revision's slew row removed and its hold miss on two rows (``pte_prefetch:slack:
hold/func/FF`` and ``hold/shift/FF``), ``signoff run signoff/pte_prefetch.toml -j 4 -D
layout=prefetch_eco --only slack,electrical,clocks`` on the same layout reads electrical PASS (13 of
13) and slack OPEN (37 of 39, the two hold items under their rows). Its clocks group had not ended
when the session's work stopped, so that run gave no verdict.
