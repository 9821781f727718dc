# Threshold-voltage swaps on the routed database
# Sourced by flow/eco_timing.tcl once the sign-off parasitics are read. ASAP7's RVT, LVT and SLVT
# versions of a cell share one layout apart from the implant layers, so a swap keeps every pin
# and wire in place and needs no routing. Setup: cells on the failing paths go to SLVT. Hold: data
# cells on the failing paths go to RVT where the setup slack through them allows it, then clock
# gates in the capture clock paths of the hold misses left go to SLVT (vt_hold_gates). Slew: the
# drivers of the nets over the limit go to SLVT. Each change is taken back if it breaks the other
# check. The share of SLVT cells is held under the specification's 35%.

set ::vt_suffix_re {^(.*)_ASAP7_75t_(R|L|SL)$}
set ::vt_swapped [dict create]
set ::vt_dont_use $::env(DONT_USE_CELLS)

proc vt_of {inst} {
  if { [regexp $::vt_suffix_re [[$inst getMaster] getName] -> base vt] } {
    return $vt
  }
  return ""
}

# The same cell in another threshold voltage, or "" where there is none or it is not to be used
proc vt_master {inst vt} {
  if { ![regexp $::vt_suffix_re [[$inst getMaster] getName] -> base old] } {
    return ""
  }
  set name ${base}_ASAP7_75t_$vt
  foreach pattern $::vt_dont_use {
    if { [string match $pattern $name] } {
      return ""
    }
  }
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    return ""
  }
  return $master
}

# Data-path cells only: no macro, no clock-tree buffer or gate, no filler, tap or tie cell
proc vt_swappable {inst} {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch] } {
    return 0
  }
  set name [$master getName]
  if { [string match ICG* $name] || [string match TAPCELL* $name] || [string match FILLER* $name]
       || [string match DECAP* $name] || [string match TIE* $name] } {
    return 0
  }
  if { ![$master isSequential] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
        return 0
      }
    }
  }
  return 1
}

proc vt_swap {inst vt} {
  set master [vt_master $inst $vt]
  if { $master eq "" } {
    return 0
  }
  set name [$inst getName]
  if { ![dict exists $::vt_swapped $name] } {
    dict set ::vt_swapped $name [[$inst getMaster] getName]
  }
  $inst swapMaster $master
  return 1
}

proc vt_restore {inst master_name} {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

proc vt_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" || [string match FILLER* [$master getName]]
         || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]] } {
      continue
    }
    incr cells
    if { [vt_of $inst] eq "SL" } {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max($cells, 1)}]
}

# Instances on a path's data part (the launching register's clock pin is its first point)
proc vt_path_insts {path_end} {
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst ne "NULL" && [lsearch -exact $insts $inst] < 0 } {
      lappend insts $inst
    }
  }
  return $insts
}

proc vt_worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# Least slack of a kind over an instance's pins
proc vt_inst_slack {inst kind} {
  set least 1e30
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] } {
      continue
    }
    set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] != 1 } {
      continue
    }
    set slack [get_property $pin slack_$kind]
    if { [string is double -strict $slack] && $slack < $least } {
      set least $slack
    }
  }
  return $least
}

# A swap whose slack on the other side lies this far from its floor needs no check of its own.
# An ASAP7 cell changes its delay by some 5 to 10 ps between LVT and SLVT or RVT at the slow
# corner, and the unchecked swaps of a round are timed together before the next.
set ::vt_safe 25.0

# Unique candidates of a round, each with its slack on the other side before any change
proc vt_candidates {ends target other_kind} {
  set seen [dict create]
  set candidates {}
  foreach path_insts $ends {
    foreach inst $path_insts {
      set vt [vt_of $inst]
      if { $vt eq "" || $vt eq $target || [dict exists $seen [$inst getName]] || ![vt_swappable $inst] } {
        continue
      }
      dict set seen [$inst getName] 1
      lappend candidates [list $inst [vt_inst_slack $inst $other_kind]]
    }
  }
  return $candidates
}

# Swaps a round's candidates: those far from the floor at once, the others one by one with a check
proc vt_round {candidates target other_kind floor slvt_room} {
  set swaps 0
  set taken_back 0
  set careful {}
  foreach candidate $candidates {
    lassign $candidate inst slack
    if { $target eq "SL" && $swaps >= $slvt_room } {
      break
    }
    if { $slack >= $floor + $::vt_safe } {
      incr swaps [vt_swap $inst $target]
    } else {
      lappend careful $inst
    }
  }
  foreach inst $careful {
    if { $target eq "SL" && $swaps >= $slvt_room } {
      break
    }
    set old [[$inst getMaster] getName]
    if { [vt_swap $inst $target] } {
      if { [vt_inst_slack $inst $other_kind] < $floor } {
        vt_restore $inst $old
        incr taken_back
      } else {
        incr swaps
      }
    }
  }
  return [list $swaps $taken_back]
}

