# Four in ten LVT and RVT cells swapped to their SLVT twins
# run: layout start
# expect: FAIL SLVT
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt] || [incr count] % 5 >= 2 } {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if { $twin ne "NULL" } {
    $inst swapMaster $twin
  }
}
