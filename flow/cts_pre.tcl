# Clock wires on M5
# The platform estimates clock wires at the M1-M7 average, about 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder would put the 13 macros on a macro tree of their own, clocked well ahead of
# the registers. They are taken off here and hung on the register tree after it is built.
set ::pte_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    error "macro [$inst getName] has no connected clock pin"
  }
  lappend ::pte_macro_clock_pins [$inst getName]
  $pin disconnect
}
puts "Took [llength $::pte_macro_clock_pins] macro clock pins off the clock ahead of the tree"

if { [info exists ::env(PTE_GATE_CLONES)] && $::env(PTE_GATE_CLONES) } {
  source $::env(PTE_ROOT)/flow/cts_clone.tcl
}
