source $::env(PTE_ROOT)/constraints/pte_func.sdc

# Flow mode
# The flow leaves the scan enable free, so that shift paths and the scan enable's own paths get hold repair too.
unset_case_analysis [get_ports scan_en]
# The scan enable switches only in shift mode, where sign-off times its paths for setup and hold against
# the 10 ns clocks, and func mode holds it at 0. Its setup at the 1 ns clock here would only send repair
# after the 18,000 scan pins.
set_false_path -setup -from [get_ports scan_en]
