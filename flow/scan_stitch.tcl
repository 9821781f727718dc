# Scan chains stitched by location after global placement
# Chains 0 to 14 take the clk flops and chain 15 the apb_pclk flops. SDFH has only QN, so every stage inverts,
# and the chain file records the parity of each chain for the shift simulation.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(PTE_SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]

# The port at the root of a clock net, through clock gates and buffers
proc pte_clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set input [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set input ""
      foreach candidate [$inst getITerms] {
        if { [$candidate isInputSignal] } {
          set input $candidate
        }
      }
    } else {
      return ""
    }
    if { $input eq "" || [$input getNet] eq "NULL" } {
      return ""
    }
    return [pte_clock_root [$input getNet]]
  }
  return ""
}

# Scan flops by clock
set flops(clk) {}
set flops(apb_pclk) {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [pte_clock_root [[$inst findITerm CLK] getNet]]
  if { ![info exists flops($clock)] } {
    utl::error FLW 930 "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $x $y $inst]
}

# Serpentine order over horizontal bands whose height suits the flop density
proc pte_serpentine {entries} {
  set block [ord::get_db_block]
  set count [llength $entries]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  set band [expr {max(1, int(sqrt(2.0 * $area / max(1, $count))))}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set core_order [pte_serpentine $flops(clk)]
set core_total [llength $core_order]
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {($i * $core_total) / $core_chains}]
  set last [expr {(($i + 1) * $core_total) / $core_chains - 1}]
  lappend chains [list clk [lrange $core_order $first $last]]
}
lappend chains [list apb_pclk [pte_serpentine $flops(apb_pclk)]]

# A buffer next to a port, with the port's net on one side
proc pte_port_buffer {name bterm input output {master BUFx2_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
  set core [$block getCoreArea]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A scan_out is gated by test_mode next to its pin. In func mode the port is then a constant, so
# the last flop of a chain, which can sit anywhere in its band, is not held to the port budget.
proc pte_port_gate {name bterm input enable output} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] $name]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $output
  set core [$block getCoreArea]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $gate
}

# Output nets that a tie, or a buffer behind one, left without loads
proc pte_remove_dead_drivers {} {
  set block [ord::get_db_block]
  set removed 1
  while { $removed } {
    set removed 0
    foreach inst [$block getInsts] {
      if { ![regexp {^(TIEHI|TIELO|BUF)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1 } {
          odb::dbInst_destroy $inst
          if { $net ne "NULL" } {
            odb::dbNet_destroy $net
          }
          set removed 1
        }
      }
    }
  }
}

# Stitch
set test_mode_net [[$block findBTerm test_mode] getNet]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain index, clock, length, scan_out inverted against scan_in; then the flops from scan_in to scan_out"
set index 0
foreach chain $chains {
  lassign $chain clock members
  if { [llength $members] == 0 } {
    utl::error FLW 931 "scan chain $index on $clock has no flops"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [odb::dbNet_create $block "scan_chain_${index}_in"]
  pte_port_buffer "scan_in_buffer_$index" $scan_in [$scan_in getNet] $previous
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
    }
    set previous [$output getNet]
  }

  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm disconnect
    }
  }
  # A buffer drives the port, as at every other output
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  pte_port_gate "scan_out_gate_$index" $scan_out $previous $test_mode_net $gated
  pte_port_buffer "scan_out_buffer_$index" $scan_out $gated $port_net BUFx4_ASAP7_75t_L

  set length [llength $members]
  puts $chain_file "chain $index $clock $length [expr {$length % 2}]"
  set position 0
  foreach inst $members {
    puts $chain_file "  $position [$inst getName]"
    incr position
  }
  utl::info FLW 932 "scan chain $index on $clock: $length flops"
  incr index
}
close $chain_file
pte_remove_dead_drivers

# New buffers and scan cells join the supply nets
global_connect
