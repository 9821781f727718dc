# Every standard cell gets an unplaced twin, as if repair had doubled the cell area before routing
# run: layout final
# expect: outside the final ceiling
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" } {
    odb::dbInst_create $block $master case_twin_[incr count]
  }
}
