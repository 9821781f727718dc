# Kairouan-PTE

Kairouan-PTE is the persistent-memory tiering engine of an NVMe SSD controller. It keeps the hot 4 KiB pages of the controller's persistent memory region in power-loss-protected DRAM and the rest in flash. Host reads and writes arrive on a 256-bit AXI4 slave, are looked up in an eight-way directory of 2,048 frames and go to DRAM on a hit. A miss parks in the miss-merge table while the fetch engine brings the page from flash, and a dirty victim is written back first. The block is one flat ASAP7 level at 1.0 GHz with 13 SRAM macros, on an L-shaped outline whose missing north-east quarter holds the DRAM controller.

<img src="runs/place-base-5/placed.png" width="320" alt="placed base revision on the L floorplan">

The picture is the base revision after detailed placement (run place-base-5): the directory's two columns of four ways on the left, the parked-data macro below the hub at the inner corner, and the writeback and fetch page buffers in the south-east arm. Pin strips are coloured by interface.

## Targets and results

Targets are the specification's (Kairouan-PTE requirements, Targets; the locked limits in signoff/pte.limits.toml). Figures that rest on the typical-only SRAM models are estimates. Each figure names the run in runs/ that made it and that run's commit.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| hit throughput, host R and W at once | at least 990 beats per 1,000 cycles | 1,000 | signoff-base-1 bench, 65f1210 |
| hit latency, AR handshake to DRAM AR valid | at most 6 cycles | 5 | signoff-base-1 bench, 65f1210 |
| core clock, func, slow corner, placed | WNS no worse than -50 ps at placement | -6.9 ps, TNS -0.16 ns (estimate: macros typical only) | place-base-5, 65f6d54 |
| core clock after the tree, placement parasitics | 0 at sign-off | setup -40.1 ps (slow), hold -57.0 ps (fast, 107 endpoints) | cts-base-1, 39958b4 |
| cells | about 48,000 planned; locked planned size 96,000 | 89,409 base, 96,081 final, at synthesis | place-base-5, outline-final-1 |
| starting utilization over the L core | final 52%, base derived | base 51.04% at S = 274 um; at the proposed S = 275.5 um final 51.99%, base 50.46% | place-base-5, outline-final-1 |
| SLVT share of cells | at most 35% | 6.8% placed | place-base-5 (own check), 65f6d54 |
| scan chains | 16, 0 to 14 on clk, 15 on apb_pclk | 15 x 1,252 and 1 x 86 flops, all shift | place-base-5, cts-base-1 |
| coverage of lines and branches | 90% | 99.73% and 99.70% | signoff-base-1, 65f1210 |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 and 18 of 20 | signoff-base-1, 65f1210 |
| clock-tree slew | 60 ps (SDC, every corner) | 292 ps at the slow corner, 292 pins over | cts-base-1 (own check) |
| clock skew at port registers | 5% of the period or 30 ps of the mean | 97.5 ps at the slow corner | cts-base-1 (own check) |
| routing, DRC, LVS | clean | detailed routing stopped at 33,969 violations after its first pass | route-base-1, 4822f52 |
| static IR drop, power | 2% per rail | not measured: no routed layout to extract | signoff-base-1, 65f1210 |
| whole sign-off run, both modes, every corner | SIGNOFF PASS | SIGNOFF FAIL, 13 checks pass; structure and crossings since mended, the rest listed in signoff/pending | signoff-base-1, 65f1210 |

## Status

RTL freeze: the base RTL of commit 70a4146 is frozen, and the final revision is the prefetch patch in eco/ applied to a copy of it. The proposed outline is S = 275.5 um: a die of 275.5 x 275.5 um as a bounding box (L-shaped die 56,925 um2), a core of 2.16 to 273.294 um by 2.16 to 273.24 um (73,499 um2 as a bounding box) and an L core of 54,530 um2, where the final revision starts at 51.99% and the base at 50.46% (Kairouan-PTE plan, section Outline). The flow configuration still builds the base at S = 274 um, where every run so far was made.

Closed: the specification (doc/interface.rst, doc/plan.rst), the design review table (doc/design_review.rst), the Murphi protocol models (`make model`, `make prefetch-model`), the full RTL with its testbench and reference model, coverage in CI, the prefetch revision as a patch with its own bench (`make prefetch-bench`), the constraints by mode, and the flow through placement with the placed timing target met. The flow continues through the clock tree, global routing, the final stage, the GDS and the hand-off views (`make views`), and `make signoff` runs the whole sign-off with the project's own checks.

Open, each listed in signoff/pending or below. Detailed routing did not converge in the first full pass (route-base-1), so the whole sign-off run signoff-base-1 was made on the globally routed database with detailed routing skipped, and its routing, parasitics, DRC, LVS and timing results do not describe a real layout. The clock tree misses the 60 ps clock-path slew and the port-register skew (cts-base-1, cts-trial-2), and the tree's repair needed 8,466 hold buffers. The final netlist does not yet match the RTL in the sign-off's rtl check (12,482 register next states, signoff-base-1). `make views` and `make signoff` were written but not run end to end, because the layout has no detailed routes. The persistence of the directory across a core reset (design review R2-1) has a directed test, `make open-tests`, which fails on this design. The design is not signed off.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME` (default /opt/orfs/flow), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, all on the machine's PATH, plus Debian's rumur for `make model`.

## Running

| command | what it does |
| --- | --- |
| `make test` | the test command CI runs: `signoff run signoff/pte.toml --only lock,design,bench,mutants,coverage`, the flow through detailed placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input cases, and the four-state reset check |
| `tb/run_bench.sh` | builds the testbench with Verilator and runs every entry of tb/runs.txt |
| `make model` | the two Murphi protocol models (outside CI, about four minutes) |
| `make open-tests` | directed tests of open review cases, expected to fail on this revision (R2-1) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow by stage; each saves its database under build/flow, and `final` streams the GDS |
| `make views` | hand-off views in build/flow/views_base: GDS, LEF, Liberty for the slow, fast and typical corners (one session each), netlist, SPEF and the mode constraints |
| `make signoff` | the base from this checkout to GDS and its views, the whole `signoff run` in both modes, and the project's own checks on the final layout (scan shift, four-state reset, utilization, SLVT, clock skew, insertion and clock-tree slew) |
| `make check-layout-start`, `check-layout-tree`, `check-layout-final`, `check-layout-cases` | the project's layout checks on the placed, tree and final databases, and their bad-input cases |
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
