# Utilization and SLVT share, or clock skew and insertion delay at one corner

set failures {}
set notes {}

# Status 1 is a check that failed, status 2 one that could not run.
proc cannot_run {message} {
  puts "FAIL cannot run: $message"
  exit 2
}

foreach name {PTE_DB PTE_ROOT PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    cannot_run "$name is not set"
  }
}
set corner [expr {[info exists ::env(PTE_CORNER)] ? $::env(PTE_CORNER) : ""}]
set stage [expr {[info exists ::env(PTE_STAGE)] ? $::env(PTE_STAGE) : "start"}]
if { $corner ni {"" slow fast typical} } {
  cannot_run "PTE_CORNER is '$corner', wanted slow, fast or typical"
}
if { $stage ni {start final} } {
  cannot_run "PTE_STAGE is '$stage', wanted start or final"
}

# Liberty of the corner, then the database
if { $corner ne "" } {
  set variable PTE_[string toupper $corner]_LIBS
  if { ![info exists ::env($variable)] || [llength $::env($variable)] == 0 } {
    cannot_run "$variable names no Liberty files"
  }
  foreach library $::env($variable) {
    if { [catch { read_liberty $library } message] } {
      cannot_run "cannot read $library: $message"
    }
  }
}
if { [catch { read_db $::env(PTE_DB) } message] } {
  cannot_run "cannot read $::env(PTE_DB): $message"
}
if { $corner ne "" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Clock wires are estimated on M5, as the flow's tree hook does. The platform's 51 ohm/um is the
  # M1 to M7 average, where M5 has 19.
  set_wire_rc -clock -layer M5
}
set block [ord::get_db_block]
set sdc [expr {[info exists ::env(PTE_SDC)] ? $::env(PTE_SDC) : "$::env(PTE_ROOT)/constraints/pte_func.sdc"}]

# A case under tests/cases/layout/ damages the database, the wire model or the constraints here
if { [info exists ::env(PTE_CASE)] } {
  source $::env(PTE_CASE)
}

proc worst_five {entries} {
  set texts {}
  foreach entry [lrange [lsort -real -decreasing -index 0 $entries] 0 4] {
    lappend texts [lindex $entry 1]
  }
  return [join $texts ", "]
}

proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

