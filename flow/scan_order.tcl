# Scan chains ordered by clock arrival on the built tree
# Each chain keeps its flops and its ports. Along the chain the clock arrival falls, or rises by at
# most one band, so a flop-to-flop shift path needs almost no hold buffer. Within a band the leaf
# groups and their flops follow the nearest neighbour, to keep the scan wires short.

set block [ord::get_db_block]
set band_ps [expr {[info exists ::env(PTE_SCAN_ORDER_BAND)] ? $::env(PTE_SCAN_ORDER_BAND) : 10.0}]
set chain_path $::env(RESULTS_DIR)/scan_chains.txt
if { ![file exists $chain_path] } {
  utl::error FLW 940 "no scan chain file $chain_path from placement"
}

# Chains as stitched at placement
set chain_file [open $chain_path r]
set chains {}
set members {}
foreach line [split [read $chain_file] "\n"] {
  if { [regexp {^chain (\d+) (\S+) (\d+) (\d+)} $line -> index clock length parity] } {
    if { [llength $chains] > 0 } {
      lset chains end 4 $members
    }
    lappend chains [list $index $clock $length $parity {}]
    set members {}
  } elseif { [regexp {^\s+\d+ (\S+)$} $line -> name] } {
    lappend members $name
  } elseif { $line ne "" && ![string match "#*" $line] } {
    utl::error FLW 941 "unread line in $chain_path: $line"
  }
}
lset chains end 4 $members
close $chain_file

proc pte_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest-neighbour tour over entries {x y payload}, from a start point
proc pte_tour {entries start} {
  set tour {}
  set here $start
  while { [llength $entries] > 0 } {
    set best 0
    set best_distance [pte_distance $here [lindex $entries 0]]
    for {set i 1} {$i < [llength $entries]} {incr i} {
      set distance [pte_distance $here [lindex $entries $i]]
      if { $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
    }
    set here [lindex $entries $best]
    lappend tour $here
    set entries [lreplace $entries $best $best]
  }
  return $tour
}

# Buffers left without loads by the new order
# The tree's dummy loads have no output net either, so buffers on clock nets stay.
proc pte_remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if { [string match clkload* [$inst getName]] || ($input ne "NULL" && [$input getSigType] eq "CLOCK") } {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

set out_path $::env(RESULTS_DIR)/scan_chains_cts.txt
set out_file [open $out_path w]
puts $out_file "# chain index, clock, length, scan_out inverted against scan_in; then the flops from scan_in to scan_out"
set rises 0
set worst_rise 0.0
foreach chain $chains {
  lassign $chain index clock length parity names
  if { [llength $names] != $length } {
    utl::error FLW 942 "chain $index lists [llength $names] flops, its header $length"
  }

  # Leaf groups with their arrival
  set groups [dict create]
  set arrivals [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 943 "scan flop $name of chain $index is not in the design"
    }
    set pin [get_pins "[string map {\\ ""} $name]/CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      utl::error FLW 944 "scan flop $name has no clock arrival"
    }
    dict set arrivals $name $arrival
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    dict lappend groups $leaf [list $x $y $name]
  }

  # Bands of falling arrival, each band a tour of its leaf groups
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set banded [dict create]
  dict for {leaf entries} $groups {
    set sum 0.0
    set sx 0
    set sy 0
    foreach entry $entries {
      set sum [expr {$sum + [dict get $arrivals [lindex $entry 2]]}]
      incr sx [lindex $entry 0]
      incr sy [lindex $entry 1]
    }
    set count [llength $entries]
    set band [expr {int(($latest - $sum / $count) / $band_ps)}]
    dict lappend banded $band [list [expr {$sx / $count}] [expr {$sy / $count}] $leaf]
  }
  set first [[$block findInst [lindex $names 0]] findITerm SI]
  set head [$first getNet]
  lassign [[$first getInst] getLocation] hx hy
  set here [list $hx $hy]
  set order {}
  foreach band [lsort -integer [dict keys $banded]] {
    foreach group [pte_tour [dict get $banded $band] $here] {
      foreach entry [pte_tour [dict get $groups [lindex $group 2]] $here] {
        lappend order [lindex $entry 2]
        set here [lrange $entry 0 1]
      }
    }
  }

  # Restitch
  set gate [$block findInst "scan_out_gate_$index"]
  if { $gate eq "NULL" } {
    utl::error FLW 945 "scan_out_gate_$index is missing"
  }
  set previous $head
  set previous_arrival ""
  foreach name $order {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set arrival [dict get $arrivals $name]
    if { $previous_arrival ne "" && $arrival > $previous_arrival } {
      incr rises
      set worst_rise [expr {max($worst_rise, $arrival - $previous_arrival)}]
    }
    set previous_arrival $arrival
    set previous [[$inst findITerm QN] getNet]
  }
  set tail [$gate findITerm A]
  $tail disconnect
  $tail connect $previous

  puts $out_file "chain $index $clock $length $parity"
  set position 0
  foreach name $order {
    puts $out_file "  $position $name"
    incr position
  }
}
close $out_file
set removed [pte_remove_dead_buffers]
utl::info FLW 946 [format "Scan chains ordered by clock arrival in %.0f ps bands: %d steps to a later flop, at most %.1f ps, %d buffers removed" \
  $band_ps $rises $worst_rise $removed]
