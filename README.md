# Kairouan-PTE

Kairouan-PTE is the persistent-memory tiering engine of an NVMe SSD controller. It keeps the hot 4 KiB pages of the controller's persistent memory region in power-loss-protected DRAM and the rest in flash. Host reads and writes arrive on a 256-bit AXI4 slave, are looked up in an eight-way directory of 2,048 frames and go to DRAM on a hit. A miss parks in the miss-merge table while the fetch engine brings the page from flash, and a dirty victim is written back first. The block is one flat ASAP7 level at 1.0 GHz with 13 SRAM macros, on an L-shaped outline whose missing north-east quarter holds the DRAM controller.

<img src="runs/route-base-4/layout.png" width="320" alt="routed trial of the base revision on the L floorplan, cells and macros without the wires">

The picture is the routed trial of the base revision, run route-base-4, drawn without its wires and fillers: the directory's two columns of four ways on the left, the parked-data macro below the hub at the inner corner, and the writeback and fetch page buffers in the south-east arm. Pin strips are coloured by interface, and the cells are drawn in one colour.

## Targets and results

Targets are the specification's (Kairouan-PTE requirements, Targets; the locked limits in signoff/pte.limits.toml). Figures that rest on the typical-only SRAM models are estimates. Each figure names the run in runs/ that made it and that run's commit.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| hit throughput, host R and W at once | at least 990 beats per 1,000 cycles | 1,000 (base and final revision, with the frame table) | sign-off bench of 60dbf98 (CI dry run); final revision's bench of 066d9c9 |
| hit latency, AR handshake to DRAM AR valid | at most 6 cycles | 5 | same runs |
| core clock, func, slow corner, placed | WNS no worse than -50 ps at placement | 0.0 ps on the frozen RTL at S = 268.1 um (flow's view, ideal clocks; estimate: macros typical only) | cts-base-3, ee9fbb5 |
| setup and hold at sign-off, extracted, both modes, every corner | 0 | setup -43.2 ps (slow, 64 endpoints), hold -7.2 / -7.4 / -14.2 ps (slow / typical / fast, 11 / 15 / 50 endpoints) on the routed trial; estimates where paths touch the macros | route-base-4 (trial of b752229), whole sign-off run |
| cells | about 48,000 planned; locked planned size 96,000 | 81,161 base and 85,007 final revision at synthesis (16-entry MMT, frame table) | outline-final-2, ee9fbb5 |
| starting utilization over the L core | final 52%, base derived | final 52.05%, base 51.01% at S = 268.1 um (L core 51,551 um2); the placed base at 51.23% | outline-final-2, cts-base-3 |
| SLVT share of cells | at most 35% | 8.6% on the routed trial, 5.2% on the placed frozen base | route-base-4, cts-base-3 (own check) |
| scan chains | 16, 0 to 14 on clk, 15 on apb_pclk | 16 chains, ordered by clock arrival after the tree; all shift on the routed trial | route-base-4 (own check) |
| coverage of lines and branches | 90% | passes on the frozen RTL | CI dry run of 60dbf98 |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 18 of 20 in control (90%) on the frozen RTL | CI dry run of 60dbf98 |
| clock-tree slew | 60 ps (SDC, every corner) | 59.7 ps worst at the slow corner on the routed trial, every corner and mode passes | route-base-4 (own check and sign-off) |
| hold buffers (tree design aim) | fewer than 4,000 | 5,963 on the frozen base after the tree: 1,126 at scan inputs, 278 at macro inputs, 4,559 at other inputs (6,303 on the trial) | cts-base-3, route-base-4 (scripts/hold_buffers.tcl) |
| clock skew at port registers | 50 ps of the mean (limits); 30 ps (own check) | 69.2 ps at the slow corner, 62 of 2,986 over 50 ps (the DRAM write skid registers); skew 124.3 ps over all sinks, insertion 402.3 ps | route-base-4 |
| routing, DRC, LVS | clean | 0 router violations, 0 antenna violations, LVS passes on the trial; DRC 2 markers of M6 spacing near the notch corner (not diagnosed) | route-base-4 |
| static IR drop, power | 2% per rail | VDD 1.01%, VSS 1.19%; power passes (estimates: macro power from the typical-only models) | route-base-4 |
| whole sign-off run, both modes, every corner | SIGNOFF PASS | not signed off: the trial's whole run ends SIGNOFF FAIL (21 passed; failed: structure, crossings, drc; open: mutants, slack, clocks, electrical) | route-base-4 |

## Status

RTL freeze: the RTL is frozen again at commit ee9fbb5, with the outline derived from it (run outline-final-2). Since the first freeze (commit 70a4146) it has changed in the ways that the reviews, the trial synthesis and the sign-off runs called for: a frame table in the protected DRAM keeps every write that a persistence read has reported durable across a core reset and a power loss (review R2-1); the MMT has 16 entries (synth-base-2); a failed table access at start-up is retried and then stops the start with STATUS.INIT_FAILED (R3-3, R3-4); clearing writes are retried three times (R3-6); a fetch that fails for good writes its table entry invalid before it answers (R3-5); RELEASE names its page (R3-7); DRAM_BASE is locked by INIT (R3-16); the skid registers load whenever empty, so that port ready inputs reach only valid bits (route-base-3's worst paths); and INIT.RESTORE is taken only with its INIT write (the crossings check of route-base-4). Every high-severity finding of the third review reading is fixed; R3-8, R3-9, R3-10 (medium) and R3-12, R3-14 (low) stay open in doc/design_review.rst. All twelve bench runs pass, among them the tests of review cases R2-4 to R2-6, failed_writeback_queue and a test for each fixed R3 finding, so tb/open_runs.txt is empty.

Outline at the freeze: S = 268.1 um, die bounding box (0, 0) to (268.1, 268.1) um, core bounding box (2.16, 2.16) to (265.896, 265.68) um, L core 51,551 um2. The final revision starts at 52.05% and the base at 51.01%, inside the locked ceiling of S = 275.5 um.

Layout: the base at the frozen RTL is placed, has its clock tree and is globally routed without overflow (cts-base-3); it has not been routed in detail, so no sign-off run covers the frozen RTL yet. The latest routed layout is the trial route-base-4, built from the RTL of commit b752229 (before the R3 fixes and the INIT.RESTORE change) at S = 268.5 um. Its whole `signoff run --record` (from a checkout of commit 90d7584, whose RTL matches the layout) ends SIGNOFF FAIL with 21 checks passing. Against route-base-3 the worst setup slack went from -61.7 to -43.2 ps, the worst hold slack from -17.2 to -14.2 ps, insertion delay from 494 to 402 ps and the farthest port register from 88.7 to 69.2 ps, and detailed routing took 1 h 37 min instead of 2 h 14 min. It failed the structure check on two allowed DRAM ID bits that the frame table now drives, and the crossings check on INIT.RESTORE; both are fixed in the frozen RTL and configuration. Open on it: setup, hold, port-register skew, 17 data pins up to 6 ps over the 320 ps slew limit, and two M6 spacing markers near the notch's inner corner whose cause is not yet diagnosed, each in signoff/pending. The ECO has not been run on it.

The final revision: the patch applies to the frozen RTL without offset or fuzz and its bench passes (16 of 16 sign-off bench items, 4 of 4 stream pages prefetched under 6 outstanding misses and then hit). Its layout has not been run. Release 1.0 is not declared.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME` (default /opt/orfs/flow), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, all on the machine's PATH, plus Debian's rumur for `make model`.

## Running

| command | what it does |
| --- | --- |
| `make test` | the test command CI runs: `signoff run signoff/pte.toml --only lock,design,bench,mutants,coverage`, beside the flow through placement in the variant ci (global placement without timing, then legalization, about 20 minutes less than the flow's timing-driven placement) with its placement checks; then `signoff run --early` on that placed database, the floorplan and scan check with its bad-input cases, and the four-state reset check |
| `tb/run_bench.sh` | builds the testbench with Verilator and runs every entry of tb/runs.txt |
| `make model` | the Murphi protocol models: messages, pipeline and power loss (outside CI, about ten minutes) |
| `make open-tests` | directed tests that fail on this revision and are listed in signoff/pending (none at present) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow by stage; each saves its database under build/flow, and `final` streams the GDS |
| `make eco` | timing ECO on the routed database with the parasitics of the last whole sign-off run, as the variant base_eco, then its final stage and GDS |
| `make prefetch-floorplan` to `prefetch-final`, `prefetch-views`, `prefetch-eco` | the final revision's layout: the base's flow scripts on the patched RTL, which give the base's outline, pins and macro places, in the variant prefetch |
| `make views` | hand-off views in build/flow/views_base: GDS, LEF, Liberty for the slow, fast and typical corners (one session each), netlist, SPEF and the mode constraints |
| `make signoff` | both revisions from this checkout to GDS, a first `signoff run` of each for the parasitics of its ECO, the ECOs and their views, the recorded `signoff run --record` of each ECO layout in both modes and every corner, then `make own-checks` |
| `make own-checks` | the project's own checks on both ECO layouts: scan shift through every chain (in the chain order of the tree stage), layout checks (utilization, SLVT, clock skew, insertion, clock-tree slew), four-state reset, the bad-input cases of the layout and placement checks, and the outline comparison of the two revisions |
| `make check-layout-start`, `check-layout-tree`, `check-layout-final`, `check-layout-cases` | the project's layout checks on the placed, tree and final databases, and their bad-input cases |
| `make check-outline`, `check-outline-cases` | compares the outline, macro places and pins of the base and final revision's routed databases and LEF views (any other pair with PTE_OUTLINE_BASE_DB, PTE_OUTLINE_FINAL_DB, PTE_OUTLINE_BASE_LEF and PTE_OUTLINE_FINAL_LEF), and shows that it rejects its bad-input cases |
| `make check-flow-cases` | shows that the placement checks fail on their bad inputs (about nine minutes) |
| `make xcheck`, `make scan-shift` | the four-state reset check, and the scan shift simulation through every chain (placed netlist by default, any later database with PTE_SCAN_DB) |
| `make prefetch-rtl`, `prefetch-bench`, `prefetch-synth`, `prefetch-model` | the final revision: the prefetch patch applied to a copy of the RTL, its bench through `signoff run signoff/pte_prefetch.toml --only lock,design,bench`, its synthesis and its Murphi model |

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
