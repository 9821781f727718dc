# Timing facts of a sign-off run (timing/MODE/CORNER/sta.tsv), read by the ECO passes at single
# pins (flow/eco_hold_pins.tcl) and at clock gates (flow/eco_gate_swap.tcl)

proc hold_pins_read_facts {files kind side} {
  # {pin slack_ps}: the worst slack of each endpoint over the files
  set slacks [dict create]
  foreach file $files {
    if { ![file exists $file] || [file size $file] == 0 } {
      error "ECO facts: no timing facts in $file"
    }
    set handle [open $file r]
    set rows 0
    while { [gets $handle line] >= 0 } {
      set fields [split $line \t]
      if { [lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side || [lindex $fields 2] ne $kind } {
        continue
      }
      set value [lindex $fields 4]
      set pin [lindex $fields 5]
      if { [llength $fields] < 6 || ![string is double -strict $value] || $pin eq "" } {
        error "ECO facts: unparsed fact line in $file: $line"
      }
      set ps [expr {$value * 1000.0}]
      if { ![dict exists $slacks $pin] || $ps < [dict get $slacks $pin] } {
        dict set slacks $pin $ps
      }
      incr rows
    }
    close $handle
    if { $rows == 0 } {
      error "ECO facts: no $kind slack in $file"
    }
    puts "ECO facts: $rows $kind slacks read from $file"
  }
  return $slacks
}

