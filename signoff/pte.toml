include = "signoff/pte.limits.toml"
design = "designs/pte.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pte/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pte/base/6_final.odb"
gds = "build/flow/results/asap7/pte/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pte_shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# coverage
[[coverage.exclude]]
module = "pte_flash_if"
text = ["if (rd_skid_valid_q) begin", "end else if (rd_accept) begin"]
reason = "the fetch engine is ready for read data from its command until the last beat and takes a beat in every cycle, so the read skid entry never fills"

[[coverage.exclude]]
module = "pte_flash_if"
text = ["if (cpl_skid_valid_q) begin", "end else if (cpl_accept) begin"]
reason = "each engine is ready for its one completion from its command on, and a completion with an unknown opcode is dropped at once, so the head is always taken and the completion skid entry never fills"

[[coverage.exclude]]
module = "pte_reset_sync"
text = ["test_mode ? reset_n_in"]
reason = "test_mode is held at 0 in the functional testbench, and the scan shift simulation of the placed netlist holds it at 1"
