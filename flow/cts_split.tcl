# Clock-net split and balance

# Limits and sizes
# The split aims 12 ps under the constraints' 60 ps clock-path limit, since the fast corner read
# up to 11 ps more slew than the slow one on the stock tree's long clock wires.
set ::split_limit 60.0
set ::split_target 48.0
set ::split_cell $::env(CTS_BUF_LIST)
set ::split_radius 22.0
set ::split_cap 26.0
set ::split_wire_cap 0.172
set ::split_hop 50.0
set ::split_serial 0
set block [ord::get_db_block]
set ::split_dbu [[$block getTech] getDbUnitsPerMicron]

# Clock nets get no placement parasitics while their clock is ideal.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Tree nets, root first
proc clock_tree_nets {{clocks ""}} {
  if { $clocks eq "" } {
    set clocks [all_clocks]
  }
  set block [ord::get_db_block]
  set nets {}
  foreach clock $clocks {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if { $port eq "NULL" || [$port getNet] eq "NULL" } {
        error "clock [get_name $clock] has no source port in the database"
      }
      lappend nets [$port getNet]
    }
  }
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach load [[lindex $nets $i] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] || [string match ICG* $master] && [[$load getMTerm] getName] eq "CLK" } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc sta_pin {iterm} {
  set name "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "no timing pin for $name"
  }
  return $pin
}

proc pin_slew {iterm} {
  return [get_property [sta_pin $iterm] slew_max]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_slew {driver} {
  if { $driver eq "" } {
    return 0.0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
      return [pin_slew $iterm]
    }
  }
  return 0.0
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::split_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::split_dbu}]]
}

proc pin_cap {iterm} {
  set port [[sta_pin $iterm] liberty_port]
  if { $port eq "NULL" } {
    error "no Liberty view for [[$iterm getInst] getName]"
  }
  return [get_property $port capacitance]
}

# A cluster is a list of {iterm x y cap}. Its wire is taken as a Steiner estimate over its box.
proc cluster_fits {cluster} {
  set xs {}
  set ys {}
  set cap 0.0
  foreach load $cluster {
    lassign $load iterm x y pin_cap
    lappend xs $x
    lappend ys $y
    set cap [expr {$cap + $pin_cap}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [expr {max($width + $height, 0.7 * sqrt([llength $cluster] * $width * $height))}]
  set cap [expr {$cap + $::split_wire_cap * $wire}]
  return [expr {$cap <= $::split_cap && $width + $height <= 2 * $::split_radius || [llength $cluster] == 1}]
}

proc centre {cluster} {
  set sx 0.0
  set sy 0.0
  foreach load $cluster {
    set sx [expr {$sx + [lindex $load 1]}]
    set sy [expr {$sy + [lindex $load 2]}]
  }
  return [list [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]]
}

# Lloyd's k-means, seeded along the longer side of the loads' box
proc location_clusters {loads k} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set centres {}
  for { set i 0 } { $i < $k } { incr i } {
    set load [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $k)}]]
    lappend centres [lrange $load 1 2]
  }
  for { set round 0 } { $round < 12 } { incr round } {
    set clusters [lrepeat $k {}]
    foreach load $loads {
      lassign $load iterm x y
      set best 0
      set best_distance Inf
      for { set i 0 } { $i < $k } { incr i } {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if { $distance < $best_distance } {
          set best $i
          set best_distance $distance
        }
      }
      lset clusters $best [concat [lindex $clusters $best] [list $load]]
    }
    set clusters [lsearch -all -inline -not -exact $clusters {}]
    set k [llength $clusters]
    set centres [lmap cluster $clusters { centre $cluster }]
  }
  return $clusters
}

