# Kairouan-PTE

Kairouan-PTE is the persistent-memory tiering engine of an NVMe SSD controller. It keeps the hot 4 KiB pages of the controller's persistent memory region in power-loss-protected DRAM and the rest in flash. Host reads and writes arrive on a 256-bit AXI4 slave, are looked up in an eight-way directory of 2,048 frames and go to DRAM on a hit. A miss parks in the miss-merge table while the fetch engine brings the page from flash, and a dirty victim is written back first. The block is one flat ASAP7 level at 1.0 GHz with 13 SRAM macros, on an L-shaped outline whose missing north-east quarter holds the DRAM controller.

<img src="runs/place-base-5/placed.png" width="320" alt="placed base revision on the L floorplan">

The picture is the base revision after detailed placement (run place-base-5): the directory's two columns of four ways on the left, the parked-data macro below the hub at the inner corner, and the writeback and fetch page buffers in the south-east arm. Pin strips are coloured by interface.

## Targets and results

Targets are the specification's (Kairouan-PTE requirements, Targets; the locked limits in signoff/pte.limits.toml). Figures that rest on the typical-only SRAM models are estimates. Each figure names the run in runs/ that made it and that run's commit.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| hit throughput, host R and W at once | at least 990 beats per 1,000 cycles | 1,000 | signoff-base-2 bench, 7810603 |
| hit latency, AR handshake to DRAM AR valid | at most 6 cycles | 5 | signoff-base-2 bench, 7810603 |
| core clock, func, slow corner, placed | WNS no worse than -50 ps at placement | -6.9 ps, TNS -0.16 ns (estimate: macros typical only) | place-base-5, 65f6d54 |
| setup and hold at sign-off, extracted, both modes, every corner | 0 | setup -90.9 ps (slow, 278 endpoints), hold -42.7 ps (fast, 238 endpoints); estimates where paths touch the macros | signoff-base-2, layout of route-base-2 |
| cells | about 48,000 planned; locked planned size 96,000 | 80,788 base at synthesis with the 16-entry MMT (90,517 at 32 entries); at 32 entries 109,085 placed and 96,081 final at synthesis | synth-base-2 (`make synth`, 6944008), cts-base-2, outline-final-1 |
| starting utilization over the L core | final 52%, base derived | at S = 275.5 um final 51.99%, base 50.46%; the routed base at 274 um ends at 54.69% | outline-final-1, signoff-base-2 (own check) |
| SLVT share of cells | at most 35% | 6.3% on the routed layout | signoff-base-2 (own check) |
| scan chains | 16, 0 to 14 on clk, 15 on apb_pclk | 15 x 1,252 and 1 x 86 flops, all shift on the routed layout | signoff-base-2 (own check) |
| coverage of lines and branches | 90% | 99.73% and 99.70% | signoff-base-2, 7810603 |
| mutants caught | 85% of 30, 70% of 20 in control | 90% and 90% | signoff-base-2, 7810603 |
| clock-tree slew | 60 ps (SDC, every corner) | 251.1 ps at the slow corner on the routed layout (stock tree); 47.7 ps at the tree stage with the split hook | signoff-base-2 and cts-base-2 (own check) |
| clock skew at port registers | 50 ps of the mean (limits); 30 ps (own check) | 78.7 ps at the slow corner | signoff-base-2 |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass (drc on 157 of 784 windows, stock-block rules not judged) | route-base-2, signoff-base-2 |
| static IR drop, power | 2% per rail | VDD 2.11%, VSS 1.15%; 114.9 mW at the typical corner (estimates: macro power from the typical-only models) | signoff-base-2 |
| whole sign-off run, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN, 23 checks pass; rtl, ir, slack, clocks and electrical fail and are listed in signoff/pending | signoff-base-2, 7810603 |

## Status

