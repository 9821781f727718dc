clock-slew-1: the final revision with clock-path slew repaired on the global routes (miss not cleared)
=====================================================================================================

The final revision ``pte_prefetch`` from synthesis on a machine whose build folder started empty,
by ``make prefetch-cts`` and ``make prefetch-final`` at eight threads, in this checkout with build/
a link to a scratch folder. Synthesis, placement and the tree ran with the scripts of commit
40b59cb for those stages (unchanged since); global routing ran at commit dccbbd3. The ECO passes,
the views and the whole run of make signoff were not run.

Why
---

On the final revision's layout made by the flow of commit 40b59cb, the electrical check of
sign-off reads one register clock pin over the constraints' 60 ps clock-path limit at the slow
corner, in both modes::

   pte_prefetch:electrical:slew/func/SS: 1 pins over; worst u_lookup.stage2[13]$_SDFF_PP0_/CLK 0.06008 ns (at most 0.06)
   pte_prefetch:electrical:slew/shift/SS: 1 pins over; worst u_lookup.stage2[13]$_SDFF_PP0_/CLK 0.06008 ns (at most 0.06)

The signoff command of this machine (1.6d) does not report that pin: its clocks check reads
clock-pin slew at the typical corner only. The own check of the clock tree (scripts/check_clock_slew.tcl)
had read the same pin at 60.3 ps on route-final-1. The tree stage builds every tree net to 48 ps on
its own estimate, which puts all clock wire on M5; nothing after it looks at clock slew again, since
the ECO passes swap data cells and clock gates only.

The mend
--------

flow/grt_clock_slew.tcl (commits de127d0 and dccbbd3), sourced by flow/grt_post.tcl after the
electrical repair and ahead of the hold repair: every tree net with a load pin over 80% of the
clock-path limit (48 ps) on the global-routing parasitics, at either corner, has its driver sized
up (BUFx12 to BUFx16f to BUFx24 in its own Vt, a clock gate one drive up), and a net whose driver has
no larger size is split in two behind new tree buffers; up to three rounds.

The first start (commit de127d0, which sized by the database and split by new database instances)
stopped the global-routing stage after 11 min at its hold repair with ``[ERROR EST-0104]
inconsistent parasitics state``. On the flow's gcd example (a study, BUFx12 tree, clock-path limit
set to 10 ps) the same stop followed any resized tree driver once the parasitics were estimated
again from the global routes alone; with a placement estimate ahead of the global-routing one,
``insert_buffer`` and ``repair_timing -hold`` ran. Commit dccbbd3 sizes by ``replace_cell``, splits
by ``insert_buffer`` and clears the changed nets so; the gcd study then sized 9 drivers, split 4 nets
into 8 buffers, listed the 3 nets left over the bound, and the hold repair ran after it.

Global routing
--------------

Excerpt in runs/clock-slew-1/grt_excerpt.txt::

   GRT repair after the electrical repair: 103566 instances, worst setup -39.6 ps, worst hold -11.0 ps, 2 slew and 0 capacitance violations
   GRT clock slew, round 1: worst tree pin 58.6 ps, 17 tree nets over 80% under the limit
   GRT clock slew, round 2: worst tree pin 56.4 ps, 2 tree nets over 80% under the limit
   GRT clock slew, round 3: worst tree pin 56.2 ps, 2 tree nets over 80% under the limit
   GRT clock slew: 19 drivers sized up, 4 split buffers, worst tree pin 47.9 ps, 0 tree nets left over the bound
   GRT repair after the clock-path slew repair: 103570 instances, worst setup -42.2 ps, worst hold -11.0 ps, 2 slew and 0 capacitance violations
   GRT repair with the constraints again: 104873 instances, worst setup -39.4 ps, worst hold 5.1 ps, 2 slew and 0 capacitance violations

The global routes read tree pins up to 58.6 ps where the tree stage had read 47.9 ps at most, so
the tree stage's estimate is short on 17 nets; the repair brought all of them to 47.9 ps or less.
The leaf of u_lookup.stage2[13] (clknet_leaf_150_clk_regs, driver clkbuf_leaf_150_clk_regs,
BUFx12 at SLVT) was not among them: its driver kept its size. The stage took 29 min 36 s at a
peak of 4.2 GB; no overflow.

