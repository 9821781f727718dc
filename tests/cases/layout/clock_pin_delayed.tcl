# A host write data register, renamed case_delayed_flop, gets four hold buffers in front of its clock pin
# run: clock slow
# expect: case_delayed_flop/CLK at +
set block [ord::get_db_block]
set pending [list [[$block findBTerm {s_axi_wdata[0]}] getNet]]
set flop ""
while { $flop eq "" && [llength $pending] > 0 } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {D SI} } {
      set flop $inst
      break
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}
$flop rename case_delayed_flop
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
$clock_pin disconnect
for {set i 0} {$i < 4} {incr i} {
  set buffer [odb::dbInst_create $block $master case_delay_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_delay_net_$i]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
