# Bad input for flow/grt_clock_slew.tcl: a timer whose network was built again and not updated
# gives no slew on any clock-tree pin, and the repair must stop rather than read every net as met.
# Runs as the hook after global routing of the flow's own gcd example, outside make and CI:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk \
#     WORK_HOME=<scratch> POST_GLOBAL_ROUTE_TCL=$PWD/tests/cases/grt/clock_slew_no_reading.tcl do-5_1_grt
# after the example's stages up to the clock tree in the same WORK_HOME. Expected output: a line
# "good: <slew>" and a line "bad: FAIL as expected: GRT clock slew: the timer gives no slew ...".
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
set_max_transition -clock_path 0.010 [all_clocks]
source [file join [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]] flow grt_clock_slew.tcl]
set limits [pte_grt_clock_limits]
puts "good: [lindex [pte_grt_clock_over $limits 15] 0]"
sta::network_changed
if { [catch { pte_grt_clock_over $limits 15 } message] } {
  puts "bad: FAIL as expected: $message"
} else {
  error "bad: the repair read a timer with no slews without stopping"
}
