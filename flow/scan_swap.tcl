# Scan flop swap and clock-gate test enables
# ASAP7 has no scan twin that OpenROAD's scan_replace accepts, so each plain flop is rebuilt in odb as SDFH
# with the same name, and its SE pin joins scan_en. The SI pins stay open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer flops from synthesis
set sync_scopes {}
set reset_scopes {}
set scope_file [open $::env(RESULTS_DIR)/1_2_sync_scopes.txt r]
foreach line [split [read $scope_file] "\n"] {
  lassign $line module scope
  if { $module eq "pte_sync" } {
    lappend sync_scopes $scope
  } elseif { $module eq "pte_reset_sync" } {
    lappend reset_scopes $scope
  }
}
close $scope_file

proc pte_in_scope {name scopes} {
  set name [string map {\\ ""} $name]
  foreach scope $scopes {
    if { [string first "$scope." $name] == 0 } {
      return $scope
    }
  }
  return ""
}

# Flops that reach a net through at most a few gates
proc pte_fanin_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] } {
      lappend found $inst
    } elseif { $depth > 0 } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend found {*}[pte_fanin_flops [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# First stages: synchronizer flops whose data comes from no flop of their own scope.
# The sync reset puts a gate or two in front of D, so the search looks three gates deep.
set first_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set scope [pte_in_scope $name $sync_scopes]
  if { $scope eq "" || ![[$inst getMaster] isSequential] } {
    continue
  }
  set inside 0
  foreach driver [pte_fanin_flops [[$inst findITerm D] getNet] 3] {
    if { $driver ne $inst && [pte_in_scope [$driver getName] [list $scope]] ne "" } {
      set inside 1
    }
  }
  if { !$inside } {
    lappend first_stages $name
  }
}
if { [llength $first_stages] != [llength $sync_scopes] } {
  utl::error FLW 920 "found [llength $first_stages] synchronizer first stages in [llength $sync_scopes] pte_sync instances"
}

# Swap
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name] } {
      lappend kept "$name ($master_name)"
    }
    continue
  }
  if { [lsearch -exact $first_stages $name] >= 0 || [pte_in_scope $name $reset_scopes] ne "" } {
    lappend kept "$name ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock-gate test enables
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if { ![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1 } {
        odb::dbInst_destroy $inst
        if { $net ne "NULL" } {
          odb::dbNet_destroy $net
        }
      }
    }
  }
}

utl::info FLW 921 "swapped $swapped flops to scan flops, tied $gates clock-gate test enables to scan_en"
utl::info FLW 922 "kept [llength $kept] flops off the chains: [join $kept {, }]"
