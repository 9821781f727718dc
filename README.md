# Kairouan-PTE

Kairouan-PTE is the persistent-memory tiering engine of an NVMe SSD controller. It keeps the hot 4 KiB pages of the controller's persistent memory region in power-loss-protected DRAM and the rest in flash. Host reads and writes arrive on a 256-bit AXI4 slave, are looked up in an eight-way directory of 2,048 frames and go to DRAM on a hit. A miss parks in the miss-merge table while the fetch engine brings the page from flash, and a dirty victim is written back first. The block is one flat ASAP7 level at 1.0 GHz with 13 SRAM macros, on an L-shaped outline whose missing north-east quarter holds the DRAM controller.

<img src="runs/route-eco-5/layout.png" width="320" alt="routed base revision after its ECO passes on the L floorplan, registers coloured by unit, macros in blue, pins by interface, without wires and fill">

The picture is the base revision at the frozen RTL after its ECO passes, routed, run route-eco-5, drawn without its wires and fill cells (`make layout-image`): the directory's two columns of four ways on the left, the parked-data macro at the inner corner, and the writeback and fetch page buffers in the south-east arm. Registers are coloured by unit (the MMT in red, the directory in light blue, the host interface in pink, the DRAM interface in green, the fetch engine in orange, the writeback engine in violet, the APB registers in olive); cells that synthesis named by number and the flow's buffers are grey. Pin strips are coloured by interface. The final revision after its ECO passes is drawn the same way in runs/route-final-4/layout.png, and after the one swap-only pass of the current flow in runs/grt-repair-1/layout.png.

