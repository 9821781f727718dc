# The host outputs lose their output delays
set source_file [open $::env(PTE_ROOT)/constraints/pte_func.sdc r]
set text [read $source_file]
close $source_file
regsub -all -line {^set_output_delay .*\$host_outputs$} $text {} text
set sdc $::env(PTE_REPORTS)/case_unconstrained_endpoint.sdc
set case_file [open $sdc w]
puts $case_file $text
close $case_file
