# Slew at every clock-tree pin against the SDC's clock-path limit, one corner and mode a session

set failures {}
set notes {}

# Status 1 is a check that failed, status 2 one that could not run.
proc cannot_run {message} {
  puts "FAIL cannot run: $message"
  exit 2
}

foreach name {PTE_DB PTE_ROOT PLATFORM_DIR PTE_CORNER PTE_MODE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    cannot_run "$name is not set"
  }
}
set corner $::env(PTE_CORNER)
set mode $::env(PTE_MODE)
if { $corner ni {slow fast typical} } {
  cannot_run "PTE_CORNER is '$corner', wanted slow, fast or typical"
}
set label "$corner $mode"

# Liberty of the corner, then the database
set variable PTE_[string toupper $corner]_LIBS
if { ![info exists ::env($variable)] || [llength $::env($variable)] == 0 } {
  cannot_run "$variable names no Liberty files"
}
foreach library $::env($variable) {
  if { [catch { read_liberty $library } message] } {
    cannot_run "cannot read $library: $message"
  }
}
if { [catch { read_db $::env(PTE_DB) } message] } {
  cannot_run "cannot read $::env(PTE_DB): $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires are estimated on M5, as the flow's tree hook does, not at the platform's M1 to M7 average.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set sdc [expr {[info exists ::env(PTE_SDC)] ? $::env(PTE_SDC) : "$::env(PTE_ROOT)/constraints/pte_$mode.sdc"}]

# A case under tests/cases/layout/ damages the database, the wire model or the constraints here
if { [info exists ::env(PTE_CASE)] } {
  source $::env(PTE_CASE)
}

# Parasitics: a SPEF if given, then extraction of a routed database, global routes, placement
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { [info exists ::env(PTE_SPEF)] && $::env(PTE_SPEF) ne "" } {
  set spef [string map [list "{corner}" $corner] $::env(PTE_SPEF)]
  if { [catch { read_spef $spef } message] } {
    cannot_run "cannot read $spef: $message"
  }
  lappend notes "$label: parasitics from $spef"
} elseif { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  # The extraction stays in the database until it is written out and read back for the timer.
  close [file tempfile spef extracted.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  lappend notes "$label: parasitics extracted from the routed database"
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
  lappend notes "$label: parasitics estimated from global routes"
} else {
  estimate_parasitics -placement
  lappend notes "$label: parasitics estimated from placement"
}

if { [catch { read_sdc $sdc } message] } {
  cannot_run "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# Clock-path limits as the timer holds them
# OpenSTA offers no query for a clock's slew limit, and report_check_types held a clock buffer input to
# Liberty's 320 ps with a clock-path limit of 60 set. The limits are read back from the constraints
# that the timer writes, and every tree pin is compared here.
close [file tempfile written clock_slew.sdc]
write_sdc $written
set limits [dict create]
set handle [open $written r]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^set_max_transition\s+(.*)-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> options value names] } {
    foreach name $names {
      if { ![dict exists $limits $name] || $value < [dict get $limits $name] } {
        dict set limits $name $value
      }
    }
  }
}
close $handle
file delete $written

# Tree pins of each clock, traced from its source ports
proc pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set pins {}
set clocks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lappend clocks $clock_name
  if { ![dict exists $limits $clock_name] } {
    lappend failures "$label: $sdc sets no 'set_max_transition -clock_path' for clock $clock_name"
  }
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if { $port eq "NULL" || [$port getNet] eq "NULL" } {
      cannot_run "clock $clock_name has no source port in the database"
    }
    set pending [list [$port getNet]]
    while { [llength $pending] > 0 } {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        set next {}
        if { [regexp {^(BUF|HB|INV|CKINV)} $cell] } {
          set kind buffer
          set next [$inst getITerms]
        } elseif { [string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK" } {
          set kind gate
          set next [$inst getITerms]
        } elseif { [$master isBlock] } {
          set kind macro
        } elseif { [$master isSequential] } {
          set kind register
        } else {
          set kind other
          lappend notes "$label: $clock_name reaches [pin_name $iterm] ($cell), which is no clock-tree cell"
        }
        lappend pins [list $clock_name $kind [pin_name $iterm]]
        foreach output $next {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pins [list $clock_name $kind [pin_name $output]]
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
if { [llength $pins] == 0 } {
  cannot_run "no clock reaches a register"
}

# Slew at each pin, the larger of rise and fall
set worst [dict create]
set counts [dict create]
set over {}
set unset {}
foreach entry $pins {
  lassign $entry clock_name kind name
  set slew [get_property [get_pins $name] slew_max]
  if { ![string is double -strict $slew] } {
    cannot_run "no slew at $name"
  }
  if { $slew <= 0.0 } {
    lappend unset $name
    continue
  }
  if { ![dict exists $worst $clock_name,$kind] || $slew > [lindex [dict get $worst $clock_name,$kind] 0] } {
    dict set worst $clock_name,$kind [list $slew $name]
  }
  dict incr counts $clock_name,$kind
  if { [dict exists $limits $clock_name] && $slew > [dict get $limits $clock_name] } {
    lappend over [list $slew $name $kind $clock_name]
  }
}
if { [llength $unset] > 0 } {
  lappend failures "$label: [llength $unset] clock-tree pins carry no slew, such as [join [lrange $unset 0 4] {, }]"
}

# Report by clock and kind
foreach clock_name $clocks {
  set limit [expr {[dict exists $limits $clock_name] ? [format "%.0f ps" [dict get $limits $clock_name]] : "none"}]
  foreach kind {buffer gate register macro other} {
    if { ![dict exists $worst $clock_name,$kind] } {
      continue
    }
    lassign [dict get $worst $clock_name,$kind] slew name
    set figures [format "%s: %s %s pins %d, worst slew %.1f ps at %s, limit %s" \
      $label $clock_name $kind [dict get $counts $clock_name,$kind] $slew $name $limit]
    if { ![dict exists $limits $clock_name] } {
      lappend notes $figures
    } elseif { $slew > [dict get $limits $clock_name] } {
      lappend failures $figures
    } else {
      puts "PASS $figures"
    }
  }
}
if { [llength $over] > 0 } {
  set listed {}
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $entry slew name kind
    lappend listed [format "%s (%s) %.1f ps" $name $kind $slew]
  }
  lappend failures "$label: [llength $over] clock-tree pins over the clock-path limit, worst [join $listed {, }]"
}

foreach note $notes {
  puts "NOTE $note"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
