# Core straps over the first rails above and below each macro
# PTE_DB=... openroad -no_init -no_splash -exit scripts/rail_straps.tcl
read_db $::env(PTE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set mb [$inst getBBox]
  foreach net {VDD VSS} {
    set rails {}; set straps {}
    foreach sw [[$block findNet $net] getSWires] { foreach box [$sw getWires] {
      if {[$box isVia]} continue
      set l [[$box getTechLayer] getName]
      if {$l eq "M1" && [$box xMin] < [$mb xMin]+5000 && [$box xMax] > [$mb xMax]-5000} { lappend rails [$box yMin] }
      if {$l eq "M5" && [$box xMin] > [$mb xMin] && [$box xMax] < [$mb xMax]} { lappend straps [list [$box yMin] [$box yMax]] }
    }}
    # first rail above and below the macro
    set above ""; set below ""
    foreach y $rails { if {$y > [$mb yMax] && ($above eq "" || $y < $above)} {set above $y}; if {$y < [$mb yMin] && ($below eq "" || $y > $below)} {set below $y} }
    foreach {tag y} [list above $above below $below] {
      if {$y eq ""} continue
      set n 0; foreach s $straps { if {[lindex $s 0] <= $y && [lindex $s 1] >= $y+18} {incr n} }
      puts [format "%-45s %s %s rail %.3f: %d M5 straps cross it" [$inst getName] $net $tag [expr $y/1000.] $n]
    }
  }
}
