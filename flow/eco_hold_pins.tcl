# Hold ECO at single pins, a second pass on a routed ECO layout (make eco-hold-pins)
# Runs in the ECO variant of an ECO layout through the ORFS run target. It reads the timing facts
# that a whole sign-off run wrote for each mode at the fast corner (PTE_HOLD_PIN_FACTS) and, at the
# slow corner, for setup (PTE_HOLD_PIN_SETUP_FACTS). Every register input whose hold slack there is
# under PTE_HOLD_PIN_MARGIN (ps) gets one delay buffer (PTE_HOLD_PIN_CELL) in front of it, on its
# own branch of the net, so that no other load of the net is delayed. Only the new buffers are
# legalized; the wires of the split nets, and of the signal nets on cells within PTE_ECO_REACH of a
# buffer, are removed, and the routing part (flow/eco_route.tcl) routes those alone.
#
# Why: the swap-only pass judges hold in one session with both corners loaded, where the port
# delays hang on a register chosen nearest the mean arrival over both corners. Sign-off loads one
# corner at a time and chooses the register nearest that corner's mean. On the final revision's
# layout of run grt-repair-1 the two choices differed, the ECO read +0.7 ps where sign-off read
# -2.9 ps at the fast corner, and the swap pass left 7 host write inputs under 0 ps; their cells
# were already of the slowest threshold-voltage flavour, so only a delay cell mends them.
#
# A pin whose setup slack at the slow corner is under PTE_HOLD_PIN_SETUP_GUARD (ps) in any mode is
# not buffered and is listed. A missing or empty facts file, a fact line that does not parse, or a
# listed pin that is not in the database stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_in.odb 5_9_eco_in.sdc

source $::env(PTE_ROOT)/flow/eco_facts.tcl

set margin $::env(PTE_HOLD_PIN_MARGIN)
set guard $::env(PTE_HOLD_PIN_SETUP_GUARD)
set cell_name $::env(PTE_HOLD_PIN_CELL)
set hold [hold_pins_read_facts $::env(PTE_HOLD_PIN_FACTS) hold min]
set setup [hold_pins_read_facts $::env(PTE_HOLD_PIN_SETUP_FACTS) setup max]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { [[ord::get_db] findMaster $cell_name] eq "NULL" } {
  error "hold pins: no cell $cell_name"
}

# Pins under the margin, worst first
set chosen {}
dict for {pin slack} $hold {
  if { $slack < $margin } {
    lappend chosen [list $pin $slack]
  }
}
set chosen [lsort -real -index 1 $chosen]
puts "hold pins: [llength $chosen] register inputs under $margin ps at the fast corner"

# Cells and places before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Pins to buffer, and pins left for setup
set todo {}
set skipped {}
foreach entry $chosen {
  lassign $entry name slack
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "hold pins: $name is not one pin of the database"
  }
  set setup_slack [expr {[dict exists $setup $name] ? [dict get $setup $name] : 1e9}]
  if { $setup_slack < $guard } {
    lappend skipped "$name (hold [format %.1f $slack] ps, setup [format %.1f $setup_slack] ps)"
    continue
  }
  lappend todo [list $name $pin $slack $setup_slack]
}
foreach item $skipped {
  puts "hold pins: left for setup: $item"
}
if { [llength $todo] == 0 } {
  # Nothing to mend: the layout goes on unchanged, without a new route
  puts "hold pins: no pin to buffer ([llength $chosen] under the margin, [llength $skipped] left for setup); the layout is written unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit 0
}

remove_fillers
global_route -start_incremental
set serial 0
foreach item $todo {
  lassign $item name pin slack setup_slack
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $cell_name -load_pins $pin -location $location \
    -buffer_name eco_hold_pin_$serial -net_name eco_hold_pin_net_$serial
  puts "hold pins: eco_hold_pin_$serial in front of $name (hold [format %.1f $slack] ps, setup [format %.1f $setup_slack] ps)"
  incr serial
}

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  lappend changed $inst
}
puts "hold pins: $serial buffers added, [llength $changed] cells new, resized or moved, [llength $skipped] pins left for setup"
if { [llength $changed] != $serial } {
  error "hold pins: the legalization moved cells other than the new buffers"
}

source $::env(PTE_ROOT)/flow/eco_wires.tcl
eco_buckets
destroy_wires $changed $::env(PTE_ECO_REACH)
global_route -end_incremental

set handle [open $::env(RESULTS_DIR)/5_9_eco_changed.txt w]
foreach inst $changed {
  puts $handle [$inst getName]
}
close $handle
write_db $::env(RESULTS_DIR)/5_9_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_9_eco_grt.sdc
