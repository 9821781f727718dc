# Clock gates cloned into their sink clusters ahead of the tree
# A gate's clock pin arrives earlier than its registers by the gate and the buffers that the tree
# builds under it, and each enable path loses that time (80 ps in signoff-base-2). So every gate
# is split until each copy drives at most PTE_GATE_SINKS registers within PTE_GATE_SPAN um, and
# each copy is placed at the centre of its own registers. The tree then needs no buffer under a
# gate, and a gated register trails an ungated one by the gate's own delay only.

set block [ord::get_db_block]
set sink_limit [expr {[info exists ::env(PTE_GATE_SINKS)] ? $::env(PTE_GATE_SINKS) : 24}]
set span_limit [expr {[info exists ::env(PTE_GATE_SPAN)] ? $::env(PTE_GATE_SPAN) : 35.0}]
set span_dbu [expr {int($span_limit * [$block getDbUnitsPerMicron])}]

# Halves along the longer side until each part is small and tight enough
proc pte_split_sinks {sinks sink_limit span_dbu} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 0]
    lappend ys [lindex $sink 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $sinks] <= $sink_limit && $width + $height <= $span_dbu } {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pte_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $sink_limit $span_dbu] \
    [pte_split_sinks [lrange $sorted $half end] $sink_limit $span_dbu]]
}

proc pte_centre {sinks} {
  set sx 0
  set sy 0
  foreach sink $sinks {
    incr sx [lindex $sink 0]
    incr sy [lindex $sink 1]
  }
  return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set clones 0
set moved 0
set gated_nets {}
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if { $net eq "NULL" } {
    utl::error FLW 950 "clock gate [$gate getName] drives nothing"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set parts [pte_split_sinks $sinks $sink_limit $span_dbu]

  # The first part keeps the gate and its net, the others get a copy each
  set index 0
  foreach part $parts {
    lassign [pte_centre $part] x y
    if { $index == 0 } {
      set copy $gate
      lappend gated_nets [$net getName]
      incr moved
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      lappend gated_nets [$copy_net getName]
      foreach sink $part {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
# Each gate drives its registers directly, since a buffer under it would delay them past the
# gate's clock pin again.
set_cts_config -skip_nets $gated_nets
utl::info FLW 951 "Clock gates: [llength $gates] placed among their registers, $clones copies added (at most $sink_limit registers within $span_limit um a gate)"
