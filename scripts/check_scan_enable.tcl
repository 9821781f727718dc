# Scan enable paths in shift mode, slow and fast corners

define_corners slow fast
foreach library $::env(PTE_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(PTE_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(PTE_DB)

# Parasitics: the sign-off extraction where given, else placement estimates
if { [info exists ::env(PTE_SPEF_SLOW)] } {
  foreach corner {slow fast} spef [list $::env(PTE_SPEF_SLOW) $::env(PTE_SPEF_FAST)] {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set sdc $::env(PTE_ROOT)/constraints/pte_shift.sdc
set failures {}

# A case under tests/cases/scan_enable/ replaces the constraints here
if { [info exists ::env(PTE_CASE)] } {
  source $::env(PTE_CASE)
}
read_sdc $sdc

# Every path from scan_en, by capture clock
set reports $::env(PTE_REPORTS)/scan_enable
if { [info exists ::env(PTE_CASE)] } {
  append reports _[file rootname [file tail $::env(PTE_CASE)]]
}
file mkdir $reports
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    foreach clock {clk apb_pclk} {
      set report $reports/${corner}_${check}_${clock}.end
      sta::redirect_file_begin $report
      report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -format end
      sta::redirect_file_end

      set count 0
      set negative 0
      set worst ""
      set handle [open $report r]
      foreach line [split [read $handle] "\n"] {
        if { ![regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack] } {
          continue
        }
        incr count
        if { $slack < 0 } {
          incr negative
        }
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst [list $slack $endpoint]
        }
      }
      close $handle

      if { $count == 0 } {
        lappend failures "$corner $check to $clock: no path from scan_en is timed"
        continue
      }
      puts [format "%s %s to %s: %d endpoints, worst %.1f ps at %s" $corner $check $clock $count {*}$worst]
      if { $negative > 0 } {
        lappend failures "$corner $check to $clock: $negative endpoints with negative slack, worst [lindex $worst 0] ps at [lindex $worst 1]"
      }
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "PASS scan enable paths timed and met at both corners"
