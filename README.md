# Kairouan-PTE

Kairouan-PTE is the persistent-memory tiering engine of an NVMe SSD controller. It keeps the hot 4 KiB pages of the controller's persistent memory region in power-loss-protected DRAM and the rest in flash. Host reads and writes arrive on a 256-bit AXI4 slave, are looked up in an eight-way directory of 2,048 frames and go to DRAM on a hit. A miss parks in the miss-merge table while the fetch engine brings the page from flash, and a dirty victim is written back first. The block is one flat ASAP7 level at 1.0 GHz with 13 SRAM macros, on an L-shaped outline whose missing north-east quarter holds the DRAM controller.

<img src="runs/route-base-3/layout.png" width="320" alt="routed base revision on the L floorplan, cells and macros without the wires">

The picture is the routed base revision of run route-base-3, drawn without its wires and fillers: the directory's two columns of four ways on the left, the parked-data macro below the hub at the inner corner, and the writeback and fetch page buffers in the south-east arm. Pin strips are coloured by interface, and the cells are drawn in one colour.

## Targets and results

Targets are the specification's (Kairouan-PTE requirements, Targets; the locked limits in signoff/pte.limits.toml). Figures that rest on the typical-only SRAM models are estimates. Each figure names the run in runs/ that made it and that run's commit.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| hit throughput, host R and W at once | at least 990 beats per 1,000 cycles | 1,000 (also with the frame table; hit latency 5 cycles) | CI dry run of df34e57 |
| hit latency, AR handshake to DRAM AR valid | at most 6 cycles | 5 | signoff-base-2 bench, 7810603 |
| core clock, func, slow corner, placed | WNS no worse than -50 ps at placement | -3.5 ps, TNS -0.03 ns (estimate: macros typical only) | route-base-3 (placement), 00d2389 |
| setup and hold at sign-off, extracted, both modes, every corner | 0 | setup -61.7 ps (slow, 117 endpoints), hold -17.2 ps (fast, 93 endpoints); estimates where paths touch the macros | route-base-3, `--only slack` (signoff-base-2: -90.9 and -42.7 ps) |
| cells | about 48,000 planned; locked planned size 96,000 | 81,694 base at synthesis with the 16-entry MMT and the frame table (80,788 with 16 entries before the frame table, 90,517 at 32); route-base-3 was built at 32 entries | CI flow of c1c7834, synth-base-2, route-base-3 |
| starting utilization over the L core | final 52%, base derived | at S = 275.5 um final 51.99%, base 50.46% (32 entries); the placed base of route-base-3 at 50.87%; with 16 entries and the frame table the CI placement reads 49.78%, and the outline has not been derived again | outline-final-1, route-base-3, CI flow of c1c7834 |
| SLVT share of cells | at most 35% | 6.3% on the routed layout | signoff-base-2 (own check) |
| scan chains | 16, 0 to 14 on clk, 15 on apb_pclk | 15 x 1,250 or 1,251 and 1 x 86 flops, ordered by clock arrival after the tree; all shift on the routed layout | route-base-3 (own check) |
| coverage of lines and branches | 90% | passes on the RTL with the frame table and 16 entries (CI dry run of 72f4752); 99.73% and 99.70% at 32 entries before it | CI dry run of 72f4752; signoff-base-2, 7810603 |
| mutants caught | 85% of 30, 70% of 20 in control | 23 of 30 (76.7%, listed in signoff/pending with its seven survivors); 90% of the control draw | CI dry runs of 72f4752 and df34e57 |
| clock-tree slew | 60 ps (SDC, every corner) | 47.7 ps at the slow corner at the tree stage, every corner and mode passes; not yet measured after routing | route-base-3 tree stage (own check) |
| hold buffers (tree design aim) | fewer than 4,000 | 5,705: 1,244 at scan inputs, 291 at macro inputs, 4,170 at other inputs (13,059 in cts-base-2) | route-base-3 (scripts/hold_buffers.tcl) |
| clock skew at port registers | 50 ps of the mean (limits); 30 ps (own check) | 85.6 ps at the slow corner at the tree stage (the DRAM write skid registers), skew 144.1 ps over all sinks, insertion 494.3 ps | route-base-3 tree stage (own check) |
| routing, DRC, LVS | clean | 0 router violations and 0 antenna violations (route-base-3); drc and lvs passed on route-base-2 (drc on 157 of 784 windows, stock-block rules not judged) and were not run on route-base-3 | route-base-3, signoff-base-2 |
| static IR drop, power | 2% per rail | VDD 0.99%, VSS 1.05% (was 2.11% and 1.15%); power passes (estimates: macro power from the typical-only models) | route-base-3, `--only ir,power` |
| whole sign-off run, both modes, every corner | SIGNOFF PASS | last whole run SIGNOFF OPEN, 23 checks pass (signoff-base-2); route-base-3 has had only its slack, clocks, electrical, ir, power and rtl groups | signoff-base-2, 7810603; route-base-3 |

