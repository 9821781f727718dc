# Macro placement by master and instance name

set block [ord::get_db_block]
set side [ord::dbu_to_microns [[$block getDieArea] xMax]]
set half [expr {$side / 2.0}]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Inner corner of the L core: top of the rows that reach the SE arm, east end of the rows above it
set corner_x $core_left
set corner_y $core_bottom
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [ord::dbu_to_microns [$box xMax]] > $half } {
    set corner_y [expr {max($corner_y, [ord::dbu_to_microns [$box yMax]])}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [ord::dbu_to_microns [$box yMin]] >= $corner_y } {
    set corner_x [expr {max($corner_x, [ord::dbu_to_microns [$box xMax]])}]
  }
}

# Macros by role
set ways {}
set parked {}
set writeback {}
set fetch {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  set index 0
  regexp {.*\[(\d+)\]} $name -> index
  if { $master eq "fakeram_256x64" } {
    lappend ways [list $index $inst]
  } elseif { $master eq "fakeram7_64x256" } {
    if { [string match *u_park_data* $name] } {
      lappend parked [list $index $inst]
    } elseif { [string match *u_wb_engine* $name] } {
      lappend writeback [list $index $inst]
    } elseif { [string match *u_fetch_engine* $name] } {
      lappend fetch [list $index $inst]
    } else {
      utl::error FLW 910 "fakeram7_64x256 instance $name belongs to no known unit"
    }
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 911 "unexpected macro $name ($master)"
  }
}
foreach {role list expected} [list ways $ways 8 parked $parked 1 writeback $writeback 2 fetch $fetch 2] {
  if { [llength $list] != $expected } {
    utl::error FLW 912 "found [llength $list] $role macros, expected $expected"
  }
}
set ways [lsort -integer -index 0 $ways]
set writeback [lsort -integer -index 0 $writeback]
set fetch [lsort -integer -index 0 $fetch]

set way_master [[lindex $ways 0 1] getMaster]
set way_width [ord::dbu_to_microns [$way_master getWidth]]
set way_height [ord::dbu_to_microns [$way_master getHeight]]
set buffer_master [[lindex $parked 0 1] getMaster]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]

# Snap to the placement site so that rows cut cleanly around the macros
proc pte_snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc pte_place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Directory: two columns of four ways around a shared compare channel, west column mirrored
set port_band 24.0
set compare_channel 16.56
set way_gap 3.0
set column_height [expr {4 * $way_height + 3 * $way_gap}]
set directory_west [pte_snap [expr {$core_left + $port_band}] 0.054]
set directory_east [pte_snap [expr {$directory_west + $way_width + $compare_channel}] 0.054]
set directory_bottom [pte_snap [expr {$half - $column_height / 2}] 0.27]
foreach entry $ways {
  lassign $entry index inst
  set row [expr {$index % 4}]
  set y [pte_snap [expr {$directory_bottom + $row * ($way_height + $way_gap)}] 0.27]
  if { $index < 4 } {
    pte_place $inst $directory_west $y MY
  } else {
    pte_place $inst $directory_east $y R0
  }
}

# SE arm: writeback buffers at the west end with pins east, fetch buffers on the east edge with pins west
set flash_strip 8.0
set buffer_gap 3.0
set writeback_x [pte_snap [expr {$half + 4.0}] 0.054]
set fetch_x [pte_snap [expr {$core_right - $buffer_width}] 0.054]
set stack_bottom [pte_snap [expr {$core_bottom + $flash_strip}] 0.27]
set stack_top [expr {$stack_bottom + 2 * $buffer_height + $buffer_gap}]
foreach group [list $writeback $fetch] x [list $writeback_x $fetch_x] orientation {MY R0} {
  set row 0
  foreach entry $group {
    set y [pte_snap [expr {$stack_bottom + $row * ($buffer_height + $buffer_gap)}] 0.27]
    pte_place [lindex $entry 1] $x $y $orientation
    incr row
  }
}

# Parked data below the hub, pins east toward the inner corner, with room for hold buffers
# between its pins and the back of the writeback buffers
set hub_clearance 8.0
set pin_room 10.0
set parked_x [pte_snap [expr {$writeback_x - $pin_room - $buffer_width}] 0.054]
set parked_y [pte_snap [expr {$corner_y - $hub_clearance - $buffer_height}] 0.27]
pte_place [lindex $parked 0 1] $parked_x $parked_y MY

# Placement keep-outs as wide as the row cut around each macro, so that global placement
# already keeps cells out of the halos that legalization would clear later
set halo [expr {[ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# Global placement spreads cells over the core's bounding box, notch included, so the notch
# gets a placement blockage as well
odb::dbBlockage_create $block [ord::microns_to_dbu $corner_x] [ord::microns_to_dbu $corner_y] \
  [[$block getDieArea] xMax] [[$block getDieArea] yMax]

# Regions must fit at this side
set checks [list \
  "directory inside the core" [expr {$directory_bottom >= $core_bottom + 8 && $directory_bottom + $column_height <= $core_top - 8}] \
  "parked data in the SW quarter" [expr {$parked_x + $buffer_width <= $corner_x - 2 && $parked_y >= $core_bottom + 8}] \
  "parked data clear of the directory" [expr {$parked_x >= $directory_east + $way_width + 4}] \
  "writeback buffers in the SE arm" [expr {$writeback_x >= $half}] \
  "engine channel at least 30 um" [expr {$fetch_x - ($writeback_x + $buffer_width) >= 30}] \
  "DRAM write strip at least 8 um" [expr {$corner_y - $stack_top >= 8}]]
foreach {label ok} $checks {
  if { !$ok } {
    utl::error FLW 913 "floorplan region does not fit at side $side: $label"
  }
}
