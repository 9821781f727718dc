# One clock gate loses its test enable
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    [$inst findITerm SE] disconnect
    break
  }
}
