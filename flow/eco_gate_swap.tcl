# Hold and slew ECO on sign-off's facts, a second pass on a routed ECO layout (make eco-gate-swap)
# Runs in the ECO variant of an ECO layout through the ORFS run target. It reads the timing facts
# that a sign-off run wrote for each mode at the fast corner (PTE_GATE_SWAP_FACTS) and, at the slow
# corner, for setup (PTE_GATE_SWAP_SETUP_FACTS), and that run's extracted parasitics
# (PTE_GATE_SWAP_SPEF_SLOW, PTE_GATE_SWAP_SPEF_FAST).
#
# 1. Clock gates. For every register input whose hold slack is under PTE_GATE_SWAP_MARGIN (ps),
#    the clock gates on its capture clock path (through clock buffers and inverters back to the
#    clock port) go to SLVT, so that its registers are clocked a few ps earlier. ASAP7's flavours
#    share their layout, so this moves no cell and routes no wire. A gate is not swapped when a
#    register under it has a setup slack at the slow corner under PTE_GATE_SWAP_SETUP_GUARD (ps).
#    The launch side (hold of paths from the registers under the gate) is left to the next
#    sign-off run.
# 2. Delay buffers. An input under the margin whose clock path has no gate that could be swapped,
#    or whose slack is under -PTE_GATE_SWAP_GATE_GAIN (ps), more than one gate's swap gave, gets one
#    delay buffer (PTE_HOLD_PIN_CELL) in front of it, on its own branch of the net, unless its setup
#    slack at the slow corner is under PTE_HOLD_PIN_SETUP_GUARD (ps); such pins are listed.
# 3. Slew. Every net that the extracted parasitics put over the slew limit at either corner, with
#    more than one load, is split among buffers by groups of at most PTE_GATE_SWAP_SPLIT loads.
#
# Where 2 or 3 adds a cell, only the new cells are legalized, the wires of their nets and of the
# signal nets on cells within PTE_ECO_REACH are removed and saved as 5_9_eco_grt.odb, and the
# routing part (flow/eco_route.tcl, make eco-finish PTE_ECO_INCREMENTAL=1) routes those alone.
# Otherwise the result is written as 6_1_fill.odb for the ORFS final report and GDS stream.
#
# Why: on the final revision's layout of run grt-repair-1, sign-off read hold at -2.9 ps at the
# fast corner on 7 host write data inputs, which one gate's swap mended (+0.6 ps, run
# gate-swap-1). On the base's layout of gate-swap-1 it read -7.8 ps on a scan input whose capture
# clock passes no gate, and 119 pins up to 410.8 ps of slew on the 133 loads of one placement
# buffer; only a new cell mends either.
#
# A missing or empty facts or parasitics file, an unparsed fact line, or a listed pin that is not
# in the database stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_in.odb 5_9_eco_in.sdc
source $::env(PTE_ROOT)/flow/eco_facts.tcl

set margin $::env(PTE_GATE_SWAP_MARGIN)
set guard $::env(PTE_GATE_SWAP_SETUP_GUARD)
set hold [hold_pins_read_facts $::env(PTE_GATE_SWAP_FACTS) hold min]
set setup [hold_pins_read_facts $::env(PTE_GATE_SWAP_SETUP_FACTS) setup max]
set block [ord::get_db_block]

# The instance that drives the net on a pin
proc gate_swap_driver {iterm} {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] || [[$other getMTerm] getIoType] eq "OUTPUT" } {
      return [$other getInst]
    }
  }
  return ""
}

# Clock gates on the clock path of a register's clock pin
proc gate_swap_gates {clock_iterm} {
  set gates {}
  set iterm $clock_iterm
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [gate_swap_driver $iterm]
    if { $driver eq "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      lappend gates $driver
      set iterm [$driver findITerm CLK]
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set iterm [$driver findITerm A]
    } else {
      break
    }
    if { $iterm eq "NULL" } {
      break
    }
  }
  return $gates
}

