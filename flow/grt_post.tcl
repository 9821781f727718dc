# Electrical and hold repair on global-routing parasitics, ahead of detailed routing
# The tree stage meets hold with HOLD_SLACK_MARGIN on placement parasitics, which put the clock and
# data wires short of what the router lays: on the routed base of route-base-5, sign-off read hold
# down to -24.4 ps at the fast corner (131 endpoints) and 98 data pins over the slew limit. Mending
# them after detailed routing takes buffers, and buffers on a routed layout take a second detailed
# route from the start (about two hours at eight threads). Here the global routes give the wires'
# lengths and layers, so the repair works on parasitics near the routed ones and leaves the routed
# ECO to threshold-voltage swaps, which need no routing.
#
# The port delays are placed again at the mean clock arrival of this layout's registers, as at the
# tree stage, once the global-routing parasitics are read.
set pte_grt_hold_margin $::env(PTE_GRT_HOLD_MARGIN)

proc pte_grt_counts { label } {
  set insts [llength [[ord::get_db_block] getInsts]]
  puts "GRT repair $label: $insts instances, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Routes the nets that legalization moved, after a repair
proc pte_grt_legalize { report } {
  global_connect
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  global_connect
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(PTE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
pte_grt_counts "before"

# Slew and capacitance, with the margins of the placement stage
global_route -start_incremental
repair_design_helper
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_design.rpt
pte_grt_legalize congestion_grt_repair_design_dpl.rpt
pte_grt_counts "after the electrical repair"

# Hold, with the margin of the routed ECO's hold swaps; setup is left to that ECO, whose swaps keep
# 5 ps of hold slack
global_route -start_incremental
repair_timing -hold -hold_margin $pte_grt_hold_margin -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_hold.rpt
pte_grt_legalize congestion_grt_repair_hold_dpl.rpt
pte_grt_counts "after the hold repair"
report_tns
check_placement -verbose
