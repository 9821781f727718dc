# Macro clock pins onto the register tree
# Each macro takes the leaf net of the buffer nearest its clock pin, among the buffers on the
# ungated part of the tree that drive registers.
set block [ord::get_db_block]
set leaf_drivers {}
set pending [list [$block findNet clk]]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set drives_register 0
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set master [[[$load getInst] getMaster] getName]
    set output [[$load getInst] findITerm Y]
    if { [string match BUF* $master] && $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend pending [$output getNet]
    } elseif { [string match *DFF* $master] || [string match SDF* $master] } {
      set drives_register 1
    }
  }
  if { $drives_register } {
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
        lappend leaf_drivers $driver
      }
    }
  }
}
if { [llength $leaf_drivers] == 0 } {
  error "no buffer of the clk tree drives registers"
}

# Each leaf takes one macro at most, since a macro clock pin has about 25 fF.
set used_leaves {}
foreach name $::pte_macro_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach driver $leaf_drivers {
    if { [dict exists $used_leaves [[$driver getInst] getName]] } {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  dict set used_leaves [[$best getInst] getName] 1
  $pin connect [$best getNet]
  puts [format "Macro %s clock pin on %s, %.1f um from %s" $name [[$best getNet] getName] \
    [expr {$best_distance / 1000.0}] [[$best getInst] getName]]
}
