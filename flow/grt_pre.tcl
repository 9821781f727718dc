# Repair after global routing works on the worst 5% of the failing endpoints, as after the tree
set ::env(TNS_END_PERCENT) 5
