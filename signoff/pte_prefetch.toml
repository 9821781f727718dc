include = "signoff/pte.limits.toml"
design = "designs/pte_prefetch.json"
patience = 4

# The design's RTL and bench are patched copies under build/prefetch, made by make prefetch-sources.
# layout: the flow variant signed off: prefetch, the swap-only ECO's prefetch_eco, or the hold ECO
# at single pins after it, prefetch_eco_eco (-D layout=prefetch_eco_eco), which make signoff signs off;
# netlist: the variant whose synthesis it was built from
[vars]
layout = "prefetch"
netlist = "prefetch"

[files]
synth = "build/flow/results/asap7/pte/$netlist/1_2_yosys.v"
odb = "build/flow/results/asap7/pte/$layout/6_final.odb"
gds = "build/flow/results/asap7/pte/$layout/6_final.gds"

# The final revision starts from the base's floorplan database: its outline, pins and placed
# macros and taps. The cells of the base's netlist are left out of the start
# (make prefetch-frozen-start), since the final revision is synthesised again.
[frozen]
start = "build/flow/results/asap7/pte/base/2_floorplan_frozen.odb"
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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge_q", "u_apb_regs.request_q", "u_apb_regs.u_irq_sync[*].data_in"]
reason = "the register file's four-phase request and acknowledge, and the interrupt status levels, each cross through a two-flop pte_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_prefetch_q"]
reason = "the prefetch enable (CTRL bit 0) is a level written by software on apb_pclk and crosses into clk through a two-flop pte_sync; a change takes effect a few core cycles later, which the prefetch engine tolerates since it only decides whether to issue new prefetches"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through pte_reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.stage1_q", "u_apb_reset_sync.stage2_q"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through pte_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "the synchronized core reset reaches the APB domain through its own pte_sync, so that the register file abandons a handshake in progress"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_wdata_q", "u_apb_regs.hold_index_q", "u_apb_regs.hold_write_q"]
reason = "the APB side holds address, write data and direction stable from its request until the synchronized acknowledge returns, and the core side takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_read_data"]
to = ["apb_prdata"]
reason = "the core side holds the read data stable from its acknowledge until the request falls, and the APB side takes it only on the synchronized acknowledge"

# constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every DRAM burst starts on a 32-byte beat boundary, so the five low address bits are 0"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_awburst", "m_axi_arsize[1]", "m_axi_awsize[1]", "m_axi_awlen[7]"]
reason = "every DRAM burst is INCR of size 5 (32 bytes) and at most 128 beats long, so AWLEN stays below 128"

[[allow]]
what = "constant_output"
names = ["m_axi_arid[2]", "m_axi_arid[3]", "m_axi_awid[2]", "m_axi_awid[3]"]
reason = "DRAM reads use IDs 0, 1 and 3 and DRAM writes IDs 0, 2 and 3, ID 3 being the frame table's (Kairouan-PTE interface, DRAM AXI master)"

[[allow]]
what = "constant_output"
names = ["fl_cmd_data[62]", "fl_cmd_data[63]"]
reason = "the flash opcodes are 1 and 2, so the top two bits of the opcode field are 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]"]
reason = "a host write is answered OKAY or SLVERR, never EXOKAY"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

