# Placed netlist for the scan shift simulation
read_db $::env(PTE_DB)
if { [info exists ::env(PTE_CASE)] } {
  source $::env(PTE_CASE)
}

# The simulation has no delays, so it only holds while every scan flop takes its clock from the
# port, straight or through one clock gate. Buffers on a clock net would let data race the clock,
# so the buffers of a built tree are taken out of this netlist, in memory only, and their loads
# moved to the net that drives them.
set block [ord::get_db_block]
set pending {}
foreach port {clk apb_pclk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set bypassed 0
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set again 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set gated [[$inst findITerm GCLK] getNet]
      if { $gated ne "NULL" } {
        lappend pending $gated
      }
    } elseif { [string match BUF* $master] } {
      set output [$inst findITerm Y]
      set loads [expr {[$output getNet] eq "NULL" ? {} : [[$output getNet] getITerms]}]
      foreach load $loads {
        if { $load ne $output } {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      incr bypassed
      set again 1
    }
  }
  if { $again } {
    lappend pending $net
  }
}
puts "BYPASSED $bypassed clock buffers"
set late {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set gated 0
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]] } {
      set gate_clock [[$driver findITerm CLK] getNet]
      set gated [expr {$gate_clock ne "NULL" && [llength [$gate_clock getBTerms]] > 0}]
    }
  }
  if { !$gated } {
    lappend late [$inst getName]
  }
}
if { [llength $late] > 0 } {
  puts "CLOCK [llength $late] scan flops take their clock through buffers or a second gate, first [lindex $late 0]"
  exit 1
}

write_verilog $::env(PTE_NETLIST)
