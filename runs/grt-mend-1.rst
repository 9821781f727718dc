grt-mend-1: the base with wide nets split and port hold margin on the global routes (not finished)
==================================================================================================

The base from synthesis on a new machine, whose build folder started empty, by ``make cts`` and then
``make signoff-base`` (make signoff's base chain) at eight threads, in this checkout with build/ a
link to a scratch folder. The stages up to the tree ran with the scripts of gate-swap-1 for those
stages; global routing ran at commit cd3cdf6. The final revision was taken to its
tree stage beside it (``make prefetch-cts`` at six threads), and not further.

Why
---

The base's layout of gate-swap-1 failed sign-off on hold at the fast corner (-7.8 ps, scan_in[1]
into u_fetch_engine.u_crc.term_q[23]/SI, a path with no clock gate) and kept 119 pins up to
410.8 ps of data slew on the 133 loads of one placement buffer. Both were left after detailed
routing, where only a new cell with a new route mends them. The repair on the global routes
(flow/grt_post.tcl) now:

- splits every data net of more than 64 loads into groups along its longer side, one BUFx10 (LVT)
  a group, ahead of the electrical repair;
- gives paths from input ports 15 ps of hold margin on top of the repair's 5 ps, by lowering their
  minimum input delays for the hold repair alone (after that repair's 5 ps, sign-off had read the
  base's scan input 11.7 ps or more below what the repair left, and the final revision's host write
  inputs at -2.9 ps in grt-repair-1);
- puts one delay buffer (BUFx2, RVT) in front of each endpoint that the hold repair leaves under its
  margin (RSZ-0064), where the slow corner's setup at the pin has 50 ps to spare, in up to three
  rounds.

make signoff's second ECO pass (flow/eco_gate_swap.tcl, commit f123f7c) now also puts a delay buffer
in front of any hold miss that no clock gate's swap serves and splits any net that the extracted
parasitics put over the slew limit, then routes only the freed nets. It was run on a small routed
block of the flow's own examples with made-up timing facts and a tightened slew limit (a study, not
a project check): 2 delay buffers and 6 split buffers were placed, 304 nets were freed and the
incremental route ended with 0 violations. It has not run on this design.

The first start with a fanout limit on the repair (``set_max_fanout``, commit 1a90876) stopped
after 13 min 25 s with a segmentation fault in the timer's fanout check (sta::CheckFanouts::check),
right after the repair's first report; the split by groups of commit cd3cdf6 replaced it.

Synthesis to the tree
---------------------

The tree stage's database gave the same first report on the global routes as grt-repair-1's base
(98,722 instances, worst setup -58.6 ps, worst hold -23.9 ps, 15 slew violations), so the layout up
to the tree is that of the layout of gate-swap-1. Global placement took 30 min 53 s.

Global routing
--------------

Excerpt in runs/grt-mend-1/grt_excerpt.txt::

   GRT repair before: 98722 instances, worst setup -58.6 ps, worst hold -23.9 ps, 15 slew and 0 capacitance violations
   GRT fanout: 86 data nets over 64 loads, 173 buffers
   GRT repair after the electrical repair: 98934 instances, worst setup -52.9 ps, worst hold -23.9 ps, 2 slew and 0 capacitance violations
   GRT repair with the port margin: 98934 instances, worst setup -52.9 ps, worst hold -38.9 ps, 2 slew and 0 capacitance violations
   [INFO RSZ-0046] Found 1229 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1193 hold buffers.
   GRT repair after the hold repair: 100127 instances, worst setup -52.9 ps, worst hold 3.1 ps, 2 slew and 0 capacitance violations
   GRT hold pins, round 1: 15 endpoints under 5 ps, 14 delay buffers, 1 left
   GRT hold left: u_flash_if.rd_skid_q[219]$_SDFFE_PN0P_/D (4.4 ps), setup 27.057356 ps
   GRT repair with the constraints again: 100141 instances, worst setup -52.9 ps, worst hold 5.0 ps, 2 slew and 0 capacitance violations

A scratch timing session on the saved global routes (5_1_grt.odb with its written constraints, both
corners loaded, the fast corner reported; a study, not a project check) reads the base's scan input
into chain 1 (scan_in[1] to u_fetch_engine.u_crc.term_q[23]/SI) at +27.2 ps of hold, through two
new hold buffers (BUFx2, RVT) ahead of its input buffer; the repair had left it at 3.9 ps or more
in gate-swap-1's flow, where sign-off read -7.8 ps on the routed layout. Whether the routed layout
keeps it over 0 was not measured.

The placement buffer's net of 133 loads (net16096) went into three groups. The port margin took
the repair from 221 hold buffers (grt-repair-1) to 1,193, about 970 more, which adds to the hold
buffers that were already over the tree's design aim of 4,000 (a scratch count of 6,694 on the
final revision in gate-swap-1). The global routes had no overflow on any layer (22.4% of the
resources used). The stage took 36 min 48 s at a peak of 4.0 GB.

Detailed routing, not finished
------------------------------

The router's first pass took 1 h 01 min and left 30,253 violations (gate-swap-1's base: 29,971);
its second pass had reached 70% with 15,919 after another 59 min, at 37 GB, when the kernel's
out-of-memory killer stopped it (signal 9, 2 h 13 min 36 s after the stage started, peak 39.1 GB):
a second CI dry run, started beside it on seven other cores, was building its bench with Verilator
then. The first CI dry run had run beside the router's first pass for 42 min without that. Excerpt
in runs/grt-mend-1/route_excerpt.txt (read before the stop). At the pace seen, the route could not
have ended, nor the chain's parasitics run, ECO passes and whole run followed, within the session,
and it was not started again. So no sign-off figure of this layout exists: it is not known whether
the hold miss and the wide net's slew are gone once the layout is routed.

Weakness seen here: the router's first pass took about twice as long as on the layout of
gate-swap-1 (whose whole route took 1 h 52 min); the about 1,150 cells that the hook now adds beyond
grt-repair-1's 263 are the only difference ahead of it, and no cause was read.

The final revision
------------------

``make prefetch-cts`` at six threads ended with its tree stage (rc 0), whose first report on the
global routes equals grt-repair-1's (103,345 instances, worst setup -40.0 ps, worst hold -11.0 ps,
7 slew violations). ``make prefetch-grt`` at six threads, after the base's router had stopped, took
43 min 43 s at a peak of 4.2 GB: 90 data nets over 64 loads split with 180 buffers, worst hold
-26.0 ps with the port margin, 1,178 hold buffers (grt-repair-1: 215) and 5 delay buffers, worst
setup -39.6 ps and worst hold +5.1 ps once the constraints were read again; one endpoint stayed at
4.9 ps (u_flash_if.rd_skid_q[200]/D, setup 19.2 ps, under the 50 ps guard). Its layout thus
changes with the hook, and it was not routed in detail.
