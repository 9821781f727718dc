# Clock-path slew repair on global-routing parasitics, sourced by flow/grt_post.tcl
# Needs the timer with the constraints read and propagated clocks, and the proc pte_grt_legalize
# of flow/grt_post.tcl.
#
# The tree stage builds to 48 ps on its own estimate of the clock wires (all on
# M5), and the router lays leaf wires on the lower layers as well, so a leaf net that the tree
# stage read under 48 ps can end over the constraints' 60 ps clock-path limit once routed. Here,
# on the global routes, every tree net with a load pin over the limit less PTE_GRT_CLOCK_SLEW_MARGIN
# percent, at either corner, has its driver sized up (a tree buffer BUFx12 -> BUFx16f -> BUFx24 in
# its own Vt, a clock gate one drive up); a net whose driver has no larger size is split into two
# groups of loads along its longer side, one tree buffer (PTE_GRT_CLOCK_SPLIT_CELL) a group. Sizing
# up moves the net's sinks earlier by a few ps and a split later by one buffer's delay, so this
# comes ahead of the hold repair.
proc pte_grt_clock_limits {} {
  close [file tempfile written grt_clock_limits.sdc]
  write_sdc $written
  set limits [dict create]
  set handle [open $written r]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^set_max_transition\s+(.*)-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> options value names] } {
      foreach name $names {
        if { ![dict exists $limits $name] || $value < [dict get $limits $name] } {
          dict set limits $name $value
        }
      }
    }
  }
  close $handle
  file delete $written
  foreach clock [all_clocks] {
    if { ![dict exists $limits [get_name $clock]] } {
      error "GRT clock slew: the constraints set no clock-path slew limit for clock [get_name $clock]"
    }
  }
  return $limits
}

proc pte_grt_sta_pin { iterm } {
  set name "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "GRT clock slew: no timing pin for $name"
  }
  return $pin
}