# New clock buffer on a list of loads, centred at a point in microns
proc add_buffer {net loads point} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::split_cell]
  while { [$block findInst clock_split_$::split_serial] ne "NULL" || [$block findNet clock_split_net_$::split_serial] ne "NULL" } {
    incr ::split_serial
  }
  set inst [odb::dbInst_create $block $master clock_split_$::split_serial]
  # A net may not share its instance's name in the written Verilog
  set output [odb::dbNet_create $block clock_split_net_$::split_serial]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lassign $point x y
  $inst setLocation [expr {round($x * $::split_dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $::split_dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Repair one net. A driver whose loads sit together close by is sized up. Loads that sit together
# far from the driver get a repeater one hop along the wire, and spread loads are split into location
# clusters, each behind a buffer at its centre.
proc split_net {net} {
  set driver [net_driver $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm {*}[pin_point $iterm] [pin_cap $iterm]]
    }
  }
  if { [llength $loads] == 0 } {
    return 0
  }
  set k 1
  while { 1 } {
    set clusters [location_clusters $loads $k]
    set fits 1
    foreach cluster $clusters {
      if { ![cluster_fits $cluster] } {
        set fits 0
        break
      }
    }
    if { $fits || $k >= [llength $loads] } {
      break
    }
    incr k
  }

  if { [llength $clusters] == 1 && $driver ne "" } {
    lassign [centre [lindex $clusters 0]] cx cy
    lassign [pin_point $driver] dx dy
    set reach [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if { $reach > $::split_hop } {
      set step [expr {$reach - $::split_hop < $::split_radius ? 1.0 : $::split_hop / $reach}]
      set location [list [expr {$dx + ($cx - $dx) * $step}] [expr {$dy + ($cy - $dy) * $step}]]
      add_buffer $net [lmap load $loads { lindex $load 0 }] $location
      return 1
    }
    set vt $::env(PTE_CLOCK_VT)
    set sizes [list BUFx12_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt BUFx24_ASAP7_75t_$vt]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [dict exists $sizes $master] } {
      lappend ::split_resized [list $inst [dict get $sizes $master]]
      return 1
    }
    # A clock gate that drives its branch's first buffer goes up one drive, in its own Vt.
    if { [regexp {^ICGx([1-4])_ASAP7_75t_(\w+)$} $master -> drive flavor] } {
      set larger ICGx[expr {$drive + 1}]_ASAP7_75t_$flavor
      if { [[ord::get_db] findMaster $larger] ne "NULL" } {
        lappend ::split_resized [list $inst $larger]
        return 1
      }
    }
    if { [llength $loads] == 1 } {
      add_buffer $net [list [lindex $loads 0 0]] [pin_point $driver]
      return 1
    }
    set clusters [location_clusters $loads 2]
  }

  # A cluster far from the driver gets its buffer one hop along the way, and a repeater in a later pass.
  foreach cluster $clusters {
    lassign [centre $cluster] cx cy
    if { $driver ne "" } {
      lassign [pin_point $driver] dx dy
      set reach [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if { $reach > $::split_hop + $::split_radius } {
        set cx [expr {$dx + ($cx - $dx) * $::split_hop / $reach}]
        set cy [expr {$dy + ($cy - $dy) * $::split_hop / $reach}]
      }
    }
    add_buffer $net [lmap load $cluster { lindex $load 0 }] [list $cx $cy]
  }
  return [llength $clusters]
}

# Slew repair, root first
# A net is split only while its driver's own input slew meets the target, so that each pass works
# on the upper levels before their loads are judged. Slews are read after a full delay update,
# because incremental reads after the netlist edits returned the old values.
set added 0
for { set pass 1 } { $pass <= 12 } { incr pass } {
  estimate_parasitics -placement
  sta::find_delays
  set waiting 0
  set chosen {}
  foreach net [clock_tree_nets] {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set worst [expr {max($worst, [pin_slew $iterm])}]
      }
    }
    if { $worst <= $::split_target } {
      continue
    }
    if { [input_slew [net_driver $net]] > $::split_target } {
      incr waiting
      continue
    }
    lappend chosen $net
  }
  set ::split_resized {}
  foreach net $chosen {
    incr added [split_net $net]
  }
  foreach item $::split_resized {
    lassign $item inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts "Clock split pass $pass: [llength $chosen] nets over ${::split_target} ps, $waiting behind a slow driver, $added buffers so far"
  if { [llength $chosen] == 0 } {
    break
  }
}

# Skew balance, one clock at a time
# Sink groups (the registers and macro pins of one net) that arrive early get a delay buffer in
# front of them, next to their driver, one stage a round. The target is the 99th percentile of the
# clock's sink latencies before the first round, so that a few late sinks do not pull the whole
# tree up, and it stays fixed while the rounds add delay.
set ::split_step 20.0
set padded 0
foreach clock [all_clocks] {
  set target ""
  for { set round 1 } { $round <= $::env(PTE_CLOCK_BALANCE_ROUNDS) } { incr round } {
    estimate_parasitics -placement
    sta::find_delays
    set groups [dict create]
    set latencies {}
    foreach net [clock_tree_nets $clock] {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if { [string match ICG* [$master getName]] || ![$master isBlock] && ![$master isSequential] } {
          continue
        }
        set pin [sta_pin $iterm]
        set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        dict lappend groups [$net getName] [list $iterm $latency]
        lappend latencies $latency
      }
    }
    set latencies [lsort -real $latencies]
    if { $target eq "" } {
      set target [lindex $latencies [expr {int(0.99 * ([llength $latencies] - 1))}]]
    }
    puts [format "Clock balance %s round %d: sinks from %.1f to %.1f ps, target %.1f ps" \
      [get_name $clock] $round [lindex $latencies 0] [lindex $latencies end] $target]

    set inserted 0
    dict for {name sinks} $groups {
      set latest [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 1 }]]
      if { $target - $latest < $::split_step / 2 } {
        continue
      }
      set net [$block findNet $name]
      add_buffer $net [lmap sink $sinks { lindex $sink 0 }] [pin_point [net_driver $net]]
      incr inserted
    }
    incr padded $inserted
    if { $inserted == 0 } {
      break
    }
  }
}

# Legalize
detailed_placement
check_placement -verbose

# Final slews against the limit
estimate_parasitics -placement
sta::find_delays
set over {}
set worst 0.0
foreach net [clock_tree_nets] {
  foreach iterm [$net getITerms] {
    set slew [pin_slew $iterm]
    set worst [expr {max($worst, $slew)}]
    if { $slew > $::split_limit } {
      lappend over [format "%s/%s %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
    }
  }
}
if { [llength $over] > 0 } {
  error "clock split left [llength $over] tree pins over $::split_limit ps: [join [lrange $over 0 9] {, }]"
}
puts [format "Clock split: %d buffers added or sized for slew, %d for balance, worst tree slew %.1f ps" \
  $added $padded $worst]
