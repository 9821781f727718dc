source $::env(PTE_ROOT)/constraints/pte_func.sdc

# Flow mode
# The flow leaves the test controls free so that shift paths get hold repair too; sign-off holds them in each mode.
unset_case_analysis [get_ports test_mode]
# Scan enable free, as above
unset_case_analysis [get_ports scan_en]
