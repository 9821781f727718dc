# Timing ECO on the routed database, second part: the first part's database (flow/eco_timing.tcl)
# with every signal wire removed, saved as the ECO variant's clock-tree database (4_cts.odb), so
# that the flow's own global and detailed routing stages route it again from the start.
#
# Why not an incremental route: on the base, the router's incremental mode took as long per
# iteration as a route from the start (37 and 35 min for its first two iterations against 28 and
# 36 min), and stopped in its third iteration on two untouched register pins whose access the
# kept wires of other nets had closed (DRT-1231), which no ripped-up neighbourhood can foresee.
# The route from the start has ended with no violation on both revisions.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_grt.odb 5_9_eco_grt.sdc

set block [ord::get_db_block]
set wires 0
set guides 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr wires
  }
  if { [llength [$net getGuides]] > 0 } {
    $net clearGuides
    incr guides
  }
}
puts "ECO: wires removed from $wires signal nets, guides from $guides"
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    error "signal net [$net getName] still has a wire"
  }
}
write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
