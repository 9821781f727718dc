# Hand-off views of the final database, one corner a session
# With several corners loaded, a written timing model mixes their clock-to-output delays.
set corner $::env(PTE_CORNER)
set out $::env(PTE_VIEWS)
foreach library $::env(PTE_LIBS) {
  read_liberty $library
}
read_db $::env(PTE_DB)
read_spef $::env(PTE_SPEF)

# Functional constraints on the built tree, without port drivers
set ::clock_tree_built 1
set ::pte_timing_view 1
read_sdc $::env(PTE_ROOT)/constraints/pte_func.sdc
set_propagated_clock [all_clocks]

# Both revisions keep the cell name pte, so either drops into the same place
set name $::env(PTE_VIEW_NAME)
write_timing_model -library_name ${name}_$corner -cell_name pte $out/${name}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
report_worst_slack -max
report_worst_slack -min
