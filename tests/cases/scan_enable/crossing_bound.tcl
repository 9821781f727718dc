# The scan enable's copies across the two clocks keep the one-period crossing bound
set source_file [open $sdc r]
set text [read $source_file]
close $source_file
regsub -all -line {^set_false_path -setup .*\$scan_enable_loads.*$} $text {} text
set sdc $::env(PTE_REPORTS)/case_crossing_bound.sdc
set case_file [open $sdc w]
puts $case_file $text
close $case_file
