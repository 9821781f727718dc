# Timing ECO on the routed database, first part: repair
# Runs in the eco variant through the ORFS run target, on the sign-off parasitics of each corner
# (PTE_ECO_SPEF_SLOW, PTE_ECO_SPEF_FAST). Where the threshold-voltage swaps leave no violation,
# the result is written as 6_1_fill.odb at once, so that the ORFS final report and GDS stream take
# it from there. Otherwise the repaired and globally routed database is saved as 5_9_eco_grt.odb,
# with the changed cells in 5_9_eco_changed.txt, and flow/eco_unroute.tcl opens it for the flow's routing stages in a session of
# its own (the detailed router's memory is the largest of the flow).
#
# Constraints: the flow's constraints (the functional mode with the scan enable left free) evaluated
# on this routed layout, as sign-off evaluates them. The SDC that the flow writes hangs every port
# delay on the reference pin chosen at the clock-tree stage (route-eco-2 read +4.4 ps setup and
# -10.0 ps hold in that view, where sign-off read -2.0 and -4.8 ps), so the database is opened with an
# SDC that holds no constraint, the sign-off parasitics are read, and only then are the port delays
# placed at this layout's mean clock arrival.
source $::env(SCRIPTS_DIR)/load.tcl
set handle [open $::env(RESULTS_DIR)/5_9_eco_none.sdc w]
puts $handle "# No constraint: flow/eco_timing.tcl reads constraints/pte_flow.sdc once the parasitics are read"
close $handle
load_design 5_9_eco_in.odb 5_9_eco_none.sdc

