# Pins by interface on the edges of the L

set block [ord::get_db_block]
set side [ord::dbu_to_microns [[$block getDieArea] xMax]]
set half [expr {$side / 2.0}]

# Ports matching the patterns, in pattern order, each bus by bit
proc pte_group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $names $name] < 0 } {
        set base $name
        set bit 0
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        lappend matched [list $base $bit $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Spread a group evenly between two points of one edge, alternating layers
proc pte_place_group {edge start end layers patterns {pin_length 0.2}} {
  set block [ord::get_db_block]
  set half [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
  set names [pte_group_ports $patterns]
  set count [llength $names]
  if { $count == 0 } {
    utl::error FLW 901 "no port matches $patterns"
  }
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set grid [$block findTrackGrid $layer]
    set along [expr {$start + ($index + 0.5) * $step}]
    if { $edge in {west notch_west} } {
      lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
    }
    set origin [ord::dbu_to_microns $origin]
    set pitch [ord::dbu_to_microns $pitch]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      west {
        set location [list [expr {$pin_length / 2}] $along]
        set size [list $pin_length $width]
      }
      notch_west {
        set location [list [expr {$half - $pin_length / 2}] $along]
        set size [list $pin_length $width]
      }
      notch_south {
        set location [list $along [expr {$half - $pin_length / 2}]]
        set size [list $width $pin_length]
      }
      south {
        set location [list $along [expr {$pin_length / 2}]]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
    incr index
  }
}

# Host AXI read channels on the upper half of the west edge
pte_place_group west [expr {$half + 1}] [expr {$side - 2}] {M4 M6} {s_axi_ar* s_axi_r*}

# APB and interrupt at the lower end of the west edge, host AXI write channels above them
pte_place_group west 2 [expr {$half - 1}] {M4 M6} {irq apb_* s_axi_b* s_axi_w* s_axi_aw*}

# DRAM read on the notch's west edge, AR at its south end
pte_place_group notch_west [expr {$half + 1}] [expr {$side - 2}] {M4 M6} {m_axi_ar* m_axi_r*}

# Clock and core reset at the inner corner, then DRAM write from its west end
pte_place_group notch_south [expr {$half + 0.5}] [expr {$half + 2}] {M5} {clk rst_n}
pte_place_group notch_south [expr {$half + 2}] [expr {$side - 2}] {M5 M7} {m_axi_aw* m_axi_w* m_axi_b*}

# Test ports at the west end of the south edge
pte_place_group south 2 [expr {0.12 * $side}] {M5 M7} {test_mode scan_en scan_in* scan_out*}

# Flash command and write data beside the writeback buffers, read data and completion beside the fetch buffers
pte_place_group south [expr {$half - 28}] [expr {$half + 48}] {M5 M7} {fl_cmd_* fl_wr_*}
pte_place_group south [expr {$half + 52}] [expr {$side - 2}] {M5 M7} {fl_rd_* fl_cpl_*}
