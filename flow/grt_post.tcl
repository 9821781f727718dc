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
#
# Two causes of misses that the routed ECO cannot mend without a new detailed route are met here:
# - Nets of many loads. The placement stage's repair judges a net by its estimate, and on a net
#   of many loads spread over a region the extracted wire is far longer: the base's layout of run
#   gate-swap-1 kept one placement buffer (BUFx10) driving 133 loads over 7 by 35 um, estimated
#   under the slew limit here and extracted at 376 to 411 ps against 320. The electrical repair
#   here therefore also splits every data net of more than PTE_GRT_MAX_FANOUT loads.
# - Hold at input ports. The port delays hang on one register chosen over both corners of this
#   session, where sign-off chooses one a corner, and the capture registers of port paths lie far
#   from it on the tree, so the estimate's error concentrates there: after this repair with 5 ps
#   of margin, sign-off read -7.8 ps on the base's scan input into chain 1 (gate-swap-1) and
#   -2.9 ps on the final revision's host write inputs (grt-repair-1). Paths from input ports get
#   PTE_GRT_PORT_HOLD_MARGIN on top of the hold margin, by lowering their minimum input delays for
#   the hold repair alone; the constraints are read again afterwards.
# repair_timing can leave endpoints under its margin (RSZ-0064); each of those with setup to
# spare gets one delay buffer in front of it by insert_buffer.
set pte_grt_hold_margin $::env(PTE_GRT_HOLD_MARGIN)
set pte_grt_port_margin $::env(PTE_GRT_PORT_HOLD_MARGIN)
set pte_grt_max_fanout $::env(PTE_GRT_MAX_FANOUT)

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

# Data nets of more than PTE_GRT_MAX_FANOUT loads are split first, each into groups of loads along
# its longer side with one buffer a group, so that the electrical repair then sizes the new nets.
# The split is done here rather than by a fanout limit on the repair, since the timer's fanout
# check stopped this session with a segmentation fault (sta::CheckFanouts::check).
proc pte_grt_split_fanout { bound cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wide {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if { [llength $loads] > $bound } {
      lappend wide [list $net $loads]
    }
  }
  set serial 0
  foreach item $wide {
    lassign $item net loads
    set name [$net getName]
    set sta_net [get_nets -quiet [string map {\\ ""} $name]]
    if { [llength $sta_net] != 1 } {
      error "GRT repair: net $name is not one net of the timer"
    }
    set net_box [$net getTermBBox]
    set axis [expr {[$net_box dx] >= [$net_box dy] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {int(ceil([llength $loads] / double($bound)))}]
    set per [expr {int(ceil([llength $loads] / double($groups)))}]
    for { set first 0 } { $first < [llength $loads] } { incr first $per } {
      set group [lrange $loads $first [expr {$first + $per - 1}]]
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach load $group {
        lassign $load iterm x y
        lappend pins [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set location [list [expr {$sx / [llength $group] / $dbu}] [expr {$sy / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell $cell -net $sta_net -load_pins $pins -location $location \
        -buffer_name grt_fanout_$serial -net_name grt_fanout_net_$serial
      incr serial
    }
    puts "GRT fanout: net $name with [llength $loads] loads into $groups groups"
  }
  puts "GRT fanout: [llength $wide] data nets over $bound loads, $serial buffers"
}

# Slew and capacitance, with the margins of the placement stage
global_route -start_incremental
pte_grt_split_fanout $pte_grt_max_fanout $::env(PTE_GRT_FANOUT_CELL)
repair_design_helper
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_design.rpt
pte_grt_legalize congestion_grt_repair_design_dpl.rpt
pte_grt_counts "after the electrical repair"

# Clock-path slew with a margin (flow/grt_clock_slew.tcl), ahead of the hold repair, since it moves
# the clock arrival of the nets it mends
source $::env(PTE_ROOT)/flow/grt_clock_slew.tcl
pte_grt_clock_slew $::env(PTE_GRT_CLOCK_SLEW_MARGIN) $::env(PTE_GRT_CLOCK_SPLIT_CELL)
pte_grt_counts "after the clock-path slew repair"

# Hold, with the margin of the routed ECO's hold swaps; setup is left to that ECO, whose swaps keep
# 5 ps of hold slack. The input ports' minimum delays are lowered by the port margin meanwhile; the
# port groups are the ones that the mode constraints name.
proc pte_grt_port_delays { extra } {
  foreach {clock_var groups} {core_clock {host_inputs dram_inputs flash_inputs test_inputs}
                              apb_clock {apb_inputs}} {
    if { ![info exists ::$clock_var] } {
      error "GRT repair: the constraints set no $clock_var"
    }
    foreach group $groups {
      if { ![info exists ::$group] || [llength [set ::$group]] == 0 } {
        error "GRT repair: the constraints name no $group"
      }
      set_input_delay {*}[set ::$clock_var] -min [expr {-$extra}] [set ::$group]
    }
  }
  set_input_delay {*}$::apb_clock -min [expr {-$extra}] [get_ports {scan_in[15]}]
}
pte_grt_port_delays $pte_grt_port_margin
estimate_parasitics -global_routing
pte_grt_counts "with the port margin"
global_route -start_incremental
repair_timing -hold -hold_margin $pte_grt_hold_margin -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_hold.rpt
pte_grt_legalize congestion_grt_repair_hold_dpl.rpt
pte_grt_counts "after the hold repair"

# Endpoints that the repair left under its margin: one delay buffer in front of each, where the
# slow corner's setup slack at the pin is over PTE_GRT_HOLD_PIN_SETUP_GUARD
proc pte_grt_hold_left { margin guard round } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The timer's path objects do not outlive a change of the netlist: take their endpoints first
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  set added 0
  set left 0
  foreach end $ends {
    lassign $end name slack
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      puts [format "GRT hold left: %s (%.1f ps), not a cell pin" $name $slack]
      incr left
      continue
    }
    set setup [get_property $pin slack_max]
    if { ![string is double -strict $setup] || $setup < $guard } {
      puts [format "GRT hold left: %s (%.1f ps), setup %s ps" $name $slack $setup]
      incr left
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $::env(PTE_GRT_HOLD_CELL) -load_pins $pin -location $location \
      -buffer_name grt_hold_pin_${round}_$added -net_name grt_hold_pin_net_${round}_$added
    puts [format "GRT hold pin: a delay buffer in front of %s (%.1f ps, setup %.1f ps)" $name $slack $setup]
    incr added
  }
  puts "GRT hold pins, round $round: [llength $ends] endpoints under $margin ps, $added delay buffers, $left left"
  return $added
}
for { set round 1 } { $round <= 3 } { incr round } {
  global_route -start_incremental
  set added [pte_grt_hold_left $pte_grt_hold_margin $::env(PTE_GRT_HOLD_PIN_SETUP_GUARD) $round]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_hold_pins_$round.rpt
  pte_grt_legalize congestion_grt_hold_pins_dpl_$round.rpt
  pte_grt_counts "after hold pins round $round"
  if { $added == 0 } {
    break
  }
}

# The constraints again, without the port margin, for the later stages
read_sdc $::env(PTE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
pte_grt_counts "with the constraints again"
report_tns
check_placement -verbose
