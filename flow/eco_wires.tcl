# Wires that the ECO's repair part opens for incremental global routing (flow/eco_timing.tcl)

# Cells by 5 um bucket, for the neighbours of the changed cells
proc eco_buckets {} {
  set block [ord::get_db_block]
  set ::eco_bucket_size [expr {5 * [$block getDbUnitsPerMicron]}]
  set ::eco_buckets [dict create]
  set ::eco_touched [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend ::eco_buckets "[expr {[$box xMin] / $::eco_bucket_size}],[expr {[$box yMin] / $::eco_bucket_size}]" $inst
  }
}

# Wires of every net on a changed cell, and of every signal net on a cell within reach of
# one, are routed again. The router keeps an old wire on a net whose pin moved, and stops
# (DRT-1231) on an untouched pin whose access a new neighbour has blocked.
proc destroy_wires {changed reach} {
  set block [ord::get_db_block]
  set bucket_size $::eco_bucket_size
  set reach_dbu [expr {int($reach * [$block getDbUnitsPerMicron])}]
  foreach inst $changed {
    set box [$inst getBBox]
    set neighbours [list $inst]
    if { $reach_dbu > 0 } {
      for { set bx [expr {([$box xMin] - $reach_dbu) / $bucket_size - 1}] } \
          { $bx <= ([$box xMax] + $reach_dbu) / $bucket_size } { incr bx } {
        for { set by [expr {([$box yMin] - $reach_dbu) / $bucket_size - 1}] } \
            { $by <= ([$box yMax] + $reach_dbu) / $bucket_size } { incr by } {
          if { ![dict exists $::eco_buckets "$bx,$by"] } {
            continue
          }
          foreach other [dict get $::eco_buckets "$bx,$by"] {
            set other_box [$other getBBox]
            if { [$other_box xMax] >= [$box xMin] - $reach_dbu && [$other_box xMin] <= [$box xMax] + $reach_dbu &&
                 [$other_box yMax] >= [$box yMin] - $reach_dbu && [$other_box yMin] <= [$box yMax] + $reach_dbu } {
              lappend neighbours $other
            }
          }
        }
      }
    }
    foreach cell $neighbours {
      foreach pin [$cell getITerms] {
        set net [$pin getNet]
        if { $net eq "NULL" || [$net isSpecial] || [dict exists $::eco_touched [$net getName]] } {
          continue
        }
        if { $cell ne $inst && [$net getSigType] eq "CLOCK" } {
          continue
        }
        dict set ::eco_touched [$net getName] $net
        set wire [$net getWire]
        if { $wire ne "NULL" } {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  puts "ECO: [dict size $::eco_touched] nets to route again within $reach um of the changed cells"
}
