# Every fourth standard cell gets an unplaced twin, as if synthesis had grown the netlist by a quarter
# run: layout start
# expect: FAIL utilization
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" && [incr count] % 4 == 0 } {
    odb::dbInst_create $block $master case_twin_$count
  }
}