proc vt_path_ends {kind margin} {
  # The timer's path objects do not outlive a change of the netlist: take their cells first
  set ends {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    lappend ends [vt_path_insts $path_end]
  }
  return $ends
}

# Number of further SLVT cells that keep the share under the limit
proc vt_slvt_room {limit} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" || [string match FILLER* [$master getName]]
         || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]] } {
      continue
    }
    incr cells
    if { [vt_of $inst] eq "SL" } {
      incr slvt
    }
  }
  return [expr {max(0, int($limit / 100.0 * $cells) - $slvt)}]
}

proc vt_setup {margin hold_floor slvt_limit rounds} {
  for { set round 1 } { $round <= $rounds } { incr round } {
    set ends [vt_path_ends max $margin]
    if { [llength $ends] == 0 } {
      break
    }
    lassign [vt_round [vt_candidates $ends SL min] SL min $hold_floor [vt_slvt_room $slvt_limit]] swaps taken_back
    puts [format "ECO vt setup round %d: %d endpoints under %.1f ps, %d cells to SLVT, %d taken back for hold, worst setup %.1f ps, worst hold %.1f ps, SLVT %.2f%%" \
      $round [llength $ends] $margin $swaps $taken_back [vt_worst max] [vt_worst min] [vt_slvt_share]]
    if { $swaps == 0 } {
      break
    }
  }
}

proc vt_hold {margin setup_floor rounds} {
  for { set round 1 } { $round <= $rounds } { incr round } {
    set ends [vt_path_ends min $margin]
    if { [llength $ends] == 0 } {
      break
    }
    lassign [vt_round [vt_candidates $ends R max] R max $setup_floor 0] swaps taken_back
    puts [format "ECO vt hold round %d: %d endpoints under %.1f ps, %d cells to RVT, %d taken back for setup, worst setup %.1f ps, worst hold %.1f ps" \
      $round [llength $ends] $margin $swaps $taken_back [vt_worst max] [vt_worst min]]
    if { $swaps == 0 } {
      break
    }
  }
}

# Drivers of the nets over the slew limit, as the timer's limit check lists them
proc vt_slew {hold_floor slvt_limit} {
  set report [file join $::env(REPORTS_DIR) 5_9_eco_slew.rpt]
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set handle [open $report r]
  set lines [split [read $handle] "\n"]
  close $handle
  set swaps 0
  set seen {}
  foreach line $lines {
    if { ![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s*\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { [llength $pin] != 1 } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] != 1 } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if { [get_property $driver is_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$driver instance]]
      if { $inst eq "NULL" || [lsearch -exact $seen $inst] >= 0 || ![vt_swappable $inst] || [vt_of $inst] eq "SL" } {
        continue
      }
      lappend seen $inst
      set old [[$inst getMaster] getName]
      if { [vt_swap $inst SL] } {
        if { [vt_inst_slack $inst min] < $hold_floor || [vt_slvt_share] > $slvt_limit } {
          vt_restore $inst $old
        } else {
          incr swaps
        }
      }
    }
  }
  puts "ECO vt slew: $swaps drivers of nets over the slew limit to SLVT"
}

# Clock gates in the capture clock path of a hold miss. Where the data cells of a path into a
# port register are all RVT already (an input buffer and the register), the miss is the register's
# clock, late against the mean arrival that the port delays hang on, and an RVT or LVT clock gate
# on that path adds most of the lateness that a swap can take back (route-eco-3: s_axi_wdata[179]
# to u_host_if.u_w_queue.skid_data[212], captured through an ICGx1 in RVT, 19.1 ps at the fast
# corner). The gate goes to SLVT, which moves every register under it earlier, so a swap stands
# only where the endpoint's hold improves, the worst hold does not get worse and the worst setup
# stays at or above the lower of its value before and the floor.
proc vt_clock_gates_of {clock_pin} {
  set gates {}
  set pin $clock_pin
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] != 1 } {
      break
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if { $driver eq "" } {
      break
    }
    set inst [$driver instance]
    set next ""
    foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      set port_name [get_property $input lib_pin_name]
      if { $port_name eq "CLK" || $port_name eq "A" } {
        set next $input
      }
    }
    if { [string match ICG* [get_property $inst ref_name]] } {
      lappend gates [sta::sta_to_db_inst $inst]
    }
    if { $next eq "" } {
      break
    }
    set pin $next
  }
  return $gates
}

