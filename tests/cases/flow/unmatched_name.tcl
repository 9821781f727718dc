# A port budget on a port that the design does not have
set source_file [open $sdc r]
set text [read $source_file]
close $source_file
set sdc $::env(PTE_REPORTS)/case_unmatched_name.sdc
set case_file [open $sdc w]
puts $case_file $text
puts $case_file {set_input_delay -clock clk -max 500 [get_ports s_axi_awprot]}
close $case_file