**Sign-off status: neither revision is signed off.** With the current constraints (the shift mode times `scan_en`) and the current flow (hold and slew repaired on the global routes, the ECO's swap-only pass, then the hold ECO at clock gates), run gate-swap-1 made a whole `signoff run --record` of each revision's make signoff layout. The final revision `pte_prefetch` (layout prefetch_eco_eco) meets setup and hold in both modes at every corner (setup +0.4 ps at the slow corner, hold +0.6 ps at the fast one; shift setup +3,931.4 ps from `scan_en`), data slew (0 pins over 320 ps), IR drop, power, bench, coverage, mutants (86.7%), gate-level simulation, DRC, LVS, equivalence and [frozen]; only the port skew of the clock tree (96.2 ps against 50 at the slow corner) is open, on its pending row. A second whole run with those two rows removed was started; the machine's build folder was replaced before its verdict was read. The base `pte` (layout base_eco, which the hold ECO at clock gates leaves unchanged) ended **SIGNOFF FAIL** in its recorded run: hold at the fast corner misses by 7.8 ps on one endpoint in both modes (scan_in[1] into the first register of chain 1, whose path has no clock gate, so that only a delay cell with a new detailed route mends it), now on two pending rows; data slew is open (119 pins up to 410.8 ps at the fast corner, all loads of one placement buffer) and port skew is open (88.2 ps); setup +0.7 ps. No base run was made with those two rows. Release 1.0 is not declared. The earlier layouts route-eco-5 and route-final-4, whose whole runs held `scan_en` at 1 in the shift mode, are described in Status below.

## Targets and results

Targets are the specification's (Kairouan-PTE requirements, Targets; the locked limits in signoff/pte.limits.toml). Figures that rest on the typical-only SRAM models are estimates. Each figure names the run in runs/ that made it.

| target | limit | measured | run |
| --- | --- | --- | --- |
| hit throughput, host R and W at once | at least 990 beats per 1,000 cycles | 1,000 (base and final revision, with the frame table) | route-eco-5, route-final-4 (sign-off bench of the whole runs) |
| hit latency, AR handshake to DRAM AR valid | at most 6 cycles | 5 | same runs |
| core clock, func, slow corner, placed | WNS no worse than -50 ps at placement | 0.0 ps for both revisions (flow's view; estimate: macros typical only) | cts-base-3, route-final-1 |
| setup and hold at sign-off, extracted, both modes, every corner | 0 | met on both revisions after the second ECO pass: base setup +4.4 ps (slow), hold +0.2 ps (fast); final revision setup +4.6 ps, hold +2.0 ps. Before that pass's clock-gate swap: base hold -4.8 ps, final revision -2.3 ps (route-eco-3, route-final-3); after the first ECO pass -26.2 / -4.8 ps and -18.1 / -2.3 ps; before the ECO -52.2 / -24.4 ps and -39.2 / -22.6 ps | route-eco-5, route-final-4 (whole runs); route-eco-3, route-final-3, route-eco-1, route-final-2, route-base-5, route-final-1 |
| cells | about 48,000 planned; locked planned size 96,000 | 81,161 base and 85,007 final revision at synthesis (16-entry MMT, frame table) | outline-final-2 |
| utilization over the L core | final revision starts at 52% | start: base 51.23%, final revision 52.34%; routed after the ECO: base 53.51%, final revision 54.74% | route-eco-1, route-final-2 (own check) |
| SLVT share of cells | at most 35% | base 9.0% after its second ECO pass (8,222 of 91,803 cells), final revision 8.7% (8,420 of 96,409) | route-eco-5, route-final-4 (own check) |
| scan chains | 16, 0 to 14 on clk, 15 on apb_pclk | 16 chains, ordered by clock arrival after the tree; all shift on both revisions' second-pass ECO layouts | route-eco-5, route-final-4 (own check) |
| coverage of lines and branches | 90% | base 99.4% of lines, 99.4% of branches; final revision 99.5% of lines, 99.4% of branches | route-eco-5, route-final-4 (whole runs) |
| mutants caught | 85% of 30, 70% of 20 in control | base 86.7%, 90.0% in control; final revision 86.7% (26 of 30), 85.0% in control; the survivors and why they have no test are in doc/verification.rst, section Mutants | route-eco-5, route-final-4 (whole runs) |
| clock-tree slew | 60 ps (SDC, every corner) | passes at every corner and mode on both revisions' second-pass layouts: worst 58.1 ps (base) and 56.8 ps (final revision) at the slow corner (own check) | route-eco-5, route-final-4 |
| hold buffers (tree design aim) | fewer than 4,000 | base 6,730 after its ECO (1,225 at scan inputs, 282 at macro inputs, 5,223 at other inputs); final revision 7,232 after its ECO (1,291, 777, 5,164) | route-eco-1, route-final-2 (scripts/hold_buffers.tcl) |
| clock skew at port registers | 50 ps of the mean (limits); 30 ps (own check) | base 87.3 ps at the slow corner (262 of 2,986 over 50 ps; the flash read data), 72.5 typical, 64.3 fast; final revision 97.6 ps slow (68 of 2,985 over; the DRAM write skid), 80.2 typical, 70.6 fast | route-eco-5, route-final-4 (whole runs) |
| routing, DRC, LVS | clean | 0 router violations on all routed layouts; DRC (258 rules), LVS, routing and RTL equivalence pass in the whole runs of both revisions' second-pass layouts, and the final revision's [frozen] check (ports, pins, pin order, outline, macros and taps) | route-eco-5, route-final-4 |
| static IR drop, power | 2% per rail | base: VDD 0.93%, VSS 1.43% (10.0 mV), 119.8 mW; final revision: VDD 0.98%, VSS 1.16% (8.1 mV), 121.0 mW (estimates: macros typical only; map runs/route-eco-1/ir_vss.png) | route-eco-5, route-final-4 (whole runs) |
| whole sign-off run, both modes, every corner | SIGNOFF PASS | base: SIGNOFF OPEN, 26 groups pass, clocks and electrical open on pending; final revision: SIGNOFF OPEN, 27 groups pass (frozen among them), clocks and electrical open on pending | route-eco-5, route-final-4 |

## Slack and utilization of each revision

<!-- generated by scripts/revision_table.py from the sign-off reports and layout check logs -->
| figure | base, route-eco-1 (whole run) | base, route-eco-5 (whole run) | final revision, route-final-4 (whole run) |
| --- | --- | --- | --- |
| setup WNS (ps) / TNS (ns), func, slow | -26.2 / -0.035 (10 endpoints) | +4.4 / 0.000 | +4.6 / 0.000 |
| setup WNS (ps) / TNS (ns), func, typical | +144.2 / 0.000 | +143.8 / 0.000 | +130.1 / 0.000 |
| setup WNS (ps) / TNS (ns), func, fast | +208.5 / 0.000 | +208.3 / 0.000 | +191.5 / 0.000 |
| setup WNS (ps) / TNS (ns), shift, slow | +435.9 / 0.000 | +435.9 / 0.000 | +356.6 / 0.000 |
| setup WNS (ps) / TNS (ns), shift, typical | +601.5 / 0.000 | +601.5 / 0.000 | +552.6 / 0.000 |
| setup WNS (ps) / TNS (ns), shift, fast | +694.0 / 0.000 | +694.0 / 0.000 | +668.5 / 0.000 |
| hold WNS (ps) / TNS (ns), func, slow | +4.4 / 0.000 | +18.9 / 0.000 | +19.3 / 0.000 |
| hold WNS (ps) / TNS (ns), func, typical | -3.3 / -0.003 (1 endpoints) | +5.0 / 0.000 | +9.0 / 0.000 |
| hold WNS (ps) / TNS (ns), func, fast | -4.8 / -0.006 (3 endpoints) | +0.2 / 0.000 | +2.0 / 0.000 |
| hold WNS (ps) / TNS (ns), shift, slow | +4.4 / 0.000 | +18.9 / 0.000 | +19.3 / 0.000 |
| hold WNS (ps) / TNS (ns), shift, typical | -3.3 / -0.003 (1 endpoints) | +5.0 / 0.000 | +9.0 / 0.000 |
| hold WNS (ps) / TNS (ns), shift, fast | -4.8 / -0.006 (3 endpoints) | +0.2 / 0.000 | +2.0 / 0.000 |
| starting utilization of the L core | 51.23% | not checked | not checked |
| final utilization of the L core | 53.51% | 53.51% | 54.74% |
| placed instances, sign-off count | 91,803 | 91,803 | 96,409 |
| SLVT share of cells | 8.9% | 9.0% | 8.7% |
| skew over registers and macro clock pins, slow | 127.4 ps | 131.9 ps | 193.7 ps |
| insertion delay, slow | 410.2 ps | 410.2 ps | 431.4 ps |
| farthest port register from the mean, slow | 87.1 ps | 87.3 ps | 97.6 ps |
| static IR drop, worst rail | 1.43% | 1.43% | 1.16% |
| power (estimate: macros typical only) | 119.8 mW | 119.8 mW | 121.0 mW |

The table is generated by scripts/revision_table.py from the sign-off runs and the project's layout checks on each routed database: the whole runs of the base's first ECO layout (route-eco-1) and of both revisions' second-pass ECO layouts (route-eco-5, route-final-4). The start check was not run again on the ECO layouts, whose start is their revision's placement (base 51.23%, cts-base-3; final revision 52.34%, route-final-1). The shift rows of all three runs come from constraints that held `scan_en` at 1, so no path from the scan enable was timed. The shift mode now counts `scan_en` from both shift clocks, which the tester drives in phase, so that its paths to the SE pins and the clock gates' test enables are timed for setup and hold against their own clock and for setup against the other, and paths between the clocks are timed as synchronous 10 ns paths. On the base's routed layout before its ECO, sign-off's own shift-mode timing with these constraints meets with +3,947.8 ps of setup at the slow corner (a path from `scan_en`) and +11.1 ps of hold at the fast one (run shift-clocks-1, from make-signoff-4's parasitics run); the final revision's layout was timed with them only in an earlier form (scan-enable-1). Whole runs with these constraints were made on the layouts of the current flow (grt-repair-1, gate-swap-1; see the sign-off status above); the table does not list them yet.

## Status

RTL freeze: the RTL is frozen at commit ee9fbb5, with the outline derived from it (run outline-final-2): S = 268.1 um, die bounding box (0, 0) to (268.1, 268.1) um, core bounding box (2.16, 2.16) to (265.896, 265.68) um, L core 51,551 um2, inside the locked ceiling of S = 275.5 um. Since the first freeze it has changed in the ways that the reviews, the trial synthesis and the sign-off runs called for (frame table for durable writes, 16 MMT entries, the third review's high-severity findings, skid registers that load whenever empty, INIT.RESTORE taken with its INIT write); R3-8, R3-9 and R3-10 (medium) stay open in doc/design_review.rst. All twelve bench runs pass, so tb/open_runs.txt is empty.

Layout: both revisions are routed from the frozen RTL in the same outline, pins and macro places (route-base-5, route-final-1). The ECO (flow/eco_timing.tcl, flow/eco_vt.tcl, flow/eco_unroute.tcl) reads the flow's constraints after the sign-off parasitics, so that the port delays hang on the routed layout's mean clock arrival as in sign-off, and first swaps threshold-voltage flavours, which needs no routing since ASAP7's RVT, LVT and SLVT cells share their layout. Hold takes buffers, and a net over the slew limit with routed parasitics is split among buffers. The router's incremental mode stopped on two untouched registers (DRT-1231) and saved no time, so the ECO's routing part removes every signal wire and routes with the flow's own stages: 0 violations on the base in 2 h 09 min (route-eco-1) and on the final revision in 2 h 44 min (route-final-2, 754 cells added). A swap-only second pass on each ECO layout's sign-off parasitics then meets setup (route-eco-3: +4.4 ps, 64 cells; route-final-3: +4.6 ps, 234 cells). What it left were hold misses at input ports into the host write skid register, whose hold paths hold only an RVT input buffer and the RVT register, and which the tree clocks late through an RVT clock gate. A second pass with 65 hold buffers and an incremental route of the nets within 4 um of them (route-eco-4, flow/eco_route.tcl) left 19,742 violations after the router's first pass (45 min) and was stopped. The swap pass now ends its hold part by taking the clock gates on the capture clock path of each hold miss left to SLVT, then trying the capturing register in each other flavour, each swap kept only where its endpoint improves and the worst hold and setup hold: one gate on each revision closes hold at sign-off (route-eco-5: +0.2 ps at the fast corner; route-final-4: +2.0 ps), with no cell moved and no wire routed again. Those layouts come from the flow and make signoff of commit ca38f3d, whose ECO was two passes: buffers with a second detailed route from the start, then the swap-only pass. The flow now repairs slew, capacitance and hold on the global routes, ahead of detailed routing (flow/grt_post.tcl), where the parasitics read the base's hold at -23.9 ps against sign-off's -24.4 ps on the routed layout of route-base-5; with the ECO's 5 ps hold margin this adds 221 hold buffers to the base and 215 to the final revision (run grt-repair-1). make signoff's ECO is then one swap-only pass, and no revision is routed in detail a second time. The buffer ECO and its routing from the start (flow/eco_unroute.tcl, flow/eco_route.tcl) stay in the tree for a layout whose swaps leave misses, outside make signoff and CI. The swap-only pass judges hold with both corners in one session, where the port delays hang on a register chosen over both corners, and it read the final revision's host write inputs at +0.7 ps where sign-off read -2.9 ps; make signoff therefore follows it with a sign-off timing run and the hold ECO at clock gates on those timing facts (flow/eco_gate_swap.tcl), which took the skid register's clock gate to SLVT and met hold (gate-swap-1). A hold ECO at single pins with an incremental route (flow/eco_hold_pins.tcl) was tried first on the same misses and stopped, since the router swept the whole die in each iteration and stopped on DRT-1231 after 50 min; it stays in the tree outside make signoff.

Open, each in signoff/pending with its figures, cause and attempts: port-register skew of the clock tree on both revisions (88.2 ps on the base and 96.2 ps on the final revision against 50 at the slow corner, gate-swap-1; the split hook's repeaters put the edge registers a stage behind the mean; three attempts are listed); data slew on the base (119 pins up to 410.8 ps at the fast corner, all loads of one placement buffer of 133 loads, gate-swap-1; the final revision has none); the base's hold at the fast corner (-7.8 ps on one scan input, gate-swap-1); the own skew bound. Views of both revisions are written from their layouts before the ECO (build/flow/views_base, build/flow/views_prefetch) and from both ECO passes (views_base_eco, views_base_eco_eco, views_prefetch_eco, views_prefetch_eco_eco; in make signoff the second-pass views are those of the hold ECO at clock gates, as in gate-swap-1); `make check-outline` finds no difference between the two revisions' routed databases and LEF views before the ECO (route-final-1) and between the two second-pass ECO layouts (route-eco-5, route-final-4).

Release: `signoff run --release` (the release bars, under which an open item fails) was run on both configurations on the second-pass layouts, each in a run of its own after its recorded run: `pte` SIGNOFF FAIL, 27 groups passing with the record comparison, failed: clocks and electrical (1 h 9 min); `pte_prefetch` SIGNOFF FAIL, 28 groups passing with the record comparison and [frozen], failed: clocks and electrical (1 h 29 min); both ran beside each other at 7 jobs (record runs/release-check-1.rst). The two failures are the two open items above. **Release 1.0 is not declared**: neither revision is signed off, and `make signoff` from a clean checkout has not yet run to its end (about 13 hours of machine time, with two routes from the start per revision; every figure above comes from the runs named, made one by one on this machine from the committed scripts). Its first run from a clean clone (record make-signoff-1) gave the same databases as route-base-5 and route-final-1 up to detailed routing and reached the base's second ECO pass and the final revision's ECO routing; it was resumed after two stops (a full disk, and a make variable read too late), and its results were then lost with the machine's build cache before any whole run. A second run from a clean clone (record make-signoff-2) again gives the routed databases of route-base-5 and route-final-1 and the base's same first ECO pass, and has not reached its end; reading its chain showed that the final revision's whole run would have found no bench, which make signoff now writes first. A third run from a clean clone of 0067376 (record make-signoff-3) gives the same two routed databases and the base's same first ECO pass again, and has not reached its end; it was brought to the shift constraints that count `scan_en` from both clocks before any whole run.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME` (default /opt/orfs/flow), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, all on the machine's PATH, plus Debian's rumur for `make model`. No item stands open as a 'tool:' row: the two rows that stood on the shift mode's scan enable were the project's own constraints, not faults of the command, and went with the shift clocks timed as synchronous (run shift-clocks-1).

## Running

| command | what it does |
| --- | --- |
| `make test` | the test command CI runs: `signoff run signoff/pte.toml --only lock,design,bench,mutants,coverage` at 14 jobs, beside the flow through placement in the variant ci (global placement without timing, then legalization without electrical repair) with its placement checks; then, side by side, `signoff run --early` on that placed database, the floorplan and scan check with its bad-input cases, the four-state reset check, and the final revision's patches applied to copies of the RTL and bench with its `signoff run signoff/pte_prefetch.toml --only lock,design,bench,mutants` at 10 jobs. Dry runs from clean clones in CI's environment took 16.7 min (1,000 s) on commit 36bd366, while make signoff's placement ran beside it, and 22.4 min (1,345 s) on aaff06a, beside a detailed route (eight threads, about 38 GB) and two sign-off runs; the final revision's bench and mutants take about 9 min of it, beside the placed checks. A patch that does not apply, or a failing test of the final revision, fails it (dry runs with each damage) |
| `tb/run_bench.sh` | builds the testbench with Verilator and runs every entry of tb/runs.txt |
| `make model` | the Murphi protocol models: messages, pipeline and power loss (outside CI, about ten minutes) |
| `make open-tests` | directed tests that fail on this revision and are listed in signoff/pending (none at present) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow by stage; each saves its database under build/flow, and `final` streams the GDS |
| `make eco` | timing ECO on the routed database with the extracted parasitics of the last sign-off run (build/signoff/pte/parasitics), as the variant base_eco: `make eco-repair` (threshold-voltage swaps, then buffers and sizing with incremental global routing) and `make eco-finish` (in a session of its own: every signal wire removed, then the flow's global and detailed routing stages, the final stage and GDS); with PTE_ECO_VT_ONLY=1 (make signoff's ECO), a swap-only pass that adds, moves and routes nothing (data cells first, then the clock gates and capturing registers of the hold misses left); with PTE_ECO_INCREMENTAL=1, a second pass that may place a few cells and routes only the nets within PTE_ECO_REACH (4 um) of them (flow/eco_route.tcl; tried once, route-eco-4, and stopped). The ECO reads the flow's constraints after the sign-off parasitics, so that port delays hang on the routed layout's mean clock arrival as in sign-off |
| `make eco-gate-swap PTE_FLOW_VARIANT=X_eco PTE_GATE_SWAP_RUN=RUN` | hold ECO at clock gates on the routed ECO layout X_eco, as the variant X_eco_eco (flow/eco_gate_swap.tcl), make signoff's second pass: from the timing facts of the signoff run in build/signoff/RUN, the clock gates on the capture clock path of each register input under PTE_GATE_SWAP_MARGIN (0 ps) of hold at the fast corner in either mode go to SLVT, unless a register under the gate has less than 10 ps of setup at the slow corner; no cell moves and no wire is routed again. The swap-only pass judges hold with both corners in one session, where the port delays hang on a register nearest the mean over both corners; sign-off chooses it one corner at a time, so the pass can read hold at input ports a few ps better than sign-off (+0.7 ps against -2.9 ps on the final revision, grt-repair-1) |
| `make eco-hold-pins PTE_FLOW_VARIANT=X_eco PTE_HOLD_PIN_RUN=RUN` | hold ECO at single pins, outside make signoff and CI: one BUFx2 (RVT) in front of each register input under 3 ps of hold at the fast corner (flow/eco_hold_pins.tcl), then a detailed route of only the nets within 1 um of the new cells (flow/eco_route.tcl, under the build's memory lock). Tried once (run gate-swap-1, final revision, 18 buffers, 535 nets): the router swept the whole die in each iteration (2,585 violations after the first, 1,518 after the second, 40 GB), stopped in its third on a pin without access point of an untouched register (DRT-1231) after 50 min, and its retry was stopped |
| `make prefetch-floorplan` to `prefetch-final`, `prefetch-views`, `prefetch-eco`, `prefetch-eco-repair`, `prefetch-eco-finish` | the final revision's layout: the base's flow scripts on the patched RTL, which give the base's outline, pins and macro places, in the variant prefetch |
| `make views` | hand-off views in build/flow/views_base: GDS, LEF, Liberty for the slow, fast and typical corners (one session each), netlist, SPEF and the mode constraints |
| `make layout-image` | a picture of the routed layout without wires and fill (cells coloured by unit, macros, pin strips) in build/flow, from the final DEF of PTE_FLOW_VARIANT |
| `make signoff` | both revisions from this checkout to GDS: the base's floorplan first, then the two revisions side by side, each as one chain: the flow to GDS (hold and slew repaired on the global routes), a first `signoff run --only parasitics` for the extracted parasitics of its ECO, the ECO's swap-only pass on them (variants base_eco and prefetch_eco), a `signoff run --only parasitics,timing` of that layout, the hold ECO at clock gates on its timing facts (`make eco-gate-swap`, variants base_eco_eco and prefetch_eco_eco), the hand-off views of its layout, and the recorded whole `signoff run --record` in both modes at every corner; then `make own-checks` and the two verdicts. The detailed router (about 40 GB of the machine's 47) holds the build's memory lock alone and the whole runs hold it shared, so that none runs beside it; every other step peaks at 4 GB or less. Every step leaves a result or a stamp that make compares with its inputs, so a stopped make signoff goes on from the first step not done (scripts/signoff_step.sh). Not yet run whole from a clean checkout; from the stage times of run grt-repair-1 (about 1 h 15 min to global routing, two detailed routes of about 2 h one after the other, then each revision's final stage, parasitics run, swap-only ECO, timing run, hold ECO at clock gates and whole run of about 45 min to 50 min; runs grt-repair-1 and gate-swap-1) about 7 h of machine time |
| `make own-checks` | the project's own checks on both final ECO layouts (base_eco_eco, prefetch_eco_eco): scan shift through every chain (in the chain order of the tree stage), layout checks (utilization, SLVT, clock skew, insertion, clock-tree slew), four-state reset, the bad-input cases of the layout and placement checks, and the outline comparison of the two revisions |
| `make check-layout-start`, `check-layout-tree`, `check-layout-final`, `check-layout-cases` | the project's layout checks on the placed, tree and final databases, and their bad-input cases |
| `make check-outline`, `check-outline-cases` | compares the outline, macro places and pins of the base and final revision's routed databases and LEF views (any other pair with PTE_OUTLINE_BASE_DB, PTE_OUTLINE_FINAL_DB, PTE_OUTLINE_BASE_LEF and PTE_OUTLINE_FINAL_LEF), and shows that it rejects its bad-input cases |
| `make check-flow-cases` | shows that the placement checks fail on their bad inputs (about nine minutes) |
| `make xcheck`, `make scan-shift` | the four-state reset check, and the scan shift simulation through every chain (placed netlist by default, any later database with PTE_SCAN_DB) |
| `scripts/revision_table.py` | the slack and layout table of each revision above, from sign-off reports and layout check logs |
| `make prefetch-rtl`, `prefetch-bench`, `prefetch-synth`, `prefetch-model` | the final revision: the prefetch patch applied to a copy of the RTL, its bench through `signoff run signoff/pte_prefetch.toml --only lock,design,bench,mutants`, its synthesis and its Murphi model |

build/ is the only output folder. Make it a link to a scratch disk if the checkout is small.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog of `pte`, one module per file |
| tb/ | top-level testbench, macro simulation models, own check benches |
| model/ | reference model for the bench, Murphi protocol models |
| constraints/ | SDC for the modes func and shift, and the flow's SDC |
| flow/ | ORFS configuration and the floorplan, macro, pin, grid, tap, scan, placement repair, clock tree and final-stage hooks |
| scripts/ | the project's own checks and the hand-off view script |
| eco/ | the prefetch patch, its new module and its bench additions |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, design review, protocol models, verification plan, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that the project's own checks must reject |
