# Placed netlist for the scan shift simulation
read_db $::env(PTE_DB)
if { [info exists ::env(PTE_CASE)] } {
  source $::env(PTE_CASE)
}

# The simulation has no delays, so it only holds while every scan flop takes its clock from the
# port, straight or through one clock gate. Buffers on a clock net would let data race the clock.
set block [ord::get_db_block]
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