if { $corner eq "" } {
  # Flow settings
  set target ""
  set config [open $::env(PTE_ROOT)/flow/config.mk r]
  foreach line [split [read $config] "\n"] {
    regexp {^export\s+PTE_TARGET_UTILIZATION\s*\??=\s*([0-9.]+)\s*$} $line -> target
  }
  close $config
  if { $target eq "" } {
    cannot_run "flow/config.mk sets no PTE_TARGET_UTILIZATION"
  }

  # L core area
  set vertices [[$block getCoreAreaPolygon] getPoints]
  set count [$vertices size]
  if { $count < 4 } {
    cannot_run "the core of $::env(PTE_DB) has no outline"
  }
  set core_area 0.0
  for {set i 0} {$i < $count} {incr i} {
    set this [$vertices get $i]
    set next [$vertices get [expr {($i + 1) % $count}]]
    set core_area [expr {$core_area + [ord::dbu_to_microns [$this getX]] * [ord::dbu_to_microns [$next getY]]
                         - [ord::dbu_to_microns [$next getX]] * [ord::dbu_to_microns [$this getY]]}]
  }
  set core_area [expr {abs($core_area) / 2.0}]

  # Area by kind
  set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0 slvt 0.0]
  set cell_count 0
  set slvt_count 0
  set unknown [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if { [$master isBlock] } {
      dict set area macros [expr {[dict get $area macros] + [um2 $master]}]
    } elseif { $type eq "CORE_WELLTAP" || [string match ENDCAP* $type] } {
      dict set area taps [expr {[dict get $area taps] + [um2 $master]}]
    } elseif { $type eq "CORE_SPACER" } {
      dict set area fill [expr {[dict get $area fill] + [um2 $master]}]
    } elseif { [string match CORE* $type] } {
      dict set area cells [expr {[dict get $area cells] + [um2 $master]}]
      incr cell_count
      if { [string match *_ASAP7_75t_SL [$master getName]] } {
        dict set area slvt [expr {[dict get $area slvt] + [um2 $master]}]
        incr slvt_count
      }
    } else {
      dict incr unknown $type
    }
  }
  dict for {type count} $unknown {
    lappend failures "$count instances of type $type, which the utilization does not count"
  }
  if { $cell_count == 0 } {
    cannot_run "$::env(PTE_DB) holds no standard cells"
  }

  # Utilization over the L core
  # The final revision adds 8% of cell area, 1.8 points of the L core, and placement repair added 0.8 points
  # to the base, so a placed database may lie up to 2.6 points above the floorplan target. The same is
  # allowed below it, where the core would be larger than the logic needs.
  set tolerance 2.6
  set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
  set utilization [expr {100.0 * $used / $core_area}]
  set macro_share [expr {100.0 * [dict get $area macros] / $core_area}]
  set figures [format "%.2f%% (%.0f um2 of cells, %.0f of taps and end caps and %.0f of macros over %.0f um2 of L core)" \
    $utilization [dict get $area cells] [dict get $area taps] [dict get $area macros] $core_area]
  if { $stage eq "start" } {
    set low [expr {$target - $tolerance}]
    set high [expr {$target + $tolerance}]
    set bound [format "start band %.1f to %.1f%% around PTE_TARGET_UTILIZATION %.1f%%" $low $high $target]
    set ok [expr {$utilization >= $low && $utilization <= $high}]
  } else {
    # Cell area grew by up to 24% between the scan netlist and routing on ASAP7 blocks of this size,
    # the most where timing was missed. The ceiling lets the cells of the highest start grow that much.
    set high [expr {$macro_share + 1.24 * ($target + $tolerance - $macro_share)}]
    set bound [format "final ceiling %.1f%%" $high]
    set ok [expr {$utilization <= $high}]
  }
  if { $ok } {
    puts "PASS utilization $figures, $bound"
  } else {
    lappend failures "utilization $figures, outside the $bound"
  }
  if { [dict get $area fill] > 0 } {
    lappend notes [format "%.0f um2 of fill and decap cells are left out of the utilization" [dict get $area fill]]
  }

  # SLVT share of the standard cells, taps and fill aside
  # The plan allows at most 35% of the cells in SLVT and gives no area figure, so area is held to the same share.
  set slvt_bound 35.0
  set count_share [expr {100.0 * $slvt_count / $cell_count}]
  set area_share [expr {100.0 * [dict get $area slvt] / [dict get $area cells]}]
  set figures [format "SLVT %d of %d cells (%.1f%%), %.0f of %.0f um2 of cell area (%.1f%%), bound %.0f%%" \
    $slvt_count $cell_count $count_share [dict get $area slvt] [dict get $area cells] $area_share $slvt_bound]
  if { $count_share > $slvt_bound || $area_share > $slvt_bound } {
    lappend failures $figures
  } else {
    puts "PASS $figures"
  }
} else {
  # Parasitics: a SPEF if given, then extraction of a routed database, global routes, placement
  set routed 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      set routed 1
      break
    }
  }
  if { [info exists ::env(PTE_SPEF)] && $::env(PTE_SPEF) ne "" } {
    set spef [string map [list "{corner}" $corner] $::env(PTE_SPEF)]
    if { [catch { read_spef $spef } message] } {
      cannot_run "cannot read $spef: $message"
    }
    lappend notes "$corner: parasitics from $spef"
  } elseif { $routed } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    # The extraction stays in the database until it is written out and read back for the timer.
    close [file tempfile spef extracted.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    lappend notes "$corner: parasitics extracted from the routed database"
  } elseif { [grt::have_routes] } {
    estimate_parasitics -global_routing
    lappend notes "$corner: parasitics estimated from global routes"
  } else {
    estimate_parasitics -placement
    lappend notes "$corner: parasitics estimated from placement"
  }

  if { [catch { read_sdc $sdc } message] } {
    cannot_run "cannot read $sdc: $message"
  }
  set clock [sta::find_clock clk]
  if { $clock eq "NULL" } {
    cannot_run "$sdc defines no clock clk"
  }
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks clk] period]

  # Sinks of clk, traced from the port through buffers, inverters and clock gates
  set port [$block findBTerm clk]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    cannot_run "the database has no clk port or net"
  }
  set sinks {}
  set tree_cells 0
  set pending [list [list [$port getNet] 0]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if { [regexp {^(BUF|HB|INV|CKINV)} $name] } {
        incr tree_cells
        set through [expr {$inverted ^ [regexp {^(INV|CKINV)} $name]}]
      } elseif { [string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK" } {
        set through $inverted
      } elseif { [$master isBlock] || [$master isSequential] } {
        lappend sinks [list $iterm $inverted [$master isBlock]]
        continue
      } else {
        lappend failures "clk reaches [$inst getName]/[[$iterm getMTerm] getName] ($name), which is no clock-tree cell"
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [list [$output getNet] $through]
        }
      }
    }
  }
  if { [llength $sinks] == 0 } {
    cannot_run "clk reaches no register"
  }
  if { $tree_cells == 0 } {
    cannot_run "clk has no tree in $::env(PTE_DB); the clock checks need a database after clock tree synthesis"
  }

  # Latency of each sink's active edge, midway between early and late as the port budgets count it
  set edge_time [dict create \
    rise [sta::time_sta_ui [$clock time rise]] fall [sta::time_sta_ui [$clock time fall]]]
  set active_edges [dict create]
  set latencies {}
  set register_sum 0.0
  set register_count 0
  set latest 0.0
  set latest_pin ""
  foreach sink $sinks {
    lassign $sink iterm inverted is_macro
    set master [[$iterm getInst] getMaster]
    set name "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if { ![dict exists $active_edges [$master getName]] } {
      set edge ""
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      while { [$edges has_next] } {
        set timing_edge [$edges next]
        if { [$timing_edge role] eq "Reg Clk to Q" } {
          set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
        }
      }
      $edges finish
      if { $edge eq "" } {
        cannot_run "no clock-to-output arc at $name ([$master getName])"
      }
      dict set active_edges [$master getName] $edge
    }
    set edge [dict get $active_edges [$master getName]]
    set source [expr {($edge eq "rise") ^ $inverted ? "rise" : "fall"}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
      lappend failures "$corner: $name has no clock arrival"
      continue
    }
    set offset [dict get $edge_time $source]
    set latency [expr {($early + $late) / 2.0 - $offset}]
    lappend latencies [list $latency $name $is_macro]
    if { !$is_macro } {
      set register_sum [expr {$register_sum + $latency}]
      incr register_count
    }
    if { $latency > $latest } {
      set latest $latency
      set latest_pin $name
    }
  }
  if { $register_count == 0 } {
    cannot_run "no register on clk has a clock arrival"
  }
  set mean [expr {$register_sum / $register_count}]
  set latencies [lsort -real -index 0 $latencies]
  set macro_count [expr {[llength $sinks] - $register_count}]

  # Insertion delay
  # With 5% early and late derates, the unshared part of two clock paths costs up to a tenth of the insertion
  # delay in each check. Above 500 ps that alone exceeds the 50 ps of a 5% port skew budget.
  set insertion_bound 500.0
  set figures [format "%s: insertion delay %.1f ps at %s, bound %.0f ps" $corner $latest $latest_pin $insertion_bound]
  if { $latest > $insertion_bound } {
    lappend failures $figures
  } else {
    puts "PASS $figures"
  }

  # Skew over every register and macro clock pin
  # Every sink is held to 5% of the period about the register mean, the share that sign-off allows at ports,
  # so the whole spread stays under the 165 ps of macro arrivals that once exhausted hold repair on ASAP7.
  set sink_bound [expr {0.05 * $period}]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] last last_pin
  set figures [format "%s: clk reaches %d registers and %d macro clock pins from %.1f ps (%s) to %.1f ps (%s), skew %.1f ps, register mean %.1f ps" \
    $corner $register_count $macro_count $earliest $earliest_pin $last $last_pin [expr {$last - $earliest}] $mean]
  set outside {}
  foreach entry $latencies {
    lassign $entry latency name
    if { abs($latency - $mean) > $sink_bound } {
      lappend outside [list [expr {abs($latency - $mean)}] [format "%s at %+.1f ps" $name [expr {$latency - $mean}]]]
    }
  }
  if { [llength $outside] > 0 } {
    lappend failures "$figures"
    lappend failures [format "%s: %d sinks lie more than %.0f ps from the register mean: %s" \
      $corner [llength $outside] $sink_bound [worst_five $outside]]
  } else {
    puts [format "PASS %s, all within %.0f ps of the mean" $figures $sink_bound]
  }
  set macro_sum 0.0
  foreach entry $latencies {
    if { [lindex $entry 2] } {
      set macro_sum [expr {$macro_sum + [lindex $entry 0]}]
    }
  }
  if { $macro_count > 0 } {
    lappend notes [format "%s: the macro clock pins average %.1f ps, %+.1f ps from the register mean" \
      $corner [expr {$macro_sum / $macro_count}] [expr {$macro_sum / $macro_count - $mean}]]
  }

  # Port registers
  # Sign-off allows 5% of the period or 30 ps about the mean. We hold them to the smaller, so that
  # this check never passes what either reading of that rule would fail.
  set port_bound [expr {min(0.05 * $period, 30.0)}]
  set inputs {}
  foreach input [all_inputs -no_clocks] {
    if { [get_name $input] ni {test_mode scan_en rst_n apb_presetn} } {
      lappend inputs $input
    }
  }
  set port_instances [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    if { ![$pin is_top_level_port] } {
      dict set port_instances [string map {\\ ""} [get_full_name [$pin instance]]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if { ![$pin is_top_level_port] } {
      dict set port_instances [string map {\\ ""} [get_full_name [$pin instance]]] 1
    }
  }
  set port_count 0
  set worst 0.0
  set worst_pin ""
  set outside {}
  foreach entry $latencies {
    lassign $entry latency name
    if { ![dict exists $port_instances [file dirname $name]] } {
      continue
    }
    incr port_count
    set off [expr {$latency - $mean}]
    if { abs($off) >= abs($worst) } {
      set worst $off
      set worst_pin $name
    }
    if { abs($off) > $port_bound } {
      lappend outside [list [expr {abs($off)}] [format "%s at %+.1f ps" $name $off]]
    }
  }
  set figures [format "%s: %d port registers of clk, the farthest %s at %+.1f ps from the mean, bound %.0f ps" \
    $corner $port_count $worst_pin $worst $port_bound]
  if { $port_count == 0 } {
    lappend failures "$corner: no port register found on clk"
  } elseif { [llength $outside] > 0 } {
    lappend failures "$figures; [llength $outside] outside: [worst_five $outside]"
  } else {
    puts "PASS $figures"
  }
}

foreach note $notes {
  puts "NOTE $note"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
