# Shift mode holds scan_en at 1, so no path from it is timed
set source_file [open $sdc r]
set text [read $source_file]
close $source_file
append text "set_case_analysis 1 \[get_ports scan_en\]\n"
set sdc $::env(PTE_REPORTS)/case_scan_enable_held.sdc
set case_file [open $sdc w]
puts $case_file $text
close $case_file
