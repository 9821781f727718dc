# The flop at position 50 of chain 7 loses its scan input, so the chain is cut.
# expect: chain 7: FAIL, broken
set chain_file [open $::env(PTE_CHAIN_FILE) r]
set chain -1
set flop ""
foreach line [split [read $chain_file] "\n"] {
  if { [lindex $line 0] eq "chain" } {
    set chain [lindex $line 1]
  } elseif { $chain == 7 && [regexp {^\s+50\s+(\S+)$} $line -> name] } {
    set flop $name
  }
}
close $chain_file
[[[ord::get_db_block] findInst $flop] findITerm SI] disconnect
