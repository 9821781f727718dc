# The mode's constraints without their clock-path slew limit
# run: slew typical func
# expect: sets no 'set_max_transition -clock_path' for clock clk
set source_file [open $sdc r]
set text [read $source_file]
close $source_file
regsub -all -line {^set_max_transition .*$} $text {} text
set sdc $::env(PTE_WORK)/case_no_clock_path_limit.sdc
set case_file [open $sdc w]
puts $case_file $text
close $case_file
