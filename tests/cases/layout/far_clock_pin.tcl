# One register, renamed case_far_flop, moved 120 um across and 120 um up or down, away from its leaf buffer
# run: slew typical func
# expect: at case_far_flop/CLK, limit
set block [ord::get_db_block]
set half [expr {[[$block getDieArea] xMax] / 2}]
set step [ord::microns_to_dbu 120]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x > $half ? $x - $step : $x + $step}] [expr {$y > $half ? $y - $step : $y + $step}]
    $inst rename case_far_flop
    break
  }
}
