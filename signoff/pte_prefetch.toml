include = "signoff/pte.limits.toml"
design = "designs/pte_prefetch.json"
patience = 4

# The design's RTL and bench are patched copies under build/prefetch, made by make prefetch-sources.
# layout: the flow variant signed off, prefetch or the ECO's prefetch_eco (-D layout=prefetch_eco);
# netlist: the variant whose synthesis it was built from
[vars]
layout = "prefetch"
netlist = "prefetch"

[files]
synth = "build/flow/results/asap7/pte/$netlist/1_2_yosys.v"
odb = "build/flow/results/asap7/pte/$layout/6_final.odb"
gds = "build/flow/results/asap7/pte/$layout/6_final.gds"

# The final revision starts from the base's floorplan database.
[frozen]
start = "build/flow/results/asap7/pte/base/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the final revision keeps the base outline, pins and macro places"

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
