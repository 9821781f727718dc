# Timing ECO on the routed database, second part of a small pass (PTE_ECO_INCREMENTAL=1): detailed
# routing of only the nets that the first part (flow/eco_timing.tcl) freed, every other wire kept,
# then fill and supplies. Runs in the ECO variant through the ORFS run target and writes
# 6_1_fill.odb for the ORFS final report and GDS stream.
#
# The first pass of the ECO routes from the start (flow/eco_unroute.tcl), since its incremental
# route stopped on DRT-1231 at two untouched register pins 3.2 um from the nearest of 771 changed
# cells (route-base-5). A second pass changes a few cells only: the first part frees every signal
# net within PTE_ECO_REACH of each (4 um by default), and where the router still stops on a pin
# without an access point, the nets of that pin's cell are freed as well and the route is run
# again, up to three times. The stop is read from the router's own message in this session's log.
#
# Tried once (route-eco-4, on the base): 71 cells and a reach of 4 um freed 14,513 nets; the
# router's first pass took 45 min and left 19,742 violations, as many as a route from the start
# leaves, and the run was stopped in its second pass. make signoff keeps the swap-only second pass
# (PTE_ECO_VT_ONLY=1); a smaller reach was not tried.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_grt.odb 5_9_eco_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The flow's own router arguments (the ORFS detailed routing stage's, from the same variables)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                         VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias
                         DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if { [env_var_exists_and_non_empty $variable] } {
    lappend route_args $flag $::env($variable)
  }
}

set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "ECO: $unrouted signal nets to route, every other wire kept"
if { $unrouted == 0 } {
  error "ECO: the first part freed no net"
}

set log_file $::env(LOG_DIR)/5_9_eco_route.log
proc eco_stopped_pins {log_file offset} {
  set handle [open $log_file r]
  seek $handle $offset
  set text [read $handle]
  close $handle
  return [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
}

set routed 0
for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
  set offset [file size $log_file]
  if { ![catch { detailed_route {*}$route_args } message] } {
    set routed 1
    break
  }
  set pins {}
  foreach {match pin} [eco_stopped_pins $log_file $offset] {
    lappend pins $pin
  }
  if { [llength $pins] == 0 || $attempt == 4 } {
    error "ECO: detailed routing stopped ($message), on no pin that a freed neighbourhood can open"
  }
  set freed 0
  foreach pin $pins {
    set name [string map {\\ ""} [file dirname $pin]]
    set inst ""
    foreach candidate [list [file dirname $pin] $name] {
      set found [$block findInst $candidate]
      if { $found ne "NULL" } {
        set inst $found
        break
      }
    }
    if { $inst eq "" } {
      error "ECO: the router stopped on $pin, whose cell is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
        continue
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
  }
  puts "ECO: detailed routing stopped ($message) on [llength $pins] pins without access point: [join $pins {, }]; $freed nets of their cells freed, attempt [expr {$attempt + 1}]"
}

check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
set left 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr left
  }
}
if { $left > 0 } {
  error "ECO: $left signal nets left without a wire"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# the final stage takes its constraints from the route stage's
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
