# Kairouan-PTE

Kairouan-PTE is the persistent-memory tiering engine of an NVMe SSD controller. It keeps the hot 4 KiB pages of the controller's persistent memory region in power-loss-protected DRAM and the rest in flash. Host reads and writes arrive on a 256-bit AXI4 slave, are looked up in an eight-way directory of 2,048 frames and go to DRAM on a hit. A miss parks in the miss-merge table while the fetch engine brings the page from flash, and a dirty victim is written back first. The block is one flat ASAP7 level at 1.0 GHz with 13 SRAM macros, on an L-shaped outline whose missing north-east quarter holds the DRAM controller.

<img src="runs/make-signoff-5/layout.png" width="320" alt="routed final revision on the L floorplan, registers coloured by unit, macros in blue, pins by interface, without wires and fill">

The picture is the final revision's delivered layout (run make-signoff-5), drawn without its wires and fill cells (`make layout-image`); the base's layout has the same floorplan, macro places and pins. The directory's two columns of four ways lie on the left, the parked-data macro at the inner corner, and the writeback and fetch page buffers in the south-east arm. Registers are coloured by unit (the MMT in red, the directory in light blue, the host interface in pink, the DRAM interface in green, the fetch engine in orange, the writeback engine in violet, the APB registers in olive); cells that synthesis named by number and the flow's buffers are grey. Pin strips are coloured by interface.

**Sign-off status: neither revision is signed off, and release 1.0 is not declared.** Each delivered layout has a whole `signoff run --record` in both modes at every corner with the current constraints:

- The final revision `pte_prefetch`: layout prefetch_eco_eco of run make-signoff-5, made by `make signoff` with the flow of commit cd805a5. **SIGNOFF OPEN**: 28 groups pass, and clocks is open on its pending row (port-register skew).
- The base `pte`: layout base_eco_eco of run gate-swap-1, made by the flow of commit a028db4. **SIGNOFF FAIL** on hold at the fast corner (one scan input, both modes), with data slew and port-register skew open; all three are on the pending list.

