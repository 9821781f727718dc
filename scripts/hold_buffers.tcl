# Hold buffers in a database, and how many of them end at a scan input
# PTE_DB=... openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
if { ![info exists ::env(PTE_DB)] || ![file exists $::env(PTE_DB)] } {
  puts "FAIL cannot run: PTE_DB names no database"
  exit 2
}
read_db $::env(PTE_DB)
set block [ord::get_db_block]

# Each buffer is followed through further hold buffers to its first other loads.
set total 0
set scan 0
set macro 0
set masters [dict create]
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  incr total
  dict incr masters [[$inst getMaster] getName]
  set pending [list $inst]
  set pins {}
  set at_macro 0
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$current getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        if { [string match hold* [[$load getInst] getName]] } {
          lappend pending [$load getInst]
        } else {
          lappend pins [[$load getMTerm] getName]
          if { [[[$load getInst] getMaster] isBlock] } {
            set at_macro 1
          }
        }
      }
    }
  }
  if { "SI" in $pins } {
    incr scan
  } elseif { $at_macro } {
    incr macro
  }
}
puts "hold buffers $total ([join [dict keys $masters] {, }]), $scan of them ending at a scan input, $macro at a macro input, [expr {$total - $scan - $macro}] at other functional inputs"
