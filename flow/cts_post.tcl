source $::env(PTE_ROOT)/flow/cts_hang.tcl
source $::env(PTE_ROOT)/flow/cts_split.tcl

# Constraints again, on the built tree
# The port budgets follow the mean clock arrival at the registers, which the tree has just set.
set ::clock_tree_built 1
read_sdc $::env(PTE_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Scan chains in clock order, then the long scan wires buffered
source $::env(PTE_ROOT)/flow/scan_order.tcl
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_worst_slack -min

# Trials of the tree stop here, ahead of the repair
if { [info exists ::env(PTE_TREE_ONLY)] } {
  write_db $::env(RESULTS_DIR)/4_1_tree.odb
  write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc
  exit
}

# Timing repair and legalization
# The tree leaves about 1,700 failing endpoints, most a few picoseconds short, and the repair
# takes three seconds an endpoint. Past the worst path it works on the worst 5% of them only.
set ::env(TNS_END_PERCENT) 5
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
