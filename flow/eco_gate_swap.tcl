# Hold ECO at clock gates, a second pass on a routed ECO layout (make eco-gate-swap)
# Runs in the ECO variant of an ECO layout through the ORFS run target. It reads the timing facts
# that a sign-off run wrote for each mode at the fast corner (PTE_GATE_SWAP_FACTS) and, at the slow
# corner, for setup (PTE_GATE_SWAP_SETUP_FACTS). For every register input whose hold slack there is
# under PTE_GATE_SWAP_MARGIN (ps), the clock gates on its capture clock path (through clock
# buffers and inverters back to the clock port) go to SLVT, so that its registers are clocked a
# few ps earlier. ASAP7's flavours share their layout, so no cell moves and no wire is routed
# again; the result is written as 6_1_fill.odb for the ORFS final report and GDS stream.
#
# Why: on the final revision's layout of run grt-repair-1, sign-off read hold at -2.9 ps at the
# fast corner on 7 host write data inputs into the skid register, where the swap-only pass, with
# both corners in one session and its port delays hung on a register nearest the mean over both,
# read +0.7 ps and kept no gate swap. Their hold paths hold only the input buffer and the register,
# both already of the slowest flavour, and a delay buffer in front of them needs a new detailed
# route (make eco-hold-pins), which did not finish within a session (run gate-swap-1).
#
# Guard: a gate is not swapped when a register under it has a setup slack at the slow corner under
# PTE_GATE_SWAP_SETUP_GUARD (ps) in any mode, since its capture moves earlier; such gates are
# listed. The launch side (hold of paths from the registers under the gate) is left to the next
# sign-off run. A pin with no clock gate on its clock path is listed and left. A missing or empty
# facts file, an unparsed fact line, or a listed pin that is not in the database stops the stage.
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
    puts [format "gate swap: left, no clock gate on the clock path: %s (hold %.1f ps)" $name $slack]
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
  puts "gate swap: no clock gate swapped; the layout is written unchanged"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# the final stage takes its constraints from the route stage's
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
