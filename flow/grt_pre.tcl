# No repair after global routing in the first full pass
# The repair after the tree already took 20 minutes on placement parasitics. Leftover
# violations are taken by the scripted ECO on the routed database.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
