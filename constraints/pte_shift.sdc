source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock edges
# Sign-off holds clock pins to 60 ps at the typical corner. The same bound here makes the tree meet it at the slow corner too.
set_max_transition -clock_path 60 [all_clocks]

# Shift mode bypasses the reset synchronizers to the reset pins
set_case_analysis 1 [get_ports test_mode]
# The scan enable stays free, so that its paths to the scan flops' SE pins and the clock gates' test
# enables are timed for setup and hold against the 10 ns clocks with the 2 ns port budget below.
# Functional paths are timed at 10 ns here as well, in both settings of the scan multiplexers.
# The tester drives both shift clocks from one timing set, in phase, so the two clocks are not
# declared asynchronous here: a path between them is timed as a synchronous 10 ns path.
# The tester holds the core reset released while the chains shift
set_case_analysis 1 [get_ports rst_n]
# The tester holds the APB reset released while the chains shift
set_case_analysis 1 [get_ports apb_presetn]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their cell delays get a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Core clock ports, chains 0 to 14
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {s_axi_* m_axi_* fl_* rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]} -filter "direction == input"]
set core_outputs [get_ports {s_axi_* m_axi_* fl_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]} -filter "direction == output"]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB clock ports, chain 15
set apb_clock [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[15]}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
# The tester drives scan_en in step with both shift clocks, so it counts from apb_pclk as well, and the
# hold of chain 15's SE pins is checked against apb_pclk, whose tree clocks them.
set_input_delay {*}$apb_clock -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]

# Hold between the clocks
# In shift every register on a chain takes its scan input, and each chain lies within one clock (the
# floorplan and scan check traces them), so no path between the clocks is captured into a chain; the
# registers off the chains are synchronizer stages, which no chain shifts. scan_en's hold to each load
# is checked against that load's own clock through the reference above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Same for the APB side into the core.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
