# One directory way moved onto its neighbour
set ways {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend ways $inst
  }
}
lassign [[lindex $ways 0] getLocation] x y
[lindex $ways 1] setPlacementStatus PLACED
[lindex $ways 1] setLocation $x [expr {$y + 10000}]
