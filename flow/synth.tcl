source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays to flip-flops, one word at a time, before coarse synthesis
# Coarse synthesis would otherwise merge an array's words into wider ones, and the flops would
# take the merged word's name: the RTL's u_mmt.e_close_timer[9][1] came out as
# u_mmt.e_close_timer[1][9], which the RTL comparison pairs with the wrong register.
yosys proc
memory_collect
memory_map

# Coarse synthesis, flat
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

# Synchronizer scopes for the scan script
set scope_file [open $::env(RESULTS_DIR)/1_2_sync_scopes.txt w]
foreach module {pte_sync pte_reset_sync} {
  set scopes [tee -q -s result.string select -list t:\$scopeinfo a:module=${module} a:module=${module}\$* %u %i]
  foreach scope [split [string trim $scopes] "\n"] {
    if { $scope ne "" } {
      puts $scope_file "$module [lindex [split $scope /] end]"
    }
  }
}
close $scope_file

# Fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Register names
splitnets
yosys rename -wire t:*DFF*

# Clock gates on register enables
# The test enable is tied low here and moved to scan_en when the flops are swapped.
# Enables of fewer than 16 flops keep their muxes. After the tree, a gate's clock pin arrives
# ahead of the registers that launch its enable, and the gating check costs about 150 ps more
# than a mux in front of D. Below 16 flops that is not worth the saved clock power.
clockgate -pos $::env(PTE_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size 16

# Flops from the primary Vt only
techmap -map $::env(LATCH_MAP_FILE)
set flop_library [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $flop_library {*}$lib_dont_use_args
opt

setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
