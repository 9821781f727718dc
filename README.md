# Kairouan-PTE

Kairouan-PTE is the persistent-memory tiering engine of an NVMe SSD controller. It keeps the hot 4 KiB pages of the controller's persistent memory region in power-loss-protected DRAM and the rest in flash. Host reads and writes arrive on a 256-bit AXI4 slave, are looked up in an eight-way directory of 2,048 frames and go to DRAM on a hit. A miss parks in the miss-merge table while the fetch engine brings the page from flash, and a dirty victim is written back first. The block is one flat ASAP7 level at 1.0 GHz with 13 SRAM macros, on an L-shaped outline whose missing north-east quarter holds the DRAM controller.

<img src="runs/place-base-5/placed.png" width="320" alt="placed base revision on the L floorplan">

The picture is the base revision after detailed placement (run place-base-5): the directory's two columns of four ways on the left, the parked-data macro below the hub at the inner corner, and the writeback and fetch page buffers in the south-east arm. Pin strips are coloured by interface.

## Targets and results

Targets are the specification's (Kairouan-PTE requirements, Targets; the locked limits in signoff/pte.limits.toml). Figures that rest on the typical-only SRAM models are estimates.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| hit throughput, host R and W at once | at least 990 beats per 1,000 cycles | 1,000 | bench workload, f0e3642 |
| hit latency, AR handshake to DRAM AR valid | at most 6 cycles | 5 | bench workload, f0e3642 |
| core clock, func, slow corner, placed | WNS no worse than -50 ps at placement, 0 at sign-off | -63.9 ps, TNS -5.1 ns at placement (estimate: macros typical only) | place-base-3, 9b42afe |
| cells | about 48,000 planned; locked planned size 96,000 | 83,797 at synthesis | place-base-3, 9b42afe |
| base starting utilization over the L core | near 50.5% (final 52%) | 50.32% at S = 274 um | place-base-1, 5801f80 |
| SLVT share of cells | at most 35% | 12.0% at synthesis | place-base-1, 5801f80 |
| scan chains | 16, 0 to 14 on clk, 15 on apb_pclk | 15 x 1,235 and 1 x 86 flops | place-base-1, 5801f80 |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30) and 90% (18 of 20) | signoff mutants, 00d6e3b |
| static IR drop | 2% per rail | not run | |
| routing, DRC, LVS, hold | clean | not run | |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst), the design review table (doc/design_review.rst), the Murphi protocol models (`make model`), the full RTL with its testbench and reference model (all twelve bench runs pass), the constraints by mode, and the flow through detailed placement on the L floorplan with all 13 macros, pins by interface, the power grid and 16 stitched scan chains.

Open, each listed in signoff/pending or below: placed func timing (-63.9 ps against the -50 ps asked at placement, run place-base-3); clock tree, routing, GDS and the whole sign-off run; coverage; the prefetch revision; and the persistence of the directory across a core reset (design review R2-1), whose directed test `make open-tests` fails on this design and is listed in signoff/pending. The design is not signed off.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME` (default /opt/orfs/flow), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, all on the machine's PATH, plus Debian's rumur for `make model`.

## Running

| command | what it does |
| --- | --- |
| `make test` | the test command CI runs: `signoff run signoff/pte.toml --only lock,design,bench,mutants`, the flow through detailed placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input cases, and the four-state reset check |
| `tb/run_bench.sh` | builds the testbench with Verilator and runs every entry of tb/runs.txt |
| `make model` | the two Murphi protocol models (outside CI, about four minutes) |
| `make open-tests` | directed tests of open review cases, expected to fail on this revision (R2-1) |
| `make synth`, `make floorplan`, `make place` | the flow by stage; each saves its database under build/flow |
| `make check-flow-cases` | shows that the placement checks fail on their bad inputs (about nine minutes) |
| `make xcheck`, `make scan-shift` | the four-state reset check, and the scan shift simulation through every chain of the placed netlist |

build/ is the only output folder. Make it a link to a scratch disk if the checkout is small.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog of `pte`, one module per file |
| tb/ | top-level testbench, macro simulation models, own check benches |
| model/ | reference model for the bench, Murphi protocol models |
| constraints/ | SDC for the modes func and shift, and the flow's SDC |
| flow/ | ORFS configuration and the floorplan, macro, pin, grid, tap and scan hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, design review, protocol models, verification plan, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that the project's own checks must reject |