# Sign-off parasitics
foreach corner {slow fast} {
  set spef $::env(PTE_ECO_SPEF_[string toupper $corner])
  if { ![file exists $spef] } {
    error "no parasitics for the $corner corner: $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::eco_references {}
source $::env(PTE_ROOT)/constraints/pte_flow.sdc
set_propagated_clock [all_clocks]
foreach clock {clk apb_pclk} {
  if { ![info exists ::clock_arrival::chosen] || [llength [array names ::clock_arrival::chosen $clock,*]] != 1 } {
    error "ECO: the port delays of $clock hang on no register of the routed tree"
  }
  set key [lindex [array names ::clock_arrival::chosen $clock,*] 0]
  # The register keeps its cell: a resized or swapped master replaces the pin that the port delays
  # refer to, and every port path then reads about a period short (-1,058.4 ps in a trial on the
  # final revision). Its mark is taken off before the database is written.
  set reference [sta::sta_to_db_inst [$::clock_arrival::chosen($key) instance]]
  $reference setDoNotTouch 1
  lappend ::eco_references $reference
  puts "ECO: port delays of $clock at [lindex [split $key ,] 1], whose register keeps its cell"
}
proc eco_release_references {} {
  foreach inst $::eco_references {
    $inst setDoNotTouch 0
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Threshold-voltage swaps, which need no routing. Fanout is not counted: neither Liberty nor the
# SDC limits it, and the timer's fanout count stops the session without a limit. The SLVT share stays 5 points under the
# specification's 35%; setup swaps keep 5 ps of hold slack and hold swaps 5 ps of setup slack.
source $::env(PTE_ROOT)/flow/eco_vt.tcl
vt_setup 0.0 5.0 30.0 4
vt_hold 5.0 5.0 4
vt_hold_gates 0.0
vt_hold_registers 0.0
vt_slew 5.0 30.0
set vt_left [list setup [vt_worst max] hold [vt_worst min] slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
puts "ECO after the threshold-voltage swaps: [dict size $::vt_swapped] cells swapped, $vt_left"
report_tns
if { [dict get $vt_left setup] >= 0 && [dict get $vt_left hold] >= 0 && [dict get $vt_left slew] == 0 &&
     [dict get $vt_left capacitance] == 0 } {
  puts "ECO: no violation left, so no cell is added or moved and no wire is routed again"
  eco_release_references
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  # the final stage takes its constraints from the route stage's
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit 0
}
# A swap-only pass (PTE_ECO_VT_ONLY=1), the ECO of make signoff, whose flow repairs hold and slew on
# the global routes (flow/grt_post.tcl): what the swaps leave stands, and nothing is added, moved or
# routed again.
if { [info exists ::env(PTE_ECO_VT_ONLY)] && $::env(PTE_ECO_VT_ONLY) } {
  puts "ECO: swap-only pass, left after the swaps: $vt_left"
  eco_release_references
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  # the final stage takes its constraints from the route stage's
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit 0
}

# Cells and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Scan-out port buffers, on layouts stitched before the flow buffered these ports
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach port [$block getBTerms] {
  if { ![string match scan_out* [$port getName]] } {
    continue
  }
  set net [$port getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { $buffered } {
    continue
  }
  set index [string map {[ "" ] ""} [string range [$port getName] 8 end]]
  set buffer [odb::dbInst_create $block $port_buffer eco_scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block eco_scan_out_$index]
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

repair_design -verbose

# Nets over the slew limit with the sign-off parasitics, split among buffers by groups of loads.
# repair_design judges a routed net by its own placement estimate and missed them: route-base-5
# left one placement buffer (BUFx10) driving 133 loads over 7 by 35 um at 380 ps against 320.
proc eco_split_slow_nets {group_size} {
  set report [file join $::env(REPORTS_DIR) 5_9_eco_split.rpt]
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set handle [open $report r]
  set lines [split [read $handle] "\n"]
  close $handle
  set nets [dict create]
  foreach line $lines {
    if { [regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s*\(VIOLATED\)} $line -> pin_name] } {
      set pin [get_pins -quiet $pin_name]
      if { [llength $pin] == 1 } {
        set sta_net [get_nets -of_objects $pin]
        set net [sta::sta_to_db_net $sta_net]
        dict set nets [$net getName] [list $net $sta_net]
      }
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set serial 0
  dict for {name pair} $nets {
    lassign $pair net sta_net
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set pin_box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      }
    }
    if { [llength $loads] <= $group_size || [$net getSigType] eq "CLOCK" } {
      puts "ECO split: net $name with [llength $loads] loads is left to the repair"
      continue
    }
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {int(ceil([llength $loads] / double($group_size)))}]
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
      insert_buffer -buffer_cell BUFx10_ASAP7_75t_L -net $sta_net -load_pins $pins \
        -location $location -buffer_name eco_split_$serial -net_name eco_split_net_$serial
      incr serial
    }
    puts "ECO split: net $name with [llength $loads] loads into $groups groups"
  }
  puts "ECO split: $serial buffers on [dict size $nets] nets over the slew limit"
}
eco_split_slow_nets 40
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -repair_tns 100 -verbose
report_worst_slack -max
report_worst_slack -min

# Legalize the new and resized cells only
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
       [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  }
  if { [dict exists $before $name] &&
       [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  lappend changed $inst
}
puts "ECO: $added cells added, [llength $changed] cells new, resized or moved"

source $::env(PTE_ROOT)/flow/eco_wires.tcl
eco_buckets

# The first pass routes every wire again (flow/eco_unroute.tcl); a small second pass
# (PTE_ECO_INCREMENTAL=1) routes only what is freed here (flow/eco_route.tcl), so it frees the
# nets of every cell within PTE_ECO_REACH (4 um by default) of a changed one: route-base-5 stopped
# on two untouched register pins 3.2 um from the nearest changed cell.
if { [info exists ::env(PTE_ECO_INCREMENTAL)] && $::env(PTE_ECO_INCREMENTAL) } {
  set reach [expr {[info exists ::env(PTE_ECO_REACH)] && $::env(PTE_ECO_REACH) ne "" ? $::env(PTE_ECO_REACH) : 4.0}]
} else {
  set reach 0.25
}
destroy_wires $changed $reach
global_route -end_incremental

puts "ECO after the repair: setup [vt_worst max] ps, hold [vt_worst min] ps, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations (new nets without parasitics)"

# Saved for the routing part
set handle [open $::env(RESULTS_DIR)/5_9_eco_changed.txt w]
foreach inst $changed {
  puts $handle [$inst getName]
}
close $handle
eco_release_references
write_db $::env(RESULTS_DIR)/5_9_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_9_eco_grt.sdc
