# One scan flop loses its VDD connection
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    break
  }
}
