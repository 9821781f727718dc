# Timing ECO on the routed database
# Runs in the eco variant through the ORFS run target, on the sign-off parasitics of each corner
# (PTE_ECO_SPEF_SLOW, PTE_ECO_SPEF_FAST). The result is written as 6_1_fill.odb, so that the
# ORFS final report and GDS stream take it from there.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_in.odb 5_9_eco_in.sdc
set_propagated_clock [all_clocks]

# Sign-off parasitics
foreach corner {slow fast} {
  set spef $::env(PTE_ECO_SPEF_[string toupper $corner])
  if { ![file exists $spef] } {
    error "no parasitics for the $corner corner: $spef"
  }
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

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
set touched [dict create]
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

# Cells by 5 um bucket, for the neighbours of the changed cells
set bucket_size [expr {5 * [$block getDbUnitsPerMicron]}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" $inst
}

# Wires of every net on a changed cell, and of every signal net on a cell within reach of
# one, are routed again. The router keeps an old wire on a net whose pin moved, and stops
# (DRT-1231) on an untouched pin whose access a new neighbour has blocked.
proc destroy_wires {changed reach} {
  upvar buckets buckets bucket_size bucket_size touched touched
  set block [ord::get_db_block]
  set reach_dbu [expr {int($reach * [$block getDbUnitsPerMicron])}]
  foreach inst $changed {
    set box [$inst getBBox]
    set neighbours [list $inst]
    if { $reach_dbu > 0 } {
      for { set bx [expr {([$box xMin] - $reach_dbu) / $bucket_size - 1}] } \
          { $bx <= ([$box xMax] + $reach_dbu) / $bucket_size } { incr bx } {
        for { set by [expr {([$box yMin] - $reach_dbu) / $bucket_size - 1}] } \
            { $by <= ([$box yMax] + $reach_dbu) / $bucket_size } { incr by } {
          if { ![dict exists $buckets "$bx,$by"] } {
            continue
          }
          foreach other [dict get $buckets "$bx,$by"] {
            set other_box [$other getBBox]
            if { [$other_box xMax] >= [$box xMin] - $reach_dbu && [$other_box xMin] <= [$box xMax] + $reach_dbu &&
                 [$other_box yMax] >= [$box yMin] - $reach_dbu && [$other_box yMin] <= [$box yMax] + $reach_dbu } {
              lappend neighbours $other
            }
          }
        }
      }
    }
    foreach cell $neighbours {
      foreach pin [$cell getITerms] {
        set net [$pin getNet]
        if { $net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]] } {
          continue
        }
        if { $cell ne $inst && [$net getSigType] eq "CLOCK" } {
          continue
        }
        dict set touched [$net getName] $net
        set wire [$net getWire]
        if { $wire ne "NULL" } {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  puts "ECO: [dict size $touched] nets to route again within $reach um of the changed cells"
}

destroy_wires $changed 0.25
global_route -end_incremental

# Detailed route, fill and supplies
# A stop on a pin without access point is retried with the wires of a wider neighbourhood gone.
set routed 0
foreach reach {0.5 1.0} {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1 } message] } {
    set routed 1
    break
  }
  puts "ECO: detailed routing stopped ($message), routing again with a reach of $reach um"
  destroy_wires $changed $reach
}
if { !$routed } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