Detailed routing and the final stage
------------------------------------

The router's first pass left 32,037 violations and its last 0, in 1 h 59 min 38 s at a peak of
40.9 GB. The final stage wrote 6_final.odb, its SPEF and the GDS. Picture:
runs/clock-slew-1/layout.png (``make layout-image PTE_FLOW_VARIANT=prefetch``).

Clock-path slew on the routed layout: the miss stays
----------------------------------------------------

The own clock-tree slew check, one session a corner and mode, parasitics extracted from the routed
database (excerpt in runs/clock-slew-1/clock_slew_excerpt.txt)::

   FAIL slow func: 1 clock-tree pins over the clock-path limit, worst u_lookup.stage2[13]$_SDFF_PP0_/CLK (register) 60.0 ps
   FAIL slow shift: 1 clock-tree pins over the clock-path limit, worst u_lookup.stage2[13]$_SDFF_PP0_/CLK (register) 60.0 ps
   PASS typical func: clk register pins 17891, worst slew 52.2 ps at u_lookup.stage2[13]$_SDFF_PP0_/CLK, limit 60 ps
   PASS fast func: clk register pins 17891, worst slew 48.6 ps at u_lookup.stage2[13]$_SDFF_PP0_/CLK, limit 60 ps

A scratch timing session on the routed database with sign-off's slow-corner parasitics of the run
below (SS.spef) and the func constraints (a study, not a project check) reads the leaf net:

- driver output 41.9 ps (its input 18.8 ps); loads from 41.9 to 60.04 ps: u_lookup.stage2[13]/CLK
  60.04 ps, park_persist 58.9, u_lookup.stage2[26] 58.9, mmt_descriptor[0] 56.6, clkload72/A 53.1,
  u_lookup.stage2[14] 51.4, the SRAM clock pin of u_directory.g_way[2] 47.0, the others 42 to 49;
- 13 loads, pin capacitance 29.5 to 31.1 fF and wire capacitance 2.4 fF; three of the registers are
  SDFHx4, and the SRAM's clock pin hangs on the same leaf.

So the net's load is almost all pin capacitance, more than the tree stage's cluster bound of 26 fF
with wire, and the last 18 ps of slew build up on the routed stretch to a few registers 2 to 3 um
from the driver. The global-routing estimate of this net did not put it over 48 ps. A scratch reading
of the same net from the saved guides (5_1_grt.odb with route.guide, a study) gave 36.0 ps at the
driver and at every load alike, that is no wire resistance at all, and the tree stage's M5
estimate 42.2 ps at the pin: neither estimate sees the routed stretch. Whether the SDFHx4 registers
were sized up after the tree was built, and which layers the stretch uses, were not read.

The sign-off timing run
-----------------------

``signoff run signoff/pte_prefetch.toml -D layout=prefetch --only parasitics,timing --out
build/signoff/pte_prefetch_clk -j 8``, on the routed layout before the ECO passes::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 39 items passed
           fail setup/func/SS: -0.049218 ns (at least 0), fl_wr_ready to fl_wr_data[39]$_SDFFE_PN0P_/D; 266 of 37814 endpoints miss
           fail hold/func/FF: -0.005859 ns (at least 0), u_wb_engine.skid_q[46]$_SDFFE_PN0P_/QN to u_mmt.wb_start_page[5]$_DFFE_PP_/SI; 18 of 37812 endpoints miss
           fail hold/shift/FF: -0.005859 ns (at least 0), ...; 18 of 56026 endpoints miss
   PASS  corners      11 of 11 items passed

Electrical passes here because this signoff version does not judge this pin, as above. Setup and
hold are those of a layout before make signoff's swap-only pass, which was not run; they are not
figures of a delivered layout. The clocks check of this run had not ended when this record was
written, and its result was not read.

Not run
-------

The swap-only ECO pass, the timing run after it, the hold ECO at clock gates, the views and the whole
run of this layout; the base with the new flow. A register's Vt swap in the swap-only pass changes
its clock pin's capacitance by about 3% (SDFHx1 CLK 0.448 fF RVT, 0.462 LVT, 0.476 SLVT at the slow
corner) and so moves this pin's slew by a fraction of a picosecond either way; the figure on an ECO
layout was not measured.