# Register inputs under the margin and their gates
set gates [dict create]
set unserved [dict create]
set under 0
dict for {name slack} $hold {
  if { $slack >= $margin } {
    continue
  }
  incr under
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "gate swap: $name is not one pin of the database"
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK" } {
      set clock_iterm $iterm
      break
    }
  }
  if { $clock_iterm eq "" } {
    error "gate swap: $name has no clock pin"
  }
  set found [gate_swap_gates $clock_iterm]
  if { [llength $found] == 0 } {
    puts [format "gate swap: no clock gate on the clock path: %s (hold %.1f ps)" $name $slack]
    dict set unserved $name $slack
    continue
  }
  foreach gate $found {
    dict lappend gates [$gate getName] [list $name $slack]
  }
}
puts "gate swap: $under register inputs under $margin ps at the fast corner, [dict size $gates] clock gates on their clock paths"

# Registers under a gate: every register whose clock path passes through it
proc gate_swap_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] || [string match INV* $master] || [string match ICG* $master] } {
        set out [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        if { $out ne "NULL" && [$out getNet] ne "NULL" } {
          lappend nets [$out getNet]
        }
      } elseif { [[$inst getMaster] isSequential] } {
        lappend found $inst
      }
    }
  }
  return $found
}

set swapped 0
set served [dict create]
dict for {gate_name ends} $gates {
  set gate [$block findInst $gate_name]
  set old [[$gate getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $old -> base vt] } {
    error "gate swap: $gate_name is a $old, of no known flavour"
  }
  if { $vt eq "SL" } {
    puts "gate swap: $gate_name is SLVT already ([llength $ends] inputs under the margin)"
    continue
  }
  set registers [gate_swap_registers $gate]
  set worst 1e9
  set worst_pin ""
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      # the timer's name: the database escapes the brackets of flattened names
      set pin_name "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
      if { [dict exists $setup $pin_name] && [dict get $setup $pin_name] < $worst } {
        set worst [dict get $setup $pin_name]
        set worst_pin $pin_name
      }
    }
  }
  if { $worst < $guard } {
    puts "gate swap: $gate_name left for setup: [format %.1f $worst] ps at $worst_pin among its [llength $registers] registers"
    continue
  }
  foreach end $ends {
    dict set served [lindex $end 0] [lindex $end 1]
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if { $master eq "NULL" } {
    error "gate swap: no SLVT flavour of $old"
  }
  $gate swapMaster $master
  incr swapped
  set worst_hold [lindex [lsort -real -index 1 $ends] 0]
  puts [format "gate swap: %s %s to SLVT: %d registers, worst setup among them %.1f ps, %d inputs under the margin (worst %s at %.1f ps)" \
    $gate_name $old [llength $registers] $worst [llength $ends] [lindex $worst_hold 0] [lindex $worst_hold 1]]
}
if { $swapped == 0 } {
  puts "gate swap: no clock gate swapped"
}

# 2. Inputs that no gate's swap serves, or that are further under than one swap gives
set gain $::env(PTE_GATE_SWAP_GATE_GAIN)
set pin_guard $::env(PTE_HOLD_PIN_SETUP_GUARD)
set to_buffer {}
set pins_left {}
dict for {name slack} $hold {
  if { $slack >= $margin } {
    continue
  }
  if { [dict exists $served $name] && $slack >= -$gain } {
    continue
  }
  set setup_slack [expr {[dict exists $setup $name] ? [dict get $setup $name] : 1e9}]
  if { $setup_slack < $pin_guard } {
    lappend pins_left [format "%s (hold %.1f ps, setup %.1f ps)" $name $slack $setup_slack]
    continue
  }
  lappend to_buffer [list $name $slack $setup_slack]
}
foreach item $pins_left {
  puts "hold pins: left for setup: $item"
}
puts "hold pins: [llength $to_buffer] register inputs to buffer, [llength $pins_left] left for setup"