RTL freeze: the base RTL of commit 70a4146 is frozen, and the final revision is the prefetch patch in eco/ applied to a copy of it. The MMT depth has since been set to 16 entries (Kairouan-PTE plan, section Misses and the MMT). The outline, the layouts and the sign-off runs below were all made at 32 entries, and the outline has not yet been derived again at 16. The outline is S = 275.5 um: a die of 275.5 x 275.5 um as a bounding box (L-shaped die 56,925 um2), a core of 2.16 to 273.294 um by 2.16 to 273.24 um (73,499 um2 as a bounding box) and an L core of 54,530 um2, where the final revision starts at 51.99% and the base at 50.46% (Kairouan-PTE plan, section Outline). The flow configuration builds the base at this outline since commit d6acfde. The routed layout and the whole sign-off run so far (route-base-2, signoff-base-2) were made at S = 274 um, before it.

Closed: the specification (doc/interface.rst, doc/plan.rst), the design review table (doc/design_review.rst), the Murphi protocol models (`make model`, `make prefetch-model`), the full RTL with its testbench and reference model, coverage in CI, the prefetch revision as a patch with its own bench (`make prefetch-bench`), the constraints by mode, the flow from RTL to a GDS with zero routing violations, the hand-off views (`make views`), and a whole sign-off run on the routed layout in both modes, in which routing, DRC, LVS, the grid, power, gate-level simulation, equivalence and crossings pass.

Open, each listed in signoff/pending. The layout of signoff-base-2 misses setup by 90.9 ps at the slow corner (clock-gate enables, whose clock pins arrive 80 ps before the registers) and hold at every corner (the worst at scan inputs); its clock tree misses the 60 ps clock-path slew and the port-register skew; 155 data pins exceed 320 ps of slew and the scan_out ports have no buffer; VDD drops 2.11% against 2%. The sign-off's comparison with the RTL fails on that layout because synthesis had named the flops of register arrays by merged words; the synthesis fix (commit 771ba00) passes the comparison on its own netlist, but no layout has been routed from it yet. The clock split hook meets the slew limit at the tree stage (cts-base-2), and the rebuilt base then carried 13,059 hold buffers after its tree repair, against 16,347 in the routed layout, two thirds of them on paths into scan inputs. The scripted ECO stage (`make eco`) repairs timing on the routed database with the sign-off's parasitics. Its first run reached +0.08 ps of setup and +2.4 ps of hold before routing (estimates), and its detailed routing stopped on a pin that had lost its access (eco-base-1). The script now reroutes the changed cells' close neighbours too, which has not been run to the end. Writes reported durable by a persistence read now survive a core reset and a power loss through a frame table in the protected DRAM (design review R2-1), which firmware clears or rebuilds through INIT after every reset. The design is not signed off.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME` (default /opt/orfs/flow), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, all on the machine's PATH, plus Debian's rumur for `make model`.

## Running

| command | what it does |
| --- | --- |
| `make test` | the test command CI runs: `signoff run signoff/pte.toml --only lock,design,bench,mutants,coverage`, the flow through detailed placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input cases, and the four-state reset check |
| `tb/run_bench.sh` | builds the testbench with Verilator and runs every entry of tb/runs.txt |
| `make model` | the Murphi protocol models: messages, pipeline and power loss (outside CI, about ten minutes) |
| `make open-tests` | directed tests of open review cases, expected to fail on this revision (none at present) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow by stage; each saves its database under build/flow, and `final` streams the GDS |
| `make eco` | timing ECO on the routed database with the parasitics of the last whole sign-off run, as the variant base_eco, then its final stage and GDS |
| `make views` | hand-off views in build/flow/views_base: GDS, LEF, Liberty for the slow, fast and typical corners (one session each), netlist, SPEF and the mode constraints |
| `make signoff` | the base from this checkout to GDS and its views, the whole `signoff run` in both modes, and the project's own checks on the final layout (scan shift, four-state reset, utilization, SLVT, clock skew, insertion and clock-tree slew) |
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
