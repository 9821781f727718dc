# Chain 3 cut in the middle
set chain_file [open $::env(PTE_RESULTS)/scan_chains.txt r]
set in_chain 0
set middle ""
foreach line [split [read $chain_file] "\n"] {
  if { [lindex $line 0] eq "chain" } {
    set in_chain [expr {[lindex $line 1] == 3}]
    set count 0
  } elseif { $in_chain && [incr count] == 100 } {
    regexp {^\s+\d+\s+(\S+)$} $line -> middle
  }
}
close $chain_file
[[[ord::get_db_block] findInst $middle] findITerm SI] disconnect