# 3. Nets over the slew limit with the run's extracted parasitics
foreach corner {slow fast} {
  set spef $::env(PTE_GATE_SWAP_SPEF_[string toupper $corner])
  if { ![file exists $spef] || [file size $spef] == 0 } {
    error "slew split: no parasitics for the $corner corner: $spef"
  }
  read_spef -corner $corner $spef
}
set report [file join $::env(REPORTS_DIR) 5_9_eco_slew.rpt]
sta::redirect_file_begin $report
report_check_types -max_slew -violators
sta::redirect_file_end
set slow_nets [dict create]
set handle [open $report r]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s*\(VIOLATED\)} $line -> object_name] } {
    set object [get_pins -quiet $object_name]
    if { [llength $object] != 1 } {
      set object [get_ports -quiet $object_name]
    }
    if { [llength $object] != 1 } {
      error "slew split: $object_name is neither a pin nor a port of the database"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $object]]
    dict set slow_nets [$net getName] $net
  } elseif { [string match *VIOLATED* $line] } {
    error "slew split: unparsed report line: $line"
  }
}
close $handle
puts "slew split: [sta::max_slew_violation_count] pins over the slew limit on [dict size $slow_nets] nets"

if { [llength $to_buffer] == 0 && [dict size $slow_nets] == 0 } {
  puts "hold and slew ECO: no cell added; the layout is written without a new route"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  # the final stage takes its constraints from the route stage's
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit 0
}

# Cells and places before the change
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

set serial 0
foreach item $to_buffer {
  lassign $item name slack setup_slack
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "hold pins: $name is not one pin of the database"
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $::env(PTE_HOLD_PIN_CELL) -load_pins $pin -location $location \
    -buffer_name eco_hold_pin_$serial -net_name eco_hold_pin_net_$serial
  puts [format "hold pins: eco_hold_pin_%d in front of %s (hold %.1f ps, setup %.1f ps)" $serial $name $slack $setup_slack]
  incr serial
}

set split_size $::env(PTE_GATE_SWAP_SPLIT)
set splits 0
dict for {net_name net} $slow_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin_box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
  }
  if { [$net getSigType] eq "CLOCK" || [llength $loads] < 2 } {
    puts "slew split: net $net_name ([llength $loads] loads, [$net getSigType]) is not split and stays over the limit"
    continue
  }
  set sta_net [get_nets -quiet [string map {\\ ""} $net_name]]
  if { [llength $sta_net] != 1 } {
    error "slew split: net $net_name is not one net of the timer"
  }
  set net_box [$net getTermBBox]
  set axis [expr {[$net_box dx] >= [$net_box dy] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {max(2, int(ceil([llength $loads] / double($split_size))))}]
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
    insert_buffer -buffer_cell $::env(PTE_GATE_SWAP_SPLIT_CELL) -net $sta_net -load_pins $pins \
      -location $location -buffer_name eco_split_$splits -net_name eco_split_net_$splits
    incr splits
  }
  puts "slew split: net $net_name with [llength $loads] loads into $groups groups"
}
puts "hold and slew ECO: $serial delay buffers, $splits split buffers"

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [lindex [dict get $before $name] 0] eq [$inst getLocation] } {
    continue
  }
  lappend changed $inst
}
if { [llength $changed] != $serial + $splits } {
  error "hold and slew ECO: the legalization moved cells other than the new buffers ([llength $changed] changed)"
}

# Wires of the split nets, and of the signal nets on cells within reach, are routed again
source $::env(PTE_ROOT)/flow/eco_wires.tcl
eco_buckets
destroy_wires $changed $::env(PTE_ECO_REACH)
global_route -end_incremental

set handle [open $::env(RESULTS_DIR)/5_9_eco_changed.txt w]
foreach inst $changed {
  puts $handle [$inst getName]
}
close $handle
write_db $::env(RESULTS_DIR)/5_9_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_9_eco_grt.sdc