# Tree nets of one clock, from its source ports through tree buffers and clock gates
proc pte_grt_clock_nets { clock } {
  set block [ord::get_db_block]
  set nets {}
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if { $port eq "NULL" || [$port getNet] eq "NULL" } {
      error "GRT clock slew: clock [get_name $clock] has no source port in the database"
    }
    lappend nets [$port getNet]
  }
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach load [[lindex $nets $i] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB)} $master] || [string match ICG* $master] && [[$load getMTerm] getName] eq "CLK" } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $nets [$output getNet]] < 0 } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Tree nets with a load pin over the bound: a list of {net worst-slew-ps worst-pin}
proc pte_grt_clock_over { limits margin } {
  set over {}
  set worst_all 0.0
  foreach clock [all_clocks] {
    set bound [expr {[dict get $limits [get_name $clock]] * (100.0 - $margin) / 100.0}]
    foreach net [pte_grt_clock_nets $clock] {
      set worst 0.0
      set worst_pin ""
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set slew [get_property [pte_grt_sta_pin $iterm] slew_max]
        if { $slew > $worst } {
          set worst $slew
          set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      set worst_all [expr {max($worst_all, $worst)}]
      if { $worst > $bound } {
        lappend over [list $net $worst $worst_pin $bound]
      }
    }
  }
  if { $worst_all <= 0.0 } {
    error "GRT clock slew: the timer gives no slew on any clock-tree pin"
  }
  return [list $worst_all $over]
}

# New tree buffers go in by the resizer's insert_buffer, and drivers are sized by its replace_cell.
proc pte_grt_clock_split { net cell serial } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if { [llength $loads] < 2 } {
    return 0
  }
  set sta_net [get_nets -quiet [string map {\\ ""} [$net getName]]]
  if { [llength $sta_net] != 1 } {
    error "GRT clock slew: net [$net getName] is not one net of the timer"
  }
  set net_box [$net getTermBBox]
  set axis [expr {[$net_box dx] >= [$net_box dy] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {([llength $loads] + 1) / 2}]
  set added 0
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [pte_grt_sta_pin $iterm]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set name grt_clock_${serial}_$added
    insert_buffer -buffer_cell $cell -net $sta_net -load_pins $pins \
      -location [list [expr {$sx / [llength $group] / $dbu}] [expr {$sy / [llength $group] / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer may number the names it is given: the new net is the one the loads are on now
    set output [[lindex $group 0 0] getNet]
    if { $output eq "NULL" || [$output getName] eq [$net getName] } {
      error "GRT clock slew: insert_buffer left the loads of [$net getName] where they were"
    }
    $output setSigType CLOCK
    incr added
  }
  return $added
}

proc pte_grt_clock_slew { margin cell } {
  set limits [pte_grt_clock_limits]
  set db [ord::get_db]
  set sized 0
  set split 0
  for { set round 1 } { $round <= 3 } { incr round } {
    lassign [pte_grt_clock_over $limits $margin] worst over
    puts [format "GRT clock slew, round %d: worst tree pin %.1f ps, %d tree nets over %d%% under the limit" \
      $round $worst [llength $over] [expr {100 - $margin}]]
    if { [llength $over] == 0 } {
      break
    }
    global_route -start_incremental
    set changes {}
    set split_nets {}
    foreach item $over {
      lassign $item net slew pin bound
      set inst ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set inst [$iterm getInst]
        }
      }
      if { $inst eq "" } {
        puts [format "GRT clock slew: net %s has no cell driver and is not repaired, %s at %.1f ps over %.1f" \
          [$net getName] $pin $slew $bound]
        continue
      }
      set master [[$inst getMaster] getName]
      set larger ""
      if { [regexp {^BUFx(12|16f)_ASAP7_75t_(\w+)$} $master -> size vt] } {
        set larger [dict get {12 BUFx16f 16f BUFx24} $size]_ASAP7_75t_$vt
      } elseif { [regexp {^ICGx([1-4])_ASAP7_75t_(\w+)$} $master -> drive vt] } {
        set larger ICGx[expr {$drive + 1}]_ASAP7_75t_$vt
      }
      if { $larger ne "" && [$db findMaster $larger] ne "NULL" } {
        lappend changes [list $inst $larger]
        puts [format "GRT clock slew: %s (%s) to %s, %s at %.1f ps over %.1f" [$inst getName] $master $larger $pin $slew $bound]
      } else {
        lappend split_nets $net
        puts [format "GRT clock slew: net %s split, driver %s (%s) has no larger size, %s at %.1f ps over %.1f" \
          [$net getName] [$inst getName] $master $pin $slew $bound]
      }
    }
    # Splits first: insert_buffer is the resizer's command and stops (EST-0104) while a resized
    # driver's nets are still marked as changed, which they are until the placement estimate below.
    foreach net $split_nets {
      incr split [pte_grt_clock_split $net $cell "${round}_$split"]
    }
    foreach change $changes {
      lassign $change inst larger
      replace_cell [string map {\\ ""} [$inst getName]] $larger
      # The flow's dont-use list holds the clock gates, which the tree sizes all the same
      if { [[$inst getMaster] getName] ne $larger } {
        $inst swapMaster [$db findMaster $larger]
      }
      incr sized
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_clock_slew_$round.rpt
    pte_grt_legalize congestion_grt_clock_slew_dpl_$round.rpt
    # replace_cell is the timer's command, not the resizer's: after it the estimator keeps the
    # resized drivers' nets marked as changed until a placement estimate, and the timer keeps the
    # slews it read before the change. The placement estimate clears the marks, the timer's network
    # is built again with the constraints kept (a rebuild that drops them leaves no clock, and
    # reading them again is refused for the port delays that hang on a register), and the
    # global-routing estimate and a full timing update give the next round's slews.
    estimate_parasitics -placement
    sta::network_changed_non_sdc
    estimate_parasitics -global_routing
    report_worst_slack -max
  }
  lassign [pte_grt_clock_over $limits $margin] worst over
  puts [format "GRT clock slew: %d drivers sized up, %d split buffers, worst tree pin %.1f ps, %d tree nets left over the bound" \
    $sized $split $worst [llength $over]]
  foreach item $over {
    lassign $item net slew pin bound
    puts [format "GRT clock slew left: %s at %.1f ps over %.1f" $pin $slew $bound]
  }
}
