# The flow's own repair after global routing is left out: its setup repair would take about as
# long as the one after the tree (20 minutes on placement parasitics), and setup is taken by the
# threshold-voltage swaps of the ECO on the routed database. The hook
# after global routing (flow/grt_post.tcl) repairs slew, capacitance and hold on the global routes.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