## Status

RTL: the base RTL was frozen at commit 70a4146 and has since changed, on purpose, in four ways that the design review and the trial synthesis called for. A frame table in the protected DRAM keeps every write that a persistence read has reported durable across a core reset and a power loss (design review R2-1, with INIT in the start sequence). The MMT has 16 entries instead of 32, the accepted depth nearest the cell estimate (synth-base-2). A fetch that fails with its own page's writeback now raises FETCH_FAILED (R2-6). RELEASE now carries the page number that FAILED_PAGE shows (R3-7). Review cases R2-4 to R2-6 have directed tests, which passed on the RTL before the frame table. On the merged RTL they failed, as did the earlier test failed_writeback_queue, because each test assumed 32 entries, no frame table or a frame that is free when its writeback fails. The four were refitted and pass in the sign-off runs. A third reading of the frame table found 16 faults (R3-1 to R3-16 in doc/design_review.rst). R3-1, R3-2, R3-5 and R3-7 are fixed, and the rest are open, among them two of high severity (R3-3 and R3-4). RTL freeze is therefore not declared again. The outline has not been derived again for the smaller design (the base synthesizes to 81,694 cells with the frame table and 16 entries, in the CI flow of commit c1c7834), and the final revision's patch was brought onto the changed RTL but its layout was not run.

Layout: the routed base of route-base-3 was built from the RTL of commit 771ba00 (32 entries, before the changes above) by the flow of commit 00d2389 at S = 275.5 um, with its final stage at commit c1c7834. Against the first full pass it carries scan chains ordered by clock arrival (hold buffers 5,705 against 13,059, of them 1,244 at scan inputs against 8,775), scan_out port buffers, electrical repair with 20% margin, and core straps that feed the first rail above every macro. Detailed routing ended with no violation in 2 h 14 min at eight threads, with a 40.2 GB peak. Its clock tree meets the 60 ps slew at every corner but spreads 144 ps at the slow corner, with port registers up to 85.6 ps from the mean, and its insertion delay is 494 ps. Tree changes for the clock-gate enables (level balancing, gate cloning with and without the gate nets left to the gates) were tried and dropped (cts-trial-4).

Sign-off on route-base-3: the slack, electrical, IR and power groups ran on their own (runs/route-base-3.rst). Setup improved from -90.9 to -61.7 ps, the worst hold from -42.7 to -17.2 ps, the data pins over 320 ps of slew from 155 to 15, and the IR drop now passes at 0.99% on VDD (map in runs/route-base-3/ir_vdd.png). The comparison with the RTL and the clock-path slew pass on the routed layout, and 17 port registers lie more than 50 ps from the mean at the slow corner (752 before). The scan shift passes through every chain on the routed layout. The design is not signed off, and each open item is in signoff/pending.

Not run this far: a whole `signoff run --record` on route-base-3, the ECO on it, the layout and sign-off of the final revision, `make signoff` from a clean checkout, and the release.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME` (default /opt/orfs/flow), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, all on the machine's PATH, plus Debian's rumur for `make model`.

## Running

| command | what it does |
| --- | --- |
| `make test` | the test command CI runs: `signoff run signoff/pte.toml --only lock,design,bench,mutants,coverage`, beside the flow through placement in the variant ci (global placement without timing, then legalization, about 20 minutes less than the flow's timing-driven placement) with its placement checks; then `signoff run --early` on that placed database, the floorplan and scan check with its bad-input cases, and the four-state reset check |
| `tb/run_bench.sh` | builds the testbench with Verilator and runs every entry of tb/runs.txt |
| `make model` | the Murphi protocol models: messages, pipeline and power loss (outside CI, about ten minutes) |
| `make open-tests` | directed tests that fail on this revision, listed in signoff/pending; none at present |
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