The flow has changed since both delivered layouts were made. For the base's misses it now splits every data net of more than 64 loads and gives input-port paths 20 ps of hold margin on the global routes, and its second ECO pass puts a delay buffer in front of any hold miss that no clock-gate swap serves and splits any net over the slew limit after detailed routing. No base layout of it has been finished: in run make-signoff-5 the base's global routing stopped in the clock-path slew repair (EST-0104), which commits 86d0f4f, 363be50 and af891f4 mend. With them the base's global routes stand with 0 overflow, worst hold +5.0 ps and worst setup -52.7 ps on the flow's view (setup is left to the ECO's swaps), 86 data nets of more than 64 loads split, and every clock-tree pin at 47.9 ps or less; its detailed routing was started from them and stopped unfinished after 1 h 37 min, in its fourth pass (30,512, 3,578 and 2,165 violations after the first three), so no sign-off figure of this layout exists. The same mend makes the clock-path slew repair read each round's slews afresh, where the flow of commit cd805a5, which made the final revision's delivered layout, read the first round's slews in every round; the current flow would therefore make a different final-revision layout, which has not been made.

## Targets and results

Targets are the specification's (Kairouan-PTE requirements, Targets; the locked limits in signoff/pte.limits.toml). Figures that rest on the typical-only SRAM models are estimates. Each figure is that of a delivered layout: the base's from run gate-swap-1, the final revision's from run make-signoff-5 (whole run and own checks), unless another run is named.

| target | limit | base | final revision |
| --- | --- | --- | --- |
| hit throughput, host R and W at once | at least 990 beats per 1,000 cycles | 1,000 (sign-off bench) | 1,000 (sign-off bench) |
| hit latency, AR handshake to DRAM AR valid | at most 6 cycles | 5 | 5 |
| core clock, func, slow corner, placed | WNS no worse than -50 ps at placement | 0.0 ps (flow's view, estimate; cts-base-3) | 0.0 ps (flow's view, estimate; route-final-1) |
| setup and hold at sign-off, extracted, both modes, every corner | 0 | setup +0.7 ps (slow), +142.4 (typical), +186.3 (fast); shift +3,956.8 ps (slow); hold **-7.8 ps** (fast, 1 endpoint, both modes), +4.3 (typical), +13.1 (slow) | setup +0.8 ps (slow), +124.3 (typical), +186.7 (fast); shift +3,931.9 ps (slow); hold +0.2 ps (fast), +10.9 (typical), +21.2 (slow) |
| cells | about 48,000 planned; locked planned size 96,000 | 81,334 at synthesis (sign-off's count) | 84,939 at synthesis (sign-off's count) |
| utilization over the L core | final revision starts at 52% | start 51.23% (cts-base-3); routed 53.45% (own check) | start 52.34% (route-final-1); routed 54.92% (own check) |
| SLVT share of cells | at most 35% | 9.3% (own check) | 8.5% (own check) |
| scan chains | 16, 0 to 14 on clk, 15 on apb_pclk | 16 chains shift (own check) | 16 chains shift (own check) |
| coverage of lines and branches | 90% | 99.42% of lines, 99.37% of branches | 99.46% of lines, 99.40% of branches |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90.0% in control | 86.7% (26 of 30), 85.0% in control; the survivors and why they have no test are in doc/verification.rst, section Mutants |
| clock-pin slew | 60 ps at every corner (the constraints' clock-path limit; sign-off's clocks check reads the typical corner) | 48.7 ps typical; slow and fast not read on this layout | **60.0 ps at the slow corner, over the limit** at u_lookup.stage2[13] (own check, both modes; see Known issues), 52.2 ps typical (sign-off), 48.6 ps fast (own check) |
| data slew | Liberty's 320 ps | **81 / 96 / 119 pins over at slow / typical / fast, up to 375.6 / 384.0 / 410.8 ps** (open) | 0 pins over, worst 291.7 ps |
| clock skew at port registers | 50 ps of the mean (limits); 30 ps (own check) | **88.2** / 73.0 / 64.8 ps at slow / typical / fast (361 / 262 / 55 of 2,986 over 50 ps; the flash read data and CRC terms), open | **96.9** / 79.5 / 69.9 ps (53 / 43 / 41 of 2,985 over; the DRAM write skid), open; 0.7 ps worse at the slow corner than the 96.2 ps of the layout it replaces (gate-swap-1) |
| hold buffers (tree design aim) | fewer than 4,000 | not counted on this layout | not counted on this layout |
| routing, DRC, LVS | clean | 0 router violations; DRC, LVS, routing and equivalence pass | 0 router violations; DRC, LVS, routing, equivalence and [frozen] pass |
| static IR drop, power | 2% per rail | VDD 0.93%, VSS 1.57% (11 mV), 119.8 mW (estimates) | VDD 0.98%, VSS 1.18% (8.24 mV), 121.3 mW (estimates) |
| whole sign-off run, both modes, every corner | SIGNOFF PASS | SIGNOFF FAIL (slack); clocks and electrical open on pending | SIGNOFF OPEN (clocks open on pending) |

The slack and layout table of each revision (scripts/revision_table.py) reads a whole run's report and the layout checks' logs; for the final revision's delivered layout (make-signoff-5, own checks of the routed layout only, so the starting utilization is not checked there) it gives the table below. The base's delivered layout has none, since the reports of its run (gate-swap-1) were lost with the machine's build folder.

<!-- generated by scripts/revision_table.py from the sign-off reports and layout check logs -->
| figure | final revision (make-signoff-5) |
| --- | --- |
| setup WNS (ps) / TNS (ns), func, slow | +0.8 / 0.000 |
| setup WNS (ps) / TNS (ns), func, typical | +124.3 / 0.000 |
| setup WNS (ps) / TNS (ns), func, fast | +186.7 / 0.000 |
| setup WNS (ps) / TNS (ns), shift, slow | +3931.9 / 0.000 |
| setup WNS (ps) / TNS (ns), shift, typical | +5052.6 / 0.000 |
| setup WNS (ps) / TNS (ns), shift, fast | +5552.6 / 0.000 |
| hold WNS (ps) / TNS (ns), func, slow | +21.2 / 0.000 |
| hold WNS (ps) / TNS (ns), func, typical | +10.9 / 0.000 |
| hold WNS (ps) / TNS (ns), func, fast | +0.2 / 0.000 |
| hold WNS (ps) / TNS (ns), shift, slow | +21.2 / 0.000 |
| hold WNS (ps) / TNS (ns), shift, typical | +10.9 / 0.000 |
| hold WNS (ps) / TNS (ns), shift, fast | +0.2 / 0.000 |
| starting utilization of the L core | not checked |
| final utilization of the L core | 54.92% |
| placed instances, sign-off count | 97,183 |
| SLVT share of cells | 8.5% |
| skew over registers and macro clock pins, slow | 174.0 ps |
| insertion delay, slow | 432.8 ps |
| farthest port register from the mean, slow | 96.9 ps |
| static IR drop, worst rail | 1.18% |
| power (estimate: macros typical only) | 121.3 mW |

## Known issues

Misses of the kit's rules or of the project's own limits that the machine's signoff command (1.6d) does not report. They are not on the pending list, since the command passes them.

- **pte_prefetch:electrical:slew/func/SS** and **pte_prefetch:electrical:slew/shift/SS**: on the final revision's delivered layout (make-signoff-5), the clock pin of u_lookup.stage2[13]$_SDFF_PP0_ reads 60.0 ps against the constraints' 60 ps clock-path limit at the slow corner in both modes, and the own check scripts/check_clock_slew.tcl fails on it (the same pin reads 52.2 ps typical and 48.6 ps fast). Cause: its leaf net (clknet_leaf_150_clk_regs, one BUFx12 at SLVT) carries 13 loads of 29.5 to 31.1 fF of pin capacitance, three SDFHx4 registers and an SRAM clock pin among them, with 2.4 fF of wire; the slew builds up on the routed stretch to registers 2 to 3 um from the driver, which the global routes' estimate does not see, so the clock-path slew repair on the global routes leaves that net. Not mended on the delivered layout.

## Status

RTL freeze: the RTL is frozen at commit ee9fbb5, with the outline derived from it (run outline-final-2): S = 268.1 um, die bounding box (0, 0) to (268.1, 268.1) um, core bounding box (2.16, 2.16) to (265.896, 265.68) um, L core 51,551 um2, inside the locked ceiling of S = 275.5 um. Since the first freeze it has changed in the ways that the reviews, the trial synthesis and the sign-off runs called for (frame table for durable writes, 16 MMT entries, the third review's high-severity findings, skid registers that load whenever empty, INIT.RESTORE taken with its INIT write); R3-8, R3-9 and R3-10 (medium) stay open in doc/design_review.rst. All twelve bench runs pass, so tb/open_runs.txt is empty.

Layout: both revisions are laid out by the same scripts in the same outline, pins and macro places. On the global routes, ahead of detailed routing, flow/grt_post.tcl splits every data net of more than 64 loads, repairs slew and capacitance with the placement stage's 20% margins, sizes up the driver of every clock-tree net with a load pin over 48 ps (80% of the clock-path limit) or splits the net where no larger size remains (flow/grt_clock_slew.tcl), and repairs hold with 5 ps of margin and 20 ps on paths from input ports, with a delay buffer in front of each endpoint that the repair leaves under its margin. After detailed routing and a sign-off parasitics run, the ECO's swap-only pass (flow/eco_timing.tcl, flow/eco_vt.tcl) meets setup and hold by threshold-voltage swaps, which move no cell. A sign-off timing run of that layout feeds the second pass (flow/eco_gate_swap.tcl): the clock gates on the capture clock path of each hold miss go to SLVT; a miss that no gate's swap serves gets a delay buffer, and each net that the extracted parasitics put over the slew limit is split, after which only the freed nets are routed again (flow/eco_route.tcl). On the final revision's delivered layout the second pass found no hold miss and no net over the limit, so it added no cell and routed nothing; its incremental route has not run on this design. The base's delivered layout comes from an earlier flow (commit a028db4), which had neither the data-net split, the port margin, the clock-path slew repair nor the delay buffers of the second pass. Earlier ECO scripts that no delivered layout uses stay in the tree, outside make signoff and CI: the buffer ECO with a detailed route from the start (`make eco`, flow/eco_unroute.tcl), which make signoff ran at commit ca38f3d, and the hold ECO at single pins (`make eco-hold-pins`, flow/eco_hold_pins.tcl), run at commit c985ed6.

Open, each in signoff/pending with its figures and cause: the base's hold at the fast corner (pte:slack:hold/func/FF and hold/shift/FF); data slew on the base (pte:electrical:slew/*); port-register skew on both revisions (pte:clocks:port_skew/*, pte_prefetch:clocks:port_skew/*); the own skew bound (own_clock_skew). Misses that the signoff command does not report are under Known issues. Views are written by make signoff from each delivered layout (build/flow/views_base_eco_eco and views_prefetch_eco_eco). `make check-outline` found no difference between the two revisions' routed databases and LEF views on the layouts of route-eco-5 and route-final-4; it has not run on the delivered layouts, since no build holds both at once.

Release: neither revision is signed off. The release runs (`signoff run --release`) were last made on the layouts of route-eco-5 and route-final-4 (runs/release-check-1.rst), which are no longer delivered.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME` (default /opt/orfs/flow), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, all on the machine's PATH, plus Debian's rumur for `make model`. No item stands open as a 'tool:' row: the two rows that stood on the shift mode's scan enable were the project's own constraints, not faults of the command, and went with the shift clocks timed as synchronous (run shift-clocks-1).

## Running

| command | what it does |
| --- | --- |
| `make test` | the test command CI runs: `signoff run signoff/pte.toml --only lock,design,bench,mutants,coverage` at 14 jobs, beside the flow through placement in the variant ci (global placement without timing, then legalization without electrical repair) with its placement checks; then, side by side, `signoff run --early` on that placed database, the floorplan and scan check with its bad-input cases, the four-state reset check, and the final revision's patches applied to copies of the RTL and bench with its `signoff run signoff/pte_prefetch.toml --only lock,design,bench,mutants` at 10 jobs. A dry run from a clean clone of commit cd805a5 in CI's environment took 1,119 s. A patch that does not apply, or a failing test of the final revision, fails it |
| `tb/run_bench.sh` | builds the testbench with Verilator and runs every entry of tb/runs.txt |
| `make model` | the Murphi protocol models: messages, pipeline and power loss (outside CI, about ten minutes) |
| `make open-tests` | directed tests that fail on this revision and are listed in signoff/pending (none at present) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow by stage; each saves its database under build/flow, and `final` streams the GDS |
| `make eco` | timing ECO on the routed database with the extracted parasitics of the last sign-off run (build/signoff/pte/parasitics), as the variant base_eco: `make eco-repair` (threshold-voltage swaps, then buffers and sizing with incremental global routing) and `make eco-finish` (in a session of its own: every signal wire removed, then the flow's global and detailed routing stages, the final stage and GDS); with PTE_ECO_VT_ONLY=1 (make signoff's ECO), a swap-only pass that adds, moves and routes nothing (data cells first, then the clock gates and capturing registers of the hold misses left); with PTE_ECO_INCREMENTAL=1, a second pass that may place a few cells and routes only the nets within PTE_ECO_REACH (4 um) of them (flow/eco_route.tcl). make signoff does not run this ECO; it last ran in make signoff at commit ca38f3d. The ECO reads the flow's constraints after the sign-off parasitics, so that port delays hang on the routed layout's mean clock arrival as in sign-off |
| `make eco-gate-swap PTE_FLOW_VARIANT=X_eco PTE_GATE_SWAP_RUN=RUN` | hold and slew ECO on sign-off's facts, make signoff's second pass on the routed ECO layout X_eco, as the variant X_eco_eco (flow/eco_gate_swap.tcl): from the timing facts and extracted parasitics of the sign-off run in build/signoff/RUN, the clock gates on the capture clock path of each register input under PTE_GATE_SWAP_MARGIN (0 ps) of hold at the fast corner in either mode go to SLVT, unless a register under the gate has less than 10 ps of setup at the slow corner; an input that no swap serves, or that is more than 3 ps under, gets a delay buffer (BUFx2, RVT) where its setup has 50 ps to spare; each net over the slew limit is split by groups of at most 40 loads (BUFx10, LVT). With a buffer added, eco-finish routes only the freed nets and those within 1 um (flow/eco_route.tcl, under the build's memory lock); without, no cell moves and no wire is routed again. The swap-only pass judges hold with both corners in one session, where the port delays hang on a register nearest the mean over both corners; sign-off chooses it one corner at a time, which is why this pass reads sign-off's own facts |
| `make eco-hold-pins PTE_FLOW_VARIANT=X_eco PTE_HOLD_PIN_RUN=RUN` | hold ECO at single pins, outside make signoff and CI, last run at commit c985ed6 (flow/eco_hold_pins.tcl; make eco-gate-swap does its part): one BUFx2 (RVT) in front of each register input under 3 ps of hold at the fast corner, then a route of only the nets within 1 um of the new cells; its route has not ended on this design (run gate-swap-1) |
| `make prefetch-floorplan` to `prefetch-final`, `prefetch-views`, `prefetch-eco`, `prefetch-eco-repair`, `prefetch-eco-finish` | the final revision's layout: the base's flow scripts on the patched RTL, which give the base's outline, pins and macro places, in the variant prefetch |
| `make views` | hand-off views in build/flow/views_base: GDS, LEF, Liberty for the slow, fast and typical corners (one session each), netlist, SPEF and the mode constraints |
| `make layout-image` | a picture of the routed layout without wires and fill (cells coloured by unit, macros, pin strips) in build/flow, from the final DEF of PTE_FLOW_VARIANT |
| `make signoff` | both revisions from this checkout to GDS: the base's floorplan first, then the two revisions side by side, each as one chain: the flow to GDS (wide nets split, slew and hold repaired on the global routes), a first `signoff run --only parasitics` for the extracted parasitics of its ECO, the ECO's swap-only pass on them (variants base_eco and prefetch_eco), a `signoff run --only parasitics,timing` of that layout, the hold and slew ECO on its timing facts and parasitics (`make eco-gate-swap`, variants base_eco_eco and prefetch_eco_eco), the hand-off views of its layout, and the recorded whole `signoff run --record` in both modes at every corner; then `make own-checks` and the two verdicts. The detailed router (about 40 GB of the machine's 47) holds the build's memory lock alone and the whole runs hold it shared, so that none runs beside it; every other step peaks at 4 GB or less. Every step leaves a result or a stamp that make compares with its inputs, so a stopped make signoff goes on from the first step not done (scripts/signoff_step.sh). Not yet run to its end for both revisions from one checkout. Stage times at eight threads (runs clock-slew-1 and make-signoff-5): synthesis and floorplan 6 min, placement 27 min, tree 8 min, global routing 30 min, detailed routing 2 h at about 41 GB, final stage 10 min, parasitics run 15 min, swap-only ECO 9 min, timing run 30 min, second pass without a route 5 min, views 9 min, whole run 59 min; with the two detailed routes one after the other, about 7 h of machine time |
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