proc vt_hold_gates {setup_floor} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    set clock_pin [get_property $path_end endpoint_clock_pin]
    if { $clock_pin eq "" } {
      continue
    }
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [vt_clock_gates_of $clock_pin]]
  }
  set gate_count 0
  foreach end $ends {
    incr gate_count [llength [lindex $end 1]]
  }
  puts "ECO vt hold gates: [llength $ends] hold endpoints under 0 ps, $gate_count clock gates on their capture clock paths"
  set swaps 0
  set taken_back 0
  set tried {}
  foreach end $ends {
    lassign $end endpoint_name gates
    foreach gate $gates {
      if { [lsearch -exact $tried $gate] >= 0 || [$gate isDoNotTouch] || [vt_of $gate] eq "" || [vt_of $gate] eq "SL" } {
        continue
      }
      lappend tried $gate
      set endpoint [get_pins $endpoint_name]
      set slack_before [get_property $endpoint slack_min]
      set hold_before [vt_worst min]
      set setup_before [vt_worst max]
      # Clock gates are on the repair's dont-use list, which keeps the tools from adding them;
      # the RTL places each one, and only its threshold voltage changes here.
      set old [[$gate getMaster] getName]
      regexp $::vt_suffix_re $old -> base vt
      set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if { $master eq "NULL" } {
        continue
      }
      if { ![dict exists $::vt_swapped [$gate getName]] } {
        dict set ::vt_swapped [$gate getName] $old
      }
      $gate swapMaster $master
      set slack_after [get_property $endpoint slack_min]
      if { $slack_after <= $slack_before || [vt_worst min] < $hold_before
           || [vt_worst max] < min($setup_before, $setup_floor) } {
        vt_restore $gate $old
        incr taken_back
      } else {
        incr swaps
        puts [format "ECO vt hold gate: %s to SLVT for %s, its hold %.1f to %.1f ps" [$gate getName] $endpoint_name $slack_before $slack_after]
      }
    }
  }
  puts [format "ECO vt hold gates: %d clock gates to SLVT, %d taken back, worst setup %.1f ps, worst hold %.1f ps, SLVT %.2f%%" \
    $swaps $taken_back [vt_worst max] [vt_worst min] [vt_slvt_share]]
}

# The capturing register of a hold miss left after the gates, in each other threshold voltage.
# Its library hold time and clock pin load differ between them; a swap stands under the same
# rule as a gate's, and the best of the three is kept.
proc vt_hold_registers {setup_floor} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst ne "NULL" && [[$inst getMaster] isSequential] } {
      lappend ends [list [get_full_name $pin] $inst]
    }
  }
  set swaps 0
  foreach end $ends {
    lassign $end endpoint_name inst
    if { [$inst isDoNotTouch] || [vt_of $inst] eq "" } {
      continue
    }
    set endpoint [get_pins $endpoint_name]
    set best_master [[$inst getMaster] getName]
    set best_slack [get_property $endpoint slack_min]
    set hold_before [vt_worst min]
    set setup_before [vt_worst max]
    set first $best_master
    foreach vt {R L SL} {
      if { $vt eq [vt_of $inst] } {
        continue
      }
      set master [vt_master $inst $vt]
      if { $master eq "" } {
        continue
      }
      $inst swapMaster $master
      set slack [get_property $endpoint slack_min]
      if { $slack > $best_slack && [vt_worst min] >= $hold_before && [vt_worst max] >= min($setup_before, $setup_floor) } {
        set best_slack $slack
        set best_master [[$inst getMaster] getName]
      }
      vt_restore $inst $first
    }
    if { $best_master ne $first } {
      dict set ::vt_swapped [$inst getName] $first
      $inst swapMaster [[ord::get_db] findMaster $best_master]
      incr swaps
      puts [format "ECO vt hold register: %s from %s to %s, its hold %.1f ps" [$inst getName] $first $best_master $best_slack]
    }
  }
  puts [format "ECO vt hold registers: %d of %d registers swapped, worst setup %.1f ps, worst hold %.1f ps" \
    $swaps [llength $ends] [vt_worst max] [vt_worst min]]
}
