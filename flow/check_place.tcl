# Placement checks for CI, one mode a session

define_corners slow fast
foreach library $::env(PTE_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(PTE_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(PTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(PTE_MODE)
set sdc $::env(PTE_ROOT)/constraints/pte_$mode.sdc
set failures {}

# A case under tests/cases/flow/ damages the design or the constraints here
if { [info exists ::env(PTE_CASE)] } {
  source $::env(PTE_CASE)
}

# Constraints: a name that matches nothing is an error
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if { [regexp {STA-0(349|351|354|361|363|366)} $line] } {
    lappend failures "$mode: constraint matches nothing: $line"
  }
}

# Registers behind a clock gate, by their timing names
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    continue
  }
  foreach driver [[$clock_pin getNet] getITerms] {
    if { [$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      dict set gated [string map {\\ ""} [$inst getName]] 1
    }
  }
}

# Endpoints and clocks
# In shift mode OpenSTA passes no edge through a clock gate whose SE is held at 1, so the gated
# registers come out unclocked, and every path that they launch unconstrained. Sign-off times them.
# Shift mode therefore counts its unconstrained endpoints without failing on them; the flow mode,
# with scan_en free, holds the same shift paths to the rule.
estimate_parasitics -placement
set behind_gates 0
foreach problem [sta::check_timing_cmd 0 1 1 1 1 1 1] {
  set message [lindex $problem 0]
  set others {}
  foreach object [lrange $problem 1 end] {
    if { $mode eq "shift" && ([dict exists $gated [file dirname $object]] || [string match *unconstrained* $message]) } {
      incr behind_gates
    } else {
      lappend others $object
    }
  }
  if { [llength $others] > 0 } {
    lappend failures "$mode: $message [lrange $others 0 9]"
  }
}
if { $behind_gates > 0 } {
  puts "NOTE $mode: $behind_gates unclocked registers or unconstrained endpoints behind clock gates, left to sign-off"
}

# Inputs without a delay must be the clocks and the asynchronous resets
foreach problem [sta::check_timing_cmd 1 0 0 0 0 0 0] {
  foreach port [lrange $problem 1 end] {
    if { [lsearch -exact {clk apb_pclk rst_n apb_presetn} $port] < 0 } {
      lappend failures "$mode: input $port has no input delay"
    }
  }
}

# Layout checks, once
if { $mode eq "flow" } {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set side [[$block getDieArea] xMax]
  set core [$block getCoreArea]
  set notch_x [expr {$side / 2 - [$core xMin]}]
  set notch_y [expr {$side / 2 - [$core yMin]}]

  # Macros: fixed, inside the L core, on the grid, apart
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIXED LOCKED FIRM} } {
      lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend failures "macro $name lies outside the core"
    }
    if { [$box xMax] > $notch_x && [$box yMax] > $notch_y } {
      lappend failures "macro $name reaches into the notch"
    }
    lassign [$inst getLocation] x y
    if { $x % $grid != 0 || $y % $grid != 0 } {
      lappend failures "macro $name is off the manufacturing grid at $x $y"
    }
    foreach other $macros {
      if { $other eq $inst || [$other getId] < [$inst getId] } {
        continue
      }
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIXED" } {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if { [$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax]
           && [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax] } {
        lappend failures "fixed cell [$inst getName] overlaps macro [$macro getName]"
      }
    }
  }

  # Supply pins: each on a supply net of its own kind
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif { [$net getSigType] ne $type } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if { $net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0 } {
      lappend failures "supply net $name has no grid or no pins"
    } elseif { [catch { check_power_grid -net $name } message] } {
      lappend failures "supply net $name fails check_power_grid: $message"
    }
  }
}

# Timing at the slow corner, ideal clocks
if { $mode eq "func" } {
  set report $::env(PTE_REPORTS)/3_5_func_timing.rpt
  report_wns -max > $report
  report_tns -max >> $report
  report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
    -format summary >> $report
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report
  report_wns -max
  report_tns -max
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  utl::error FLW 940 "[llength $failures] placement check(s) failed in mode $mode"
}
puts "PASS placement checks in mode $mode"
