# A fetch buffer moved up into the notch
set side [[[ord::get_db_block] getDieArea] xMax]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match *u_fetch_engine* [$inst getName]] && [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$side - 40000}] [expr {$side - 60000}]
    break
  }
}
